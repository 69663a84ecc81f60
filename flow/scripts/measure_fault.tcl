# Faulty copies of the port partition's final database, on which both measurement scripts must
# fail: one register clocked through a chain of buffers for the clock measurement, and in a second
# copy also cells named as hold buffers beyond the hold share and the utilisation ceiling, and
# every other cell swapped to SLVT, for the cell measurement
read_db build/port_partition/6_final.odb
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Late register
# Twelve buffers ahead of one receive register's clock pin put it far beyond insertion and skew.
set register ""
foreach inst [$block getInsts] {
  if {[string match "u_receive.u_store.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 12} {incr index} {
  set inst [odb::dbInst_create $block $buffer fault_clock_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block fault_clock_net_$index]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "measure fault: [$register getName] clocked through 12 buffers"

# The clock measurement reads RVT and LVT timing only, and stopped on a pin of an SLVT cell, so
# it gets a copy of its own without the cell faults.
write_db build/port_partition/6_final_faulty_clocks.odb

# Cell area under the hold-buffer name
set dbu [$block getDefUnits]
set large [$db findMaster BUFx24_ASAP7_75t_R]
set added 0.0
set index 0
while {$added < 5000.0} {
  set inst [odb::dbInst_create $block $large hold_fault_$index]
  $inst setLocation [expr {[$core xMin] + ($index % 100) * [$large getWidth]}] [$core yMin]
  $inst setPlacementStatus PLACED
  set added [expr {$added + double([$large getWidth]) * [$large getHeight] / $dbu / $dbu}]
  incr index
}
puts [format "measure fault: %d cells of %.0f um2 named as hold buffers" $index $added]

# SLVT
set swapped 0
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem] || [string match "hold_fault_*" [$inst getName]]} {
    continue
  }
  incr count
  if {$count % 2 == 0} {
    set slvt [$db findMaster ${stem}SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
      incr swapped
    }
  }
}
puts "measure fault: $swapped cells swapped to SLVT"
write_db build/port_partition/6_final_faulty.odb
