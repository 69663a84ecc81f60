# Top-level settings by stage

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# Partition timing
# Every stage after the floorplan times the partitions by the Liberty of their views, one for
# each timing corner that the stage loads.
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/port_partition/views"}]
if {[info exists kit_corner]} {
  set block_liberty [list $partition_views/port_partition_[string tolower $kit_corner].lib]
}
set block_corner_liberty [list \
  slow $partition_views/port_partition_ss.lib \
  typical $partition_views/port_partition_tt.lib \
  fast $partition_views/port_partition_ff.lib]

# Global placement
# Wirelength-driven only. The timing-driven mode runs a full repair_design over all 300,000
# nets at each of its overflow points while the cells are still spread, which took most of
# an hour at this size, so the top repairs once after placement instead.
# Placement stops at 20% overflow. Between 19% and the default 10% the wirelength grows from
# 6.6 to 15.7 million um, as the cells are pushed out of the full bank columns over the die,
# and placement repair then inserts more than twice the buffers. Legalisation takes the rest
# of the overlap at 1% of wirelength.
set global_placement_args {-density 0.66 -overflow 0.2 -pad_left 1 -pad_right 1}

# Scan enable trees, after the chains are stitched
set scan_enable_ports {scan_en scan_mode}
set scan_enable_tile 24.0
set scan_enable_fanout 48
set scan_enable_stripe 144.0
set scan_enable_leaf BUFx4_ASAP7_75t_R
set scan_enable_branch BUFx16f_ASAP7_75t_R
set scan_enable_block BUFx24_ASAP7_75t_R

# Placement repair
# repair_design runs on one thread with the registers kept at their size. Its delay update
# after each net is too small to share, so several threads mostly wait on each other, and
# each size tried for a register retimes the whole unbuilt clock net behind it.
set repair_design_fixed_cells {*/SDFH* */DFFHQN* */DFFASRHQN*}
set repair_design_threads 1
# Case analysis holds the test controls in every mode, and repair_design leaves a constant
# net alone, so their trees would keep wires of hundreds of microns far over the slew limit.
# The hold is lifted for the repair only.
set repair_design_held_ports {scan_en 0 scan_mode 0}
# No setup repair before the clock tree. The reset distribution and the far write and read
# paths miss by more than any sizing can recover, and repair_timing spends its passes on them.
set placement_setup_repair 0

# Legalisation
# The bank logic columns between the SRAMs are full after repair. A few of their registers
# find a free site only beyond the legaliser's default reach of 500 sites and 100 rows.
set detailed_placement_args {-max_displacement {100 100}}

# Critical path groups, reported after placement, clock tree and global route
set path_group_report flow/scripts/top_path_groups.tcl

# Clock tree
# core_clk runs from its pin on a trunk of LVT buffers through the logic band to the die centre,
# then through an H-tree of three levels to one node over each partition's clock pin. Each arm
# has a driver of its own and stages of at most clock_stage_length. On the trunk rule's wires a
# BUFx24 stage of 274 to 298 um costs 64 to 79 ps at SS, half the delay per micron of 120 um
# stages on M5, so the 598 um trunk takes two stages and every arm of the H-tree one. The H-tree
# runs clock_band_clearance above the SRAM row.
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_stage_length 300.0
set clock_band_clearance 6.0
# Trunk wires: M6 east-west and M7 north-south at the kit's second legal width, 0.16 um, with its
# wide-wire spacing. The kit's extraction rules give 0.06 fF/um to a neighbour at that spacing
# on each side and, scaled by width, 0.06 fF/um to the layers around it, so the estimate takes
# 0.20 fF/um and the layer's resistance scaled by width (2.4 ohm/um on M6, 2.5 on M7).
set clock_trunk_rule clock_trunk
set clock_trunk_layers {M6 M7}
set clock_trunk_width 0.16
set clock_trunk_spacing 0.072
set clock_trunk_capacitance 0.20
# Every other clock net above the leaves is estimated on this layer
set clock_wire_layer M5
# Each leaf node drives two local tree roots
set clock_tap_buffer BUFx16f_ASAP7_75t_L

# Local trees below each node, for the bank columns and the top logic around it
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 30
set cts_cluster_diameter 50
set cts_buffer_distance 100

# Clock gates
# Every gate is split by location into LVT copies that each drive their registers without a tree,
# at most 24 within 30 um (width plus height of their box) as in the partition. Copies of up to 32
# registers with no bound on their spread clocked some of them up to 137 ps after the top's mean.
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_max_sinks 24
set clock_gate_max_span 30
set clock_gate_cluster_size 20
set clock_gate_cluster_diameter 60

# Scheduled arrivals
# An SRAM is clocked sram_clock_offset ahead of its own input and output registers, from a tap
# of the local tree within cts_tap_reach, directly or through a buffer of its own. The partitions'
# pins lead the top's registers by the partition's own core_clk tree, measured from its pin to its
# latest register on the routed partition at each corner (its budget in the clock plan is 120 ps).
set sram_clock_offset 60.0
set sram_clock_buffer BUFx4_ASAP7_75t_L
set cts_tap_reach 150.0
set cts_tap_tolerance 10.0
# An SRAM's own registers lie within this many gates of its data pins (the bank column's
# input and output registers and their multiplexers).
set macro_register_levels 4
set partition_clock_latency {slow 240.6 fast 161.0}


# Clock targets in ps: core_clk insertion from its pin to any flop or macro pin across the
# hierarchy and skew from the scheduled arrivals, the furthest a scheduled offset may lie from the
# balanced arrival, and the planned arrival at a partition's pin
set clock_limits {core_clk {600 100}}
set offset_limit 150
set partition_pin_budget 450

# Cell targets in percent: hold buffers of the top's cell area, SLVT of the cells, and the
# utilisation of the core with the partitions and SRAMs counted whole, our own ceiling as in the
# partition
set hold_buffer_limit 10
set slvt_limit 35
set utilisation_limit 70

# Global route
# Capacity held back on each layer. The top is short of horizontal tracks only (M5 and M7 are
# under a fifth used), so the two horizontal bus layers hold back less: M4 the 0.25 with which
# the partition's detailed route converged, M6 0.15, since no cell or macro pin lies on it and
# its straps are already blockages. M2 keeps 0.5 for pin access.
set groute_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.3 M6 0.15 M7 0.3}
set congestion_tile 8
# Each extra iteration takes about five minutes at the top on three threads.
set groute_congestion_iterations 10

# Timing repair after global routing
# Hold is repaired at both corners once, with at most 2% of the instances added as hold buffers
# (about 7,600), a bound on the run time that stays inside the specification's share of the
# cell area.
set hold_margin 10
set hold_buffer_share 2
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Setup is repaired on the worst tenth of the failing endpoints, bounded in iterations and
# passes, since the top's RTL still misses by up to 3 ns in places.
set groute_setup_endpoints 10
set groute_setup_iterations 20
set groute_setup_passes 1
