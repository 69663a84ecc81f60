# Holds a placed level to the floorplan and scan targets of the specification: starting
# utilisation, macro keep-outs, channel widths, pin sides and order, macro orientation,
# scan chains and the routing layers of the flow. Prints one line per check and ends
# with FLOORPLAN CHECK PASS or FAIL; any failure or missing object fails.
source flow/scripts/kit.tcl

set level $::env(LEVEL)
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "build/$level/2_floorplan.odb"}]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Starting utilisation, on the floorplan database before placement repair
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $used / $core_area}]
set target [expr {$level eq "port_partition" ? 54.0 : 0.0}]
if {$target > 0} {
  result utilisation [expr {abs($utilisation - $target) <= 1.5}] \
    [format "%.1f%% of the core at the floorplan, target %.0f%%" $utilisation $target]
}
odb::dbDatabase_destroy $floorplan

# Everything else on the placed database
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Macros: inside the core, orientation, pins facing the channel, keep-outs
set halo [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

if {$level eq "port_partition"} {
  result macro_count [expr {[llength $macros] == 2}] "[llength $macros] replay SRAMs"
  if {[llength $macros] == 2} {
    lassign $macros west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    result macro_orientation [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
      "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    result replay_channel [expr {$channel > 0 && $channel <= 12.0}] [format "%.2f um between the pin edges" $channel]
    set half [expr {([$die xMax] + [$die xMin]) / 2}]
    result replay_side [expr {[$west_box xMin] >= $half}] "both SRAMs in the transmit (east) half"
  }
}

# Keep-outs: no standard cell within the halo of a macro, except taps and endcaps
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set kx0 [expr {[$keep xMin] - $halo}]
    set ky0 [expr {[$keep yMin] - $halo}]
    set kx1 [expr {[$keep xMax] + $halo}]
    set ky1 [expr {[$keep yMax] + $halo}]
    if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
      incr intruders
    }
  }
}
result keepouts [expr {$intruders == 0}] "$intruders cells inside a 2 um macro halo"

# Pins: side by interface, PHY order along the south edge
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$level eq "port_partition"} {
    set south [regexp {^(pipe_|pclk)} $name]
  } else {
    set south [regexp {^(pipe[0-7]_|pclk[0-7])} $name]
  }
  set on_south [expr {$y <= [$die yMin] + $halo}]
  set on_north [expr {$y >= [$die yMax] - $halo}]
  if {($south && !$on_south) || (!$south && !$on_north)} {
    lappend misplaced $name
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "$pin_count signal pins, misplaced: [lrange $misplaced 0 5][expr {[llength $misplaced] > 6 ? " ..." : ""}]"

proc pin_x {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return -1
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set prefixes [expr {$level eq "port_partition" ? {pipe} : {pipe0 pipe1 pipe2 pipe3 pipe4 pipe5 pipe6 pipe7}}]
set order_breaks 0
foreach prefix $prefixes {
  set previous -1
  foreach direction {rx tx} {
    for {set bit 0} {$bit < 128} {incr bit} {
      set x [pin_x $block "${prefix}_${direction}_data\[$bit\]"]
      if {$x < 0 || ($direction eq "rx" && $x <= $previous) || ($direction eq "tx" && $bit > 0 && $x <= $previous)} {
        incr order_breaks
      }
      set previous $x
    }
    if {$direction eq "rx"} {
      set rx_last $previous
    }
  }
  if {[pin_x $block "${prefix}_tx_data\[0\]"] <= $rx_last} {
    incr order_breaks
  }
}
result pin_order [expr {$order_breaks == 0}] "$order_breaks breaks in the receive-then-transmit order of the PIPE data pins"

# Scan: every scan flop on one chain from its scan_in port to its scan_out port, one clock each
source flow/scripts/scan_chains_$level.tcl
set chained 0
set chain_errors {}
foreach chain $scan_chains {
  lassign $chain clock_name scan_in scan_out
  set out_net [[$block findBTerm $scan_out] getNet]
  if {$out_net eq "NULL"} {
    lappend chain_errors "$scan_out unconnected"
    continue
  }
  set in_net [[$block findBTerm $scan_in] getNet]
  set net $out_net
  set length 0
  set clocks {}
  while {$net ne $in_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      # buffers between chain links are allowed
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {$driver eq "" || ![string match "SDFH*" [[$driver getMaster] getName]]} {
      lappend chain_errors "$scan_out breaks at [$net getName]"
      break
    }
    incr length
    dict set clocks [[[$driver findITerm CLK] getNet] getName] 1
    set net [[$driver findITerm SI] getNet]
  }
  incr chained $length
  if {[dict size $clocks] > 1} {
    lappend chain_errors "$scan_out mixes clock nets [dict keys $clocks]"
  }
  puts "  chain $scan_in -> $scan_out: $length flops on [dict keys $clocks]"
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "SDFH*" $name]} {
    incr scan_flops
  } elseif {[regexp {^DFFHQN} $name] && ![string match "*stage1_q*" [$inst getName]]} {
    incr plain_flops
  }
}
result scan_chains [expr {[llength $chain_errors] == 0 && $chained == $scan_flops && $plain_flops == 0}] \
  "$chained of $scan_flops scan flops on [llength $scan_chains] chains, $plain_flops unswapped flops, [join $chain_errors {; }]"

# Routing layers of the flow against the specification's limit
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> limit_layer
set settings [read [open flow/scripts/settings_$level.tcl]]
regexp {set max_routing_layer\s+(M[0-9])} $settings -> flow_layer
result routing_layers [expr {[info exists flow_layer] && [info exists limit_layer] && $flow_layer eq $limit_layer}] \
  "flow routes to [expr {[info exists flow_layer] ? $flow_layer : "?"}], limit [expr {[info exists limit_layer] ? $limit_layer : "?"}]"

if {$failures == 0} {
  puts "FLOORPLAN CHECK PASS"
} else {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
