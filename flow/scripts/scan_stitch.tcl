# Scan chain stitching by location. Each chain holds the scan flops of one clock, found by
# the net on their clock pins traced back through clock gates, and runs in a serpentine over the rows. SCAN_CHAINS lists
# {clock_net scan_in scan_out ?length_ahead?} for each chain; the flops of one clock are
# split evenly when several chains share it. A chain may start at an instance's output pin
# (INSTANCE/PIN), and length_ahead counts the flops already in front of that pin, such as
# a partition's own segment. SCAN_LINKS, where given, lists {from to} connections that hold
# no flops of this level.
set block [ord::get_db_block]

proc port_net {block name} {
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    set term [[$block findInst $inst_name] findITerm $pin]
  } else {
    set term [$block findBTerm $name]
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {/ _} $name]_net"]
    $term connect $net
  }
  return $net
}

# A tie cell, and the buffers behind it, go once nothing reads their net any more
proc release_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input [expr {[string match "BUF*" [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The end of a chain or link (an output port or an instance's input pin) leaves its old net
proc connect_end {block name net} {
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    set term [[$block findInst $inst_name] findITerm $pin]
  } else {
    set term [$block findBTerm $name]
  }
  set old_net [$term getNet]
  if {$old_net eq $net} {
    return
  }
  $term disconnect
  $term connect $net
  release_net $old_net
}

# scan flops by clock net
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[clock_source_net [[$inst findITerm CLK] getNet]] getName]
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock_net [list $inst $x $y]
}

# chains per clock
set chains_by_clock [dict create]
foreach chain $::scan_chains {
  dict lappend chains_by_clock [lindex $chain 0] $chain
}

dict for {clock_net chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock_net]} {
    error "scan_stitch: no scan flops on clock net $clock_net"
  }
  set row_height 270
  set flops [dict get $flops_by_clock $clock_net]

  # serpentine order: rows bottom to top, x alternating
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend ordered [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  # every chain of the clock ends up about as long, counting the flops ahead of it
  set count [llength $ordered]
  set total $count
  foreach chain $chains {
    incr total [expr {[llength $chain] > 3 ? [lindex $chain 3] : 0}]
  }
  set per_chain [expr {int(ceil(double($total) / [llength $chains]))}]
  set first 0
  foreach chain $chains {
    lassign $chain clock scan_in scan_out ahead
    set length [expr {max(0, $per_chain - ($ahead eq "" ? 0 : $ahead))}]
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length

    set previous [port_net $block $scan_in]
    foreach member $members {
      set inst [lindex $member 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # scan_out leaves its tie cell for the last flop's output
    connect_end $block $scan_out $previous
    puts "scan_stitch: chain $scan_in -> $scan_out on $clock_net, [llength $members] flops"
  }
}

if {[info exists ::scan_links]} {
  foreach link $::scan_links {
    lassign $link from to
    connect_end $block $to [port_net $block $from]
    puts "scan_stitch: link $from -> $to"
  }
}
