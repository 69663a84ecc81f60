# Measurement script: generic cells in front of and behind register groups of the top, per module
# usage: yosys -c scripts/top_size_cones.tcl (after top_size_synthesis.tcl, OUTPUT optional)
yosys -import

set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "build/top_size"}]
read_rtlil $output/generic.il

proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  regexp {(\d+) objects} $text -> number
  return $number
}

# Module, group name and the flop name patterns of the group
set groups {
  {gw_ingress_engine$grasswren.u_engine.g_ingress[0].u_ingress map {map_q* map_freed_q*}}
  {gw_ingress_engine$grasswren.u_engine.g_ingress[0].u_ingress lists {slot_* chain_* overflow_q*}}
  {gw_ingress_engine$grasswren.u_engine.g_ingress[0].u_ingress checkpoints {ckpt_*}}
  {gw_ingress_engine$grasswren.u_engine.g_ingress[0].u_ingress fixes {fix_value_q* fix_owner_q* fix_in_use_q* fix_owned_q* hold_*}}
  {gw_ingress_engine$grasswren.u_engine.g_ingress[0].u_ingress open_tlp {tlp_q* pend_*}}
  {gw_ingress_router$grasswren.u_engine.g_ingress[0].u_ingress.u_router window_low {base_low* limit_low*}}
  {gw_ingress_router$grasswren.u_engine.g_ingress[0].u_ingress.u_router window_high {base_high* limit_high*}}
  {gw_ingress_router$grasswren.u_engine.g_ingress[0].u_ingress.u_router bus_range {bus_match*}}
  {gw_buffer_read_rotator$grasswren.u_buffer.g_read[0].u_read_rotator reorder {entry_*}}
  {gw_buffer_read_rotator$grasswren.u_buffer.g_read[0].u_read_rotator arrival {arrive_data*}}
  {gw_apb_registers$grasswren.u_control.u_apb_registers copy {base_* limit_* bus_range* alloc_q*}}
}

# The cone in front stops at flops, since it follows only the ports of generic gates
set into {%ci1:+[D,E,R] %ci*:+[A,B,S,Y] t:* %i t:$_*DFF* %d}
set from {%co1:+[Q] %co*:+[A,B,S,Y] t:* %i t:$_*DFF* %d}

puts [format "%-26s %-12s %6s %6s %6s %8s %9s" module group cells flops front behind together]
foreach entry $groups {
  lassign $entry module name patterns
  yosys cd $module
  set flops {}
  foreach pattern $patterns {
    lappend flops c:$pattern
  }
  for {set i 1} {$i < [llength $patterns]} {incr i} {
    lappend flops %u
  }
  select -set group {*}$flops
  select -set front @group {*}$into
  select -set behind @group {*}$from
  puts [format "%-26s %-12s %6d %6d %6d %8d %9d" [lindex [split $module .] end] $name \
    [count t:*] [count @group] [count @front] [count @behind] [count {@front @behind %u}]]
  yosys cd ..
}
