# Top power grid: M1 and M2 rails, M5 and M6 straps in the logic areas, M7 straps over the
# whole die with the supply pins, joined to the partitions' M6 pins and the SRAMs' M4 rails
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays break the cut spacing rule, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells port_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply rails are horizontal M4 shapes across each macro
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# The port buses run east and west on M6 over the SRAM row, so the top's M6 straps stop
# short of it. A temporary M6 obstruction over the row keeps pdngen out and is removed
# once the grid is built.
set sram_box {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeregfile_128x64}} {
    set box [$inst getBBox]
    if {$sram_box eq {}} {
      set sram_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $sram_box x0 y0 x1 y1
    set sram_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set keep_out [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M6] {*}$sram_box]

pdngen

odb::dbObstruction_destroy $keep_out
