# Scan chain stitching by location. Each chain holds the scan flops of one clock, found by
# the net on their clock pins, and runs in a serpentine over the rows. SCAN_CHAINS lists
# {clock_net scan_in_port scan_out_port} for each chain; the flops of one clock are split
# evenly when several chains share it.
set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# scan flops by clock net
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[[$inst findITerm CLK] getNet] getName]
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

  set count [llength $ordered]
  set chain_count [llength $chains]
  set per_chain [expr {int(ceil(double($count) / $chain_count))}]
  set first 0
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set members [lrange $ordered $first [expr {$first + $per_chain - 1}]]
    incr first $per_chain

    set previous [port_net $block $scan_in]
    foreach member $members {
      set inst [lindex $member 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # scan_out leaves its tie cell for the last flop's output
    set out_term [$block findBTerm $scan_out]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match "TIE*" [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    puts "scan_stitch: chain $scan_in -> $scan_out on $clock_net, [llength $members] flops"
  }
}
