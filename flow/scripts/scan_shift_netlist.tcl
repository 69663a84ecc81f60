# Netlist and chain table of a placed level for the scan shift simulation
set level $::env(LEVEL)
read_db build/$level/3_place.odb
set block [ord::get_db_block]
source flow/scripts/scan_chains_$level.tcl
source flow/scripts/clock_source.tcl
file mkdir build/scan_shift

# Scan flops by clock net, traced back through clock gates
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [[clock_source_net [[$inst findITerm CLK] getNet]] getName] $inst
  }
}

# Expected lengths: the flops of each clock split over its chains as scan_stitch.tcl does
set chains_by_clock [dict create]
foreach chain $scan_chains {
  dict lappend chains_by_clock [lindex $chain 0] $chain
}
set table {}
dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_shift_netlist: no scan flops on $clock"
  }
  set remaining [llength [dict get $flops_by_clock $clock]]
  set per_chain [expr {int(ceil(double($remaining) / [llength $chains]))}]
  foreach chain $chains {
    lassign $chain clock scan_in scan_out ahead
    if {$ahead ne ""} {
      error "scan_shift_netlist: $scan_in continues a chain of another level"
    }
    regexp {\[(\d+)\]} $scan_in -> in_bit
    regexp {\[(\d+)\]} $scan_out -> out_bit
    set length [expr {min($per_chain, $remaining)}]
    incr remaining -$length
    lappend table "$in_bit $out_bit $clock $length"
  }
}

# Test option: SCAN_CUT names a chain whose clock loses one link, to see the check fail
set name $level
if {[info exists ::env(SCAN_CUT)]} {
  set clock [lindex [split [lindex $table $::env(SCAN_CUT)]] 2]
  set victim [lindex [dict get $flops_by_clock $clock] 100]
  [$victim findITerm SI] disconnect
  puts "scan_shift_netlist: SI of [$victim getName] on $clock left open"
  set name ${level}_cut
}

write_verilog -remove_cells {TAPCELL*} build/scan_shift/$name.v
set file [open build/scan_shift/$name.chains w]
puts $file [join $table \n]
close $file
puts "scan_shift_netlist: [llength $table] chains of $level: [join $table {, }]"
