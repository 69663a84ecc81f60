# Clock trees of one level: clock gates split by location, balanced trees for every clock, the
# scheduled offsets hung back on them, then electrical and hold repair at the slow and fast corners
source flow/scripts/kit_corners.tcl
source flow/scripts/flow_checks.tcl
source flow/scripts/timing_figures.tcl
source flow/scripts/clock_offsets.tcl

set level $::env(LEVEL)
source flow/scripts/settings_$level.tcl
read_db build/$level/3_place.odb
set constraints [list constraints/$level.func.sdc constraints/$level.scan.sdc]
read_constraints $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/dont_use.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# The platform's clock wire estimate is 51 ohm/um; the trees run on M5 at 19
set_wire_rc -clock -layer M5

# Offset groups off their clock nets
source flow/scripts/clock_offsets_$level.tcl
set groups {}
foreach offset $clock_offsets {
  lassign $offset name clock delay pins
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  foreach iterm $iterms {
    $iterm disconnect
  }
  lappend groups [list $name $clock $delay $iterms]
  puts [format "clock offset %s: %d pins of %s at %+d ps" $name [llength $iterms] $clock $delay]
}

# Clock gates split by location
# Each copy takes the gate's enable, test enable and clock, and drives one part of its registers.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set inst [sta::sta_to_db_inst $gate]
  $inst swapMaster $gate_master
  set output [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set parts [split_pins $loads $clock_gate_max_sinks $clock_gate_max_span]
  set dbu [$block getDefUnits]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master [$inst getName]_split$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_split$index]
    [$copy findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre $part] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
  }
  lassign [centre [lindex $parts 0]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr gates [llength $parts]
}
puts "clock gates: $gates, each driving at most $clock_gate_max_sinks registers within $clock_gate_max_span um"
detailed_placement

# Balanced trees
# Trees for the clock pins' nets only, so that the gates drive their registers without one
clock_tree_synthesis -clk_nets [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -branching_point_buffers_distance $clock_buffer_distance \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter
foreach clock [all_clocks] {
  root_to_pin [get_property $clock name]
}

# One buffer on the pin
# The builder puts the register tree's delay buffer on the pin beside the gates' root, and the pin's
# modelled BUFx2 driver then takes two buffer inputs and the wire to the register tree. For the
# clocks in clock_single_root the delay buffer goes and its loads hang from the root, whose own
# delay takes its place, so the gated registers arrive sooner and the register tree stays balanced.
foreach clock $clock_single_root {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set pin_net [[$block findBTerm $port] getNet]
  set root [$block findInst clkbuf_0_$clock]
  set root_net [[$root findITerm Y] getNet]
  foreach iterm [$pin_net getITerms] {
    set delay [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match delaybuf* [$delay getName]]} {
      continue
    }
    set delay_net [[$delay findITerm Y] getNet]
    foreach load [$delay_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $root_net
      }
    }
    puts "clock tree: $clock delay buffer [$delay getName] removed, its loads on [$root_net getName]"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  }
}
repair_clock_nets
detailed_placement

# Clock nets get wire parasitics only once the clocks are propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early clock-gate copies
# A copy with few registers drives them sooner than a full one, and the builder balances the
# gates' own tree without their loads, so gated groups arrived up to 52 ps ahead of the balanced
# mean on the routed partition of run 024 and set its skew. A copy whose registers lie further
# ahead than clock_gate_early gets a buffer in front of its clock pin, in up to four rounds.
set gate_clocks {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set gate_clocks [get_full_name $pin] [get_property $clock name]
  }
}
set dbu [$block getDefUnits]
for {set round 0} {$round < 4} {incr round} {
  set balanced_now {}
  foreach clock [all_clocks] {
    dict set balanced_now [get_property $clock name] [mean_arrival [all_registers -clock $clock -clock_pins]]
  }
  set early {}
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set inst [sta::sta_to_db_inst $gate]
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pins [lmap iterm $loads {iterm_pin $iterm}]
    set name [get_full_name [lindex $pins 0]]
    if {![dict exists $gate_clocks $name]} {
      continue
    }
    set ahead [expr {[dict get $balanced_now [dict get $gate_clocks $name]] - [mean_arrival $pins]}]
    if {$ahead > $clock_gate_early} {
      lappend early $inst
    }
  }
  puts [format "clock gates: round %d, %d copies more than %.0f ps ahead of the balanced arrival" \
    $round [llength $early] $clock_gate_early]
  if {![llength $early]} {
    break
  }
  foreach inst $early {
    set clock_pin [$inst findITerm CLK]
    lassign [iterm_location $clock_pin] x y
    insert_buffer -buffer_cell $clock_gate_delay_buffer -net [[$clock_pin getNet] getName] \
      -load_pins [iterm_pin $clock_pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkdelay_[$inst getName]_$round -net_name clknet_delay_[$inst getName]_$round
  }
  detailed_placement
  estimate_parasitics -placement
}

# Offset groups back on the trees
# A group hangs first from the tap that suits an estimate of its own buffers' delay. That delay is
# then measured, and the tap chosen again until the group lies within 5 ps of its target.
# A tap's arrival is read at its driver, so the group's measured delay must count from there too:
# the wire from a tap's driver to a group at the partition's edge took up to 47 ps. The arrivals
# are read again for every choice, since each group hung on the tree loads it. Offset buffers are
# no taps for another group.
proc offset_taps {clock} {
  estimate_parasitics -placement
  return [lmap tap [clock_tree_taps $clock] {
    expr {[string match clknet_offset_* [[lindex $tap 0] getName]] ? [continue] : $tap}}]
}

set balanced {}
foreach clock [lsort -unique [lmap group $groups {lindex $group 1}]] {
  dict set balanced $clock [mean_arrival [all_registers -clock $clock -clock_pins]]
  puts [format "clock offset: %s balanced at %.1f ps" $clock [dict get $balanced $clock]]
}
set drivers {}
foreach group $groups {
  lassign $group name clock delay iterms
  set target [expr {[dict get $balanced $clock] + $delay}]
  set levels [expr {[llength $iterms] > $clock_offset_cluster ? 2 : 1}]
  set place [lmap value [centre $iterms] {expr {round($value * [$block getDefUnits])}}]
  set tap [lindex [choose_tap [offset_taps $clock] $target [expr {$levels * $clock_offset_stage}] $place] 0]
  lappend drivers [hang_group $name $iterms $tap $clock_offset_buffer $clock_offset_cluster]
}
detailed_placement
estimate_parasitics -placement
foreach group $groups driver $drivers {
  lassign $group name clock delay iterms
  set target [expr {[dict get $balanced $clock] + $delay}]
  set pins [lmap iterm $iterms {iterm_pin $iterm}]
  set input [$driver findITerm A]
  set place [iterm_location $input]
  set best {}
  for {set round 0} {$round < 3} {incr round} {
    set arrival [mean_arrival $pins]
    set tap_arrival [rise_arrival [iterm_pin $input]]
    set source [net_driver [$input getNet]]
    set source_output [lindex [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set source_arrival [rise_arrival [iterm_pin $source_output]]
    puts [format "clock offset %s: round %d, tap %s at %.1f ps (%.1f ps at its driver), group at %.1f ps, target %.1f ps" \
      $name $round [[$input getNet] getName] $tap_arrival $source_arrival $arrival $target]
    if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] [$input getNet]]
    }
    if {abs($arrival - $target) <= 5.0} {
      break
    }
    set tap [lindex [choose_tap [offset_taps $clock] $target [expr {$arrival - $source_arrival}] $place] 0]
    if {$tap eq [$input getNet] || $round == 2} {
      break
    }
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
  }

  # The taps lie far apart in arrival, so a later round can land further off than an earlier one
  if {[lindex $best 1] ne [$input getNet]} {
    $input disconnect
    $input connect [lindex $best 1]
    estimate_parasitics -placement
  }
}
set offset_names {}
foreach group $groups {
  foreach iterm [lindex $group 3] {
    dict set offset_names [get_full_name [iterm_pin $iterm]] 1
  }
}
foreach group $groups {
  lassign $group name clock delay iterms
  set arrival [mean_arrival [lmap iterm $iterms {iterm_pin $iterm}]]
  set others [lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[dict exists $offset_names [get_full_name $pin]] ? [continue] : $pin}}]
  set base [mean_arrival $others]
  puts [format "clock offset %s: %d pins at %.1f ps, balanced %.1f ps, offset %+.1f ps, scheduled %+d ps" \
    $name [llength $iterms] $arrival $base [expr {$arrival - $base}] $delay]
}
detailed_placement

# Constraints again on the built tree
# The core-side port budgets count from the mean register arrival, which the SDC reads once the
# tree is marked as built.
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing tree

# Electrical, setup and hold repair
# Setup gets a short pass here and its main repair after global routing, on that route's
# parasitics. Hold may take the kit's delay cells, which the platform bars with its *xp* pattern.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations $cts_setup_iterations -skip_last_gasp
unset_dont_use [get_lib_cells $hold_buffer_cells]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells $hold_buffer_cells]

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_design_area
report_corner_timing cts
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
write_db build/$level/4_cts.odb
check_unconstrained
