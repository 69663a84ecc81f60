# Port partition settings by stage

# Routing layers
set min_routing_layer M2
set max_routing_layer M6
set min_clock_routing_layer M4

# Clock trees
# LVT buffers and wide spacing between branch buffers keep the trees shallow. The offset groups
# hang from the built tree through buffers of their own.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# A leaf of 50 registers over up to 60 um reached 89.5 ps of clock slew at TT against the 60 ps
# limit (run 024), so leaves take 30 registers within 40 um.
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_buffer_distance 200
# core_clk keeps one buffer on its pin (run 037). pclk keeps the builder's delay buffer there,
# since its receive offset group hangs from that buffer's net.
set clock_single_root {core_clk}
set clock_offset_buffer BUFx12f_ASAP7_75t_L
set clock_offset_cluster 30
set clock_offset_stage 40

# Clock gates
# The builder gave each gate a tree of two levels of its own and put the gate that much earlier,
# which took about 130 ps from every enable path into a gate. Instead each gate is split by
# location into copies in a stronger LVT cell that drive their registers directly, and the builder
# makes trees for the clock pins' nets only. Copies of up to 32 registers spread over up to 98 um
# gave 118 ps of clock slew at TT on the routed partition (run 019); of those with at most 24
# registers within 30 um (width plus height of their box) none was above 52 ps. A trial split to
# 16 registers (1,474 copies against 661) left the enable paths into the copies at -44 ps after
# the global route's repair, against -27 ps in run 019. The builder feeds the gates from a tree of their own, by default clustered four to a leaf
# over up to 168 um; clustered like registers they sit nearer the pin.
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_max_sinks 24
set clock_gate_max_span 30
set clock_gate_cluster_size 20
set clock_gate_cluster_diameter 60

# Gated groups that arrive more than this many ps ahead of the balanced mean get a buffer in front
# of their gate copy.
set clock_gate_early 20
set clock_gate_delay_buffer BUFx2_ASAP7_75t_L

# Clock targets: insertion and skew in ps for each clock, and the furthest a scheduled offset may
# lie from the balanced arrival. core_clk has 120 ps of its insertion inside the partition.
set clock_limits {pclk {350 80} core_clk {120 100}}
set offset_limit 150

# Cell targets in percent: hold buffers of the cell area, SLVT of the cells, and the final
# utilisation of the core, which is our own ceiling for routing on M2 to M6
set hold_buffer_limit 8
set slvt_limit 35
set utilisation_limit 70

# Setup repair after the tree
# The enable paths into the clock-gate copies are the worst after the tree (-203 ps), since a
# gate is clocked one gate delay ahead of its registers. One pass on the placement estimate gives
# the repair after global routing a better start.
set cts_setup_iterations 30

# Hold repair after the tree
# Hold at SS fell 13 ps from the global route's estimate to the extracted layout on a scan input
# (run 019), so the repair keeps 15 ps in hand.
set hold_margin 15
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Global routing
# Capacity held back on each layer. With the stock 0.25 on every layer the first pass of detailed
# routing left 22,680 markers (run 007), two thirds of them on M2 and most of the rest on M3, so the
# global routes are pushed off the two pin-access layers.
set routing_adjustment {M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.2}

# Timing repair after global routing
# Every setup iteration re-times 57,000 cells at two corners (about six seconds here). Setup is
# repaired without margin, on the worst tenth of the failing endpoints, for a bounded number of
# iterations and without the final sweep over every endpoint. Hold is repaired once after setup,
# and once more for the scan shift paths.
set groute_setup_margin 0
set groute_setup_endpoints 10
set groute_setup_iterations 60

# Fill
# Fillers only: the decap cells carry M1 shapes that can break spacing to wires that are already routed.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
