# Top floorplan: partition row on the south edge, SRAM row and logic band above it
source flow/scripts/kit.tcl
source flow/scripts/settings_grasswren.tcl
read_lef $partition_views/port_partition.lef
read_liberty $partition_views/port_partition_[string tolower $kit_corner].lib

read_verilog build/orfs/results/asap7/grasswren/base/1_2_yosys.v
link_design grasswren
read_sdc constraints/grasswren.func.sdc
read_sdc constraints/grasswren.scan.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap {value grid {direction down}} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $grid}]
}

proc size_of {master} {
  global dbu
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc instances_of {master_name pattern count} {
  set names [lsort [lmap cell [get_cells -filter "ref_name == $master_name"] {get_full_name $cell}]]
  set matching [lsearch -all -inline -regexp $names $pattern]
  if {[llength $names] != $count || [llength $matching] != $count} {
    error "top_floorplan: expected $count instances of $master_name named like $pattern,\
      found [llength $names] ([llength $matching] matching)"
  }
  return $names
}

# Outline
# Partition origins and pitch stay on the 0.048 um M5 grid, so the partition's own pins
# land on the top's tracks. The die is the partition row plus the 166 um top band.
lassign [size_of [$db findMaster port_partition]] partition_width partition_height
set track 0.048
set partition_pitch [snap [expr {$partition_width + 10.0}] $track]
set end_space [snap 5.0 $track]
set partitions [instances_of port_partition {^u_port[0-7]$} 8]

set row_height 0.27
set width [expr {2 * $end_space + 7 * $partition_pitch + $partition_width}]
set height [expr {ceil(($partition_height + 166.0) / $row_height) * $row_height}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin 0 [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um at a %.3f um pitch" \
  $width $height $partition_width $partition_height $partition_pitch]

# Partitions
# The core reaches down to the die edge, where the partitions stand, but the top's rows
# start above them (see below).
foreach name $partitions {
  set index [string index $name end]
  place_macro -macro_name $name -location [list [expr {$end_space + $index * $partition_pitch}] 0] -orientation R0
  [$block findInst $name] setPlacementStatus LOCKED
}

# SRAM row
# Each quad holds two banks, and a bank is an SRAM mirrored in x, a logic column and an
# SRAM in R0, so the pin edges face the column. The descriptor register files form two
# such banks, stacked twice, between quads 1 and 2. The row starts one channel above the
# partitions, rounded down to a grid where the macros' M4 pins sit on tracks.
set quads [instances_of fakeram_256x128 {u_quad[0-3]_sram[0-3]} 16]
set descriptors [instances_of fakeregfile_128x64 {u_desc[0-7]} 8]
lassign [size_of [$db findMaster fakeram_256x128]] sram_width sram_height
lassign [size_of [$db findMaster fakeregfile_128x64]] regfile_width regfile_height
set site 0.054
set column 12.0
# two 2 um halos between groups
set group_gap 4.0
set bank_width [expr {2 * $sram_width + $column}]
set descriptor_width [expr {4 * $regfile_width + 2 * $column}]
set row_width [expr {8 * $bank_width + $descriptor_width + 4 * $group_gap}]
set row_y [snap [expr {$partition_height + 12.0}] 2.16]

proc place_bank {west east x y} {
  global column site
  set west_width [lindex [size_of [[[ord::get_db_block] findInst $west] getMaster]] 0]
  set east_width [lindex [size_of [[[ord::get_db_block] findInst $east] getMaster]] 0]
  set west_x [snap $x $site up]
  set east_x [snap [expr {$west_x + $west_width + $column}] $site]
  place_macro -macro_name $west -location [list $west_x $y] -orientation MY
  place_macro -macro_name $east -location [list $east_x $y] -orientation R0
  return [expr {$east_x + $east_width}]
}

set x [expr {$width / 2.0 - $row_width / 2.0}]
set row_x $x
foreach quad {0 1 descriptors 2 3} {
  if {$quad eq "descriptors"} {
    foreach level {0 1} {
      set y [expr {$row_y + $level * $regfile_height}]
      set first [expr {4 * $level}]
      set end [place_bank [lindex $descriptors $first] [lindex $descriptors $first+1] $x $y]
      set end [place_bank [lindex $descriptors $first+2] [lindex $descriptors $first+3] $end $y]
    }
  } else {
    set first [expr {4 * $quad}]
    set end [place_bank [lindex $quads $first] [lindex $quads $first+1] $x $row_y]
    set end [place_bank [lindex $quads $first+2] [lindex $quads $first+3] $end $row_y]
  }
  set x [expr {$end + $group_gap}]
}
foreach name [concat $quads $descriptors] {
  [$block findInst $name] setPlacementStatus LOCKED
}
puts [format "floorplan: SRAM row x %.3f to %.3f, y %.3f, channel above the partitions %.3f um" \
  $row_x [expr {$x - $group_gap}] $row_y [expr {$row_y - $partition_height}]]

# Pins
# Pins are vertical M5 shapes just inside the die edge.
set pin_size {0.024 0.192}
set north_y [expr {$height - 0.096}]

# North edge, west end: core clock first, then APB, sideband and scan
set north_pins {}
foreach group {core_clk core_rst_n apb_* sb_* scan_*} {
  lappend north_pins {*}[lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
}
set north_pitch 0.48
set pin_x [expr {$end_space + 0.012}]
foreach name $north_pins {
  place_pin -pin_name $name -layer M5 -location [list $pin_x $north_y] -pin_size $pin_size
  set pin_x [expr {$pin_x + $north_pitch}]
}

# South edge: the PIPE pins of port N sit directly under the same pins of partition N,
# which follow the PHY's order. If any partition PIPE pin is off its south edge, the
# top's pins are spread evenly over the partition's span in that order instead.
set bits {}
foreach bus {pipe_rx_data pipe_tx_data} {
  for {set bit 0} {$bit < 128} {incr bit} {
    dict lappend bits $bus "$bus\[$bit\]"
  }
}
set phy_order [concat [dict get $bits pipe_rx_data] pipe_rx_valid pipe_rx_start pclk pclk_rst_n \
  pipe_tx_ready pipe_tx_valid pipe_tx_start [dict get $bits pipe_tx_data]]
set partition_master [$db findMaster port_partition]
set on_edge 1
foreach name $phy_order {
  if {[[[$partition_master findMTerm $name] getBBox] yMin] > 0} {
    set on_edge 0
  }
}
if {!$on_edge} {
  puts "floorplan: partition PIPE pins are not all on its south edge, spreading the top's evenly"
}
set south_nets {}
foreach name $partitions {
  set index [string index $name end]
  set origin [expr {$end_space + $index * $partition_pitch}]
  set count 0
  foreach pin $phy_order {
    if {$on_edge} {
      set box [[$partition_master findMTerm $pin] getBBox]
      set pin_x [expr {$origin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
      set pin_x [expr {$origin + 2.0 + ($count + 0.5) * ($partition_width - 4.0) / [llength $phy_order]}]
      set pin_x [expr {[snap [expr {$pin_x - 0.012}] $track] + 0.012}]
    }
    set top_name [regsub {^(pipe|pclk)} $pin "\\1$index"]
    place_pin -pin_name $top_name -layer M5 -location [list $pin_x 0.096] -pin_size $pin_size
    lappend south_nets [[$block findBTerm $top_name] getNet]
    incr count
  }
}

# The PIPE nets run straight from each pin to the partition pin above it, and the
# partition buffers them itself, so the top keeps port buffers and repair off them.
foreach net $south_nets {
  $net setDoNotTouch 1
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "top_floorplan: ports without a place: [lrange $unplaced 0 9]"
}

# Rows, taps and blockages
# The top's rows start above the partition row, so no tap or endcap lands in the channels
# between partitions, and hard blockages keep placement out of the channels as well.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round($partition_height * $dbu)} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0
for {set index 0} {$index < 7} {incr index} {
  set channel_x [expr {$end_space + $index * $partition_pitch + $partition_width}]
  create_blockage -region [list $channel_x 0 [expr {$channel_x + $partition_pitch - $partition_width}] $partition_height]
}

source flow/scripts/top_pdn.tcl

# Scan flops
source flow/scripts/scan_swap.tcl

write_db build/grasswren/2_floorplan.odb
report_design_area
