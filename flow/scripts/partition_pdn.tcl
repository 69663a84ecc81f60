# Port partition power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6, and the
# replay SRAMs' M4 rings joined from M5
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap phase
# Two strap pairs lie in the channel between the replay SRAMs, half a pitch either side of its
# middle. The SRAM grid's halo takes the pairs at the channel's edges, so with one pair in the
# middle the rails there ended 4 um from a strap, and the clock leaf buffer at one end took the
# partition's worst ground drop.
set sram_boxes [lmap cell [get_cells -filter "ref_name == fakeram_256x128"] {[$block findInst [get_full_name $cell]] getBBox}]
set channel_west [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box xMax}]]
set channel_east [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box xMin}]]
set core_x [[$block getCoreArea] xMin]
set pair_width 0.312
set strap_pitch 5.4
set channel_middle [expr {double($channel_west + $channel_east) / 2 / $dbu}]
set strap_offset [expr {fmod($channel_middle - $strap_pitch / 2 - double($core_x) / $dbu - $pair_width / 2, $strap_pitch)}]
set strap_offset [format %.3f [expr {$strap_offset < 0 ? $strap_offset + $strap_pitch : $strap_offset}]]
puts "power grid: M5 strap offset $strap_offset um, channel middle [format %.3f $channel_middle] um"

define_pdn_grid -name partition -voltage_domains CORE -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

# SRAM supply rails are horizontal M4 shapes across the macro
define_pdn_grid -name replay_sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid replay_sram -layers {M4 M5}

pdngen
