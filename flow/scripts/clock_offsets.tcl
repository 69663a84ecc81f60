# Scheduled clock offsets: each group of clock pins leaves its clock net before the tree is built,
# and is hung back on the built tree through buffers of its own, from the tree net whose arrival
# puts the group at the balanced arrival plus its offset.

# Latest rising arrival at a pin, in ps; empty where no clock reaches it
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : [sta::time_sta_ui $latest]}]
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every net of a clock's tree below its root buffer, each with the latest arrival at its driver
# and the places of its pins. The pin net itself is left out, since the pin's driver is weak.
proc clock_tree_taps {clock} {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set root [[$block findBTerm $port] getNet]
  sta::worst_slack_cmd max
  set taps {}
  set queue [list [list $root [rise_arrival [sta::get_port_pin [get_ports $port]]]]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net arrival
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [iterm_location $iterm]
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [rise_arrival [iterm_pin $output]]]
          }
        }
      }
    }
    if {$net ne $root} {
      lappend taps [list $net $arrival $places]
    }
  }
  return $taps
}

# Groups of at most size pins, and at most span um of bounding box width plus height where a span
# is given, by halving the longer side of the box
proc split_pins {iterms size {span 0}} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDefUnits]
  if {[llength $iterms] <= $size && ($span == 0 || $width + $height <= $span * $dbu)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list compare_location $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
            [split_pins [lrange $sorted $half end] $size $span]]
}

proc compare_location {axis a b} {
  return [expr {[lindex [iterm_location $a] $axis] - [lindex [iterm_location $b] $axis]}]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set count [llength $iterms]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Leaf buffers for clusters of the group's pins, under one driver when there are several; the
# driver's input is left on the tap net
proc hang_group {name iterms tap cell cluster} {
  foreach iterm $iterms {
    $iterm connect $tap
  }
  estimate_parasitics -placement
  set leaves {}
  set index 0
  foreach part [split_pins $iterms $cluster] {
    set pins [lmap iterm $part {iterm_pin $iterm}]
    insert_buffer -buffer_cell $cell -net [$tap getName] -load_pins $pins -location [centre $part] \
      -buffer_name clkoffset_${name}_$index -net_name clknet_offset_${name}_$index
    lappend leaves [[net_driver [[lindex $part 0] getNet]] findITerm A]
    incr index
  }
  if {[llength $leaves] == 1} {
    return [[lindex $leaves 0] getInst]
  }
  insert_buffer -buffer_cell $cell -net [$tap getName] -load_pins [lmap iterm $leaves {iterm_pin $iterm}] \
    -location [centre $leaves] -buffer_name clkoffset_${name}_root -net_name clknet_offset_${name}_root
  return [net_driver [[lindex $leaves 0] getNet]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock offsets: net [$net getName] has no driver"
}

# The tree's root buffers beside their clock pin, so that the pin drives only their inputs. The
# builder gives the clock gates a tree of their own beside the registers' tree, so a pin can have
# more than one root.
proc root_to_pin {clock} {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set root [$iterm getInst]
    set master [$root getMaster]
    if {![string match BUF* [$master getName]]} {
      error "clock tree: $clock pin drives [$root getName] ([$master getName]) besides its root buffers"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
    $root setLocation $x $y
    puts [format "clock tree: %s root %s moved to its pin" $clock [$root getName]]
  }
}

# The tap whose arrival plus the group's own delay comes nearest the target, and among those
# within 5 ps of it the one nearest the group
proc choose_tap {taps target delay place} {
  set best ""
  foreach tap $taps {
    lassign $tap net arrival places
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival + $delay - $target)}]
    set distance 1e12
    foreach point $places {
      set distance [expr {min($distance, abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1]))}]
    }
    set score [expr {max($error, 5.0) * 1e12 + $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival]
    }
  }
  return [lrange $best 1 2]
}
