Runs
====

One row per run that reached a stage worth recording. WNS and TNS are setup figures at the
slow corner in the ``func`` mode from the stage's own estimate (placement parasitics until
routing), hold is the worst hold slack at the fast corner where it was measured, overflow is
global-route overflow, and area is standard-cell area without taps. A dash means the run did
not reach the stage that gives the figure. Each run that decided something has its own record
in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 001
     - before 1c4f74b
     - port_partition
     - placement
     - +17
     - 0.00
     - \-
     - \-
     - \-
     - 87,945 (synthesis)
     - 15,352 (design area with SRAMs)
     - ``001_partition_first_synthesis.rst``
   * - 002
     - 1c4f74b
     - grasswren
     - synthesis (netlist unreadable)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 321,891 (synthesis)
     - 65,585 (with SRAMs)
     - ``002_top_first_synthesis.rst``
   * - 003
     - 1c4f74b
     - grasswren
     - floorplan (placement stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 328,687 (synthesis)
     - \-
     - ``003_top_floorplan.rst``
   * - 005
     - 403f9d8
     - grasswren
     - placement (electrical repair only)
     - -4,269
     - -36,773.9
     - \-
     - \-
     - \-
     - 326,044 (synthesis)
     - 306,455 (design area with partitions and SRAMs)
     - ``005_top_place.rst``
   * - 006
     - 8066557 (RTL of 5123194)
     - port_partition
     - placement
     - +28
     - 0.00
     - \-
     - \-
     - \-
     - 55,869 (synthesis, 131 clock gates)
     - 12,581 (design area with SRAMs)
     - ``006_clock_gates.rst``
   * - 007
     - 08d5e49
     - port_partition
     - clock trees
     - -196
     - -26.82
     - +4.5
     - \-
     - \-
     - 605 clock gates after splitting
     - 13,124 (design area with SRAMs)
     - ``007_partition_route.rst``
   * - 007
     - 08d5e49
     - port_partition
     - global route
     - -28
     - -0.32
     - +10.0
     - 0
     - \-
     - \-
     - 13,318 (design area with SRAMs)
     - ``007_partition_route.rst``
   * - 007
     - 08d5e49
     - port_partition
     - detailed route, stopped in pass 3
     - \-
     - \-
     - \-
     - 0
     - 1,802 markers (not converged)
     - \-
     - \-
     - ``007_partition_route.rst``
   * - 008
     - 08d5e49
     - grasswren
     - placement (clock tree trial, global route stopped)
     - -3,659
     - -21,676.8
     - \-
     - \-
     - \-
     - 296,141 (synthesis, 1,234 clock gates)
     - 267,260 (design area with partitions and SRAMs)
     - ``008_top_place.rst``
   * - 011
     - 09903c3
     - grasswren
     - placement
     - -3,005
     - -7,243.2
     - \-
     - \-
     - \-
     - 303,645 (synthesis); partition 57,851, placed at +23.4 ps
     - 276,743 (design area with partitions and SRAMs)
     - ``011_top_reset_copies.rst``
   * - 012
     - 4aa978d
     - grasswren
     - placement
     - -1,518
     - -2,752
     - \-
     - \-
     - \-
     - 311,025 (synthesis)
     - \-
     - ``012_top_timing.rst``
   * - 013
     - 3ae4e85
     - grasswren
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``013_throughput.rst``
   * - 014
     - 88b727f (placement of run 011)
     - grasswren
     - clock trees (global route stopped)
     - -3,350
     - -11,800
     - -1,730 (before hold repair)
     - \-
     - \-
     - \-
     - \-
     - ``014_top_clock_tree.rst``
   * - 015
     - 39a304f RTL, df597c2 flow
     - port_partition
     - GDS, full sign-off run
     - -5.9 (extracted)
     - -0.008
     - -0.1
     - 0
     - 0 (router)
     - 62,133 (final)
     - 13,931 (design area with SRAMs, 58%)
     - ``015_partition_signoff.rst``
   * - 016
     - 11e3432
     - grasswren
     - placement (setup repair of the c309154 placement stopped after 45 min)
     - -1,766
     - -3,594
     - \-
     - \-
     - \-
     - 315,207 (synthesis)
     - 278,166 (design area with partitions and SRAMs, 70%)
     - ``016_top_timing.rst``
   * - 017
     - 5852b7f
     - grasswren
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``017_bench_rate.rst``
   * - 018
     - a6d34a4 flow (placement of run 011, tree of run 014)
     - grasswren
     - global route, first pass (stopped on overflow)
     - \-
     - \-
     - \-
     - 2,391,002
     - \-
     - \-
     - \-
     - ``018_top_global_route.rst``
   * - 019
     - 3d8677b RTL, a2edf87 flow
     - port_partition
     - GDS, full sign-off run
     - +3.4 (extracted)
     - 0.000
     - +1.1 (-3.3 at SS on a scan input)
     - 0
     - 0 (router)
     - 62,151 (final)
     - 13,940 (design area with SRAMs, 58%)
     - ``019_partition_rebuild.rst``
   * - 020
     - 54e2aba
     - grasswren
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``020_lane_policy.rst``
   * - 021
     - f69320d (top), partition of run 019
     - port_partition
     - gate-level simulation only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``021_gate_simulation.rst``
   * - 022
     - 2ad36f8 flow, partition RTL of 3d8677b
     - port_partition
     - synthesis only
     - \-
     - \-
     - \-
     - \-
     - \-
     - 58,385 (synthesis)
     - 9,164 (cells without SRAMs)
     - ``022_rtl_comparison.rst``
   * - 023
     - d4a90e6 to 05c31c9 (not merged)
     - grasswren
     - placement
     - -2,226
     - -4,817
     - \-
     - \-
     - \-
     - 388,369 (placed)
     - \-
     - ``023_top_crossing.rst``
   * - 024
     - 3d8677b RTL, a5a3909 flow
     - port_partition
     - GDS, full sign-off run
     - +1.1 (sign-off)
     - 0.000
     - +3.5
     - 0
     - 0 (router)
     - 65,802 (final)
     - 14,485 (design area with SRAMs, 60%)
     - ``024_partition_rebuild.rst``
   * - 025
     - 14fceb1
     - grasswren
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``025_credit_return.rst``
   * - 026
     - 458442d
     - grasswren
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``026_lane_policy.rst``
   * - 027
     - 8a7e411
     - grasswren
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``027_port_down_drain.rst``
   * - 029
     - f616db6
     - grasswren and port_partition RTL
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``029_latency.rst``
   * - 030
     - 023e0d3
     - grasswren
     - hierarchical synthesis (measurement)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 318,854 (synthesis, hierarchy kept)
     - \-
     - ``030_top_size.rst``
   * - 031
     - 82e6f26 flow, 3d8677b partition RTL
     - port_partition
     - GDS, full sign-off run
     - +8.9 (sign-off)
     - 0.000
     - +6.5
     - 0
     - 0 (router)
     - 66,132 (final)
     - 14,421 (design area with SRAMs, 60%)
     - ``031_partition_clock_tree.rst``
   * - 032
     - b63af59
     - grasswren
     - testbench only (credit and lane measurements)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``032_credit_loop_lanes.rst``
   * - 033
     - 6f0fa2f
     - grasswren
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``033_latency.rst``
   * - 034
     - b63af59, packer change in a private build
     - grasswren and port_partition RTL
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``034_drain_started_read.rst``
   * - 035
     - 3436f79
     - grasswren and port_partition RTL
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``035_bench_mutants.rst``
   * - 036
     - b63af59
     - port_partition
     - GDS, full sign-off run
     - +10.5 (sign-off)
     - 0.000
     - +5.9
     - 0
     - 0 (router)
     - 66,199 (final)
     - 14,531 (design area with SRAMs, 60%)
     - ``036_partition_rebuild.rst``
   * - 037
     - e346240
     - port_partition
     - clock trees (placement estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``037_partition_core_clock.rst``
   * - 038
     - bc61c5a
     - grasswren and port_partition RTL
     - testbench only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``038_bench_mutants.rst``
   * - 039 A
     - f02ebd5 to 57da476 (RTL of 9f1a034)
     - grasswren
     - global route, first pass (stopped on overflow)
     - -1,280 (placement)
     - -2,545 (placement)
     - \-
     - 1,659,416
     - \-
     - 331,130 (synthesis)
     - 282,220 (design area with partitions and SRAMs, 47%)
     - ``039_top_band.rst``
   * - 039 B
     - f0c84b4 (RTL of 9f1a034)
     - grasswren
     - global route of the placed top, first pass (no clock trees)
     - -1,504 (placement)
     - -5,239 (placement)
     - \-
     - 957,330
     - \-
     - 331,130 (synthesis)
     - 286,148 (design area with partitions and SRAMs, 37%)
     - ``039_top_band.rst``
   * - 040
     - db7202a
     - grasswren
     - synthesis, flat and hierarchy kept (measurement), and testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 313,907 (synthesis)
     - \-
     - ``040_top_size.rst``
   * - 041
     - bad00ea (0bbfa17 and ca179d6 also placed)
     - grasswren
     - placement
     - -1,586
     - -3,421
     - \-
     - \-
     - \-
     - 315,020 (synthesis)
     - 280,662 (design area with partitions and SRAMs, 71%)
     - ``041_top_timing.rst``
   * - 042
     - 9f1a034 (judged at 5375a41)
     - port_partition
     - sign-off (routing and LVS fail on one short)
     - +1.8
     - 0
     - +9.6
     - 0
     - 1 short (sign-off)
     - 66,084 (final)
     - 11,617 (cell area), 60% of the core with SRAMs
     - ``042_partition_rebuild.rst``
   * - 043
     - 9f1a034 and the ECO stages (judged at 5924b68)
     - port_partition
     - sign-off (open on the testbench alone)
     - +1.2
     - 0
     - +8.2
     - 0
     - 0 (sign-off)
     - 66,084 (final)
     - 11,617 (cell area), 60% of the core with SRAMs
     - ``043_partition_eco.rst``
   * - 044
     - 8b25201
     - grasswren
     - clock tree (placement estimate, before repair)
     - -2,230
     - -4,509
     - -63.8
     - \-
     - \-
     - 315,020 (synthesis)
     - 280,613 (design area with partitions and SRAMs, 71%)
     - ``044_top_clock_tree.rst``
   * - 045
     - 75c1abd
     - both (RTL)
     - bench (21 of 24 items)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 355,772 top at synthesis (``3bc74cc``)
     - \-
     - ``045_port_fault_mends.rst``
   * - 046
     - 0e801d7 (judged at d51d964)
     - port_partition
     - sign-off
     - +4.5 (flow), +4.5 (sign-off)
     - 0
     - +7.1 (flow), +7.1 (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 58,631 (synthesis), 66,877 (final)
     - 14,577 (design area, 60%)
     - ``046_partition_rebuild.rst``
   * - 047
     - 0a66c0a (ECO settings of 6dbaeb5, judged at e6613ff)
     - port_partition
     - sign-off
     - +10.5 (flow), +10.5 (sign-off)
     - 0
     - +5.2 (flow), +5.2 (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 59,989 (synthesis), 55,098 logic (final)
     - 14,701 (design area, 60%)
     - ``047_partition_rebuild.rst``
   * - 048
     - ce0d96f
     - grasswren
     - placement
     - -2,913.8
     - -7,519
     - \-
     - \-
     - \-
     - 355,974 top at synthesis, 421,151 placed
     - 292,028 (design area with partitions and SRAMs, 73%)
     - ``048_top_place.rst``
   * - 049
     - 8370ddf (ECO settings of a27e81e, judged at a5a8d0d)
     - port_partition
     - sign-off
     - +0.3 (flow), +0.3 (sign-off)
     - 0
     - +5.2 (flow), +5.2 (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 61,335 (synthesis), 56,259 logic (final)
     - 15,359 (design area, 60%)
     - ``049_port_mends_rebuild.rst``
   * - 050
     - d9c30a5
     - grasswren
     - placement
     - -4,261.3
     - -18,298
     - \-
     - \-
     - \-
     - 355,214 top at synthesis, 500,946 placed
     - 309,695 (design area with partitions and SRAMs, 76%)
     - ``050_top_place.rst``
   * - 051
     - d9c30a5 (settings of this record)
     - grasswren
     - placement
     - -3,312.2
     - -8,017
     - \-
     - \-
     - \-
     - 355,214 top at synthesis, 417,788 placed
     - 298,279 (design area with partitions and SRAMs, 73%)
     - ``051_top_place_overflow.rst``
   * - 052
     - 1fede4a (layout), judged at 52e3df0
     - port_partition
     - sign-off
     - +11.5 (flow), +11.5 (sign-off)
     - 0
     - +2.5 (flow), +2.5 (sign-off)
     - 0
     - 0 (router), 0 (sign-off)
     - 62,079 (synthesis), 71,201 placed
     - 15,429 (design area, 60%)
     - ``052_partition_grid_rebuild.rst``
   * - 053
     - c3d05dd
     - grasswren
     - placement
     - -2,729.8
     - -7,648
     - \-
     - \-
     - \-
     - 374,989 top at synthesis, 434,911 placed
     - 301,509 (design area with partitions and SRAMs, 74%)
     - ``053_top_place.rst``
   * - 054
     - 52e3df0
     - grasswren (RTL)
     - bench (22 of 24 items)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 374,989 top at synthesis (``c3d05dd``)
     - \-
     - ``054_egress_read_mends.rst``
