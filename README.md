# Grasswren-SW

Grasswren-SW is the switching core of an eight-port PCIe 6.0 fan-out switch, built from
SystemVerilog to layout in the ASAP7 kit at a 1.0 GHz core clock. Eight identical hardened
port partitions (`port_partition`, one per x2 link, each running its link layer on its PHY's
PIPE clock with two replay SRAMs) line the south edge of the die. The top level (`grasswren`)
holds the shared buffer of 1,024 cells in 16 SRAMs, the buffer manager with 8 descriptor
SRAMs, 24 egress queues and the credit scheduler. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Port partition after routing, cells coloured by unit (runs 042 and 043)](runs/pictures/port_partition_route_run42.png)

The routed port partition of runs 042 and 043 (127 x 197 um), whose ECO moved no cell: the receive
path in the west half, the transmit path and the two replay SRAMs in the east half, the crossing
FIFOs and landing buffer along the north edge; grey cells are hold buffers and fill. The top after placement is in
`runs/pictures/grasswren_place_run11.png`, and its congestion maps in
`runs/pictures/grasswren_congestion_run18.png` and `grasswren_congestion_run39b.png`.

## Targets and results

The design is not signed off. Testbench figures come from commit `606742f` (its bench run, with
the same figures in the sign-off run of run 043). The partition's figures come from run 043, its
seventh full sign-off run: run 042's routed layout, built from a checkout of `9f1a034`, taken
through the ECO stages and judged with the flow, constraints and pending list of `5924b68`. The
main line's partition inputs are the same, and every stage of that build matched its content stamps
at 8 threads. The top was placed on the routed partition's views and given its new clock tree in
run 044 (timing figures of run 041 on the placed abstract), and three attempts at its global route
(runs 018, 023 and 039) overflow. `runs/README.rst` has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, pclk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition, extracted: setup +1.2 ps, hold +8.2 ps at FF and +32.2 ps at SS, every mode and corner met at sign-off; top placed: -1,586 ps | 043, 041 |
| apb_clk | 100 MHz | top placed, no miss in the apb_clk group | 011 |
| partition cells | about 27,000 (limit 54,000, size bar 81,000) | 58,582 at synthesis, 66,084 final | 042 |
| top cells | about 20,000 (limit 40,000, size bar 60,000) | 315,020 at synthesis (331,130 before run 040) | CI on a fresh clone of `5375a41`, 040, 041 |
| partition utilisation | 54% to start | 54% placed, 59.6% final | 042 |
| outline | about 3:1 | top 1,096 x 362 um (3.0:1), partition 127 x 197 um | 016, 042 |
| link utilisation | at least 990 per mille | 776 (workload run); 904 in `credits_full_rate` | bench at `606742f` |
| queue latency | at most 24 core cycles | 23 (latency run, flit ending 14 short reads) | bench at `606742f` |
| core_clk insertion and skew | 600 ps, 100 ps | partition: 240.6 ps inside against its 120 ps share, skew 52.1 ps; top tree on placement estimates: 342 ps to the partition pins, 590.6 ps to the latest register or macro pin (partition registers at 584 ps), skew 121.5 ps at SS and 90.6 ps at FF | 043, 044 |
| pclk insertion and skew | 350 ps, 80 ps | 312.2 ps, skew 73.2 ps at SS (61.4 ps at FF) | 043 |
| clock offsets | within 150 ps of balanced arrival | replay SRAMs -67, PIPE transmit -41, PIPE receive -135 ps at SS (`doc/clock_offsets.rst`) | 043 |
| hold buffers, SLVT share | under 8% / 10%, at most 35% | partition 5.94% of cell area, no SLVT cell | 043 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.72% (VSS), 0.74% (VDD) | 043 |
| routing layers | partition M6, top M7 | partition routed on M2 to M6, routing, DRC and LVS clean at sign-off after the ECO; top has no route (957,330 overflow at its first pass on a taller band, 2.4 million on the plan's) | 043, 039, 018 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`); the Python reference model with its known-answer vectors; the Murphi
models of the replay protocol and the commit pipeline, both passing (`make model`); the full RTL of
both levels at full size with all 40 macros; the constraints of both levels in the `func` and `shift`
modes; the floorplan and scan check, which also runs on a copy with planted faults; the four-state
reset check of the top (`make four-state`, passing at `606742f`); the crossing FIFO depth, kept at
8 (run 009); the queue latency bound, 23 cycles against 24 since run 033. The port partition goes to
GDS with its views (`make final-port_partition`, `views-port_partition`, each corner's Liberty
written in a session of its own), and the top's floorplan and later stages read those routed views.
Its seventh full sign-off run (run 043, run 042's routed layout after the ECO stages
`make eco-route-port_partition` and `eco-port_partition`) passes 23 checks (lock, size, structure,
placement, grid, design, crossings, equivalence, macros, parasitics, electrical, slack, corners,
exceptions, constrained, clocks, sdc, power, routing, DRC, LVS, IR drop and the comparison of the
netlist with the RTL), with setup and hold met in every mode and corner. Bench, coverage, mutants
and the gate-level runs stay open on `credits_full_rate` alone (912 per mille on both netlists), so
the partition is not signed off. Its figures are in `runs/signoff.csv`. Both of its scan chains
pass the scan shift on run 042's placement (10,066 and 5,737 flops), which the ECO kept. The
partition's clock and cell measurements (`make measure-port_partition`) fail with their own verdicts on a faulty
copy. The scan shift of every chain of the top (`make scan-shift-grasswren`) and the flat timing
script (`make flat-timing`) exist, each with a target that shows it failing on a bad input.

Open, with their figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:
- Eleven of the twelve testbench runs pass at `606742f`. `credits_full_rate` carries 904 per mille
  against 990 with 64-byte writes, and the workload gives 776 per mille. Four attempts have missed
  that bar (runs 017, 020, 026 and 032). The lanes alone carry 888 per mille at full load when no
  port waits for credits (R26): readers lose about 10% of their slots to other readers of their
  quad, a second reader a quad deepened the single-cycle read booking loop (R27), and a common
  four-slot frame for four-unit streams lost on the workload in a cycle model (run 032). The Posted
  header default of 24 is below what the measured credit loop asks for by the specification's own
  rule (32), but with 32 the writers fall behind and the figure drops to 881, so the default was kept
  (run 032). The bench's runs take 47 to 53 s on a loaded machine against 40 s (run 038 cut the
  simulated time from 144 to 139 us).
- Coverage, mutants and the gate-level runs wait for a passing bench, so RTL freeze is not declared.
  Scratch runs without `credits_full_rate` (run 038, not sign-off results) now meet every mutant
  bar: the top catches 27 of 30 (bar 26) and 15 of 20 in control logic (bar 14), the partition 26
  of 30 and 16 of 20, with coverage of 98.4% of lines and 97.5% of branches at the top and 99.0% and
  98.9% in the partition. Five survivors are argued equivalent in run 038, and the rest are listed
  there with their reasons.
- The partition's `core_clk` takes 240.6 ps inside it against the plan's 120 ps share of the 600 ps
  limit (runs 042 and 043). Run 037 found four cells behind every gate copy (root, branch and leaf
  buffers and the gate) and no tree setting that reaches 120 ps at SS. The top's tree of run 044,
  a trunk of BUFx24 stages up to 300 um long on wide M6 and M7 wires with no drop buffers, brings
  the clock to the partition pins in 342 ps at SS on the placement estimate, so the partitions'
  registers come at about 584 ps and the latest pin of either level at 590.6 ps, within 600 ps.
  Its skew of 121.5 ps at SS still misses 100 ps, the estimate holds only if the router keeps the
  trunk's wide rule, and four clock-gate copies are left with an open clock pin, so the tree stage
  stops on its own unconstrained-endpoint check. The plan's split (450 ps and 120 ps) is not yet
  rewritten.
- Six cell slots in the partition instead of five would give 21 cycles of queue latency instead of
  23 (a private build in run 033). It was not put into run 042's build.
- The top cannot be routed. On the plan's floorplan up to 8,025 nets cross a cut through the SRAM
  row against 4,550 tracks (run 018, R2); splitting the shared buffer into halves did not change that
  (run 023); a taller band from wider, shorter partitions (run 039, dies of 1,352 x 449 and
  1,536 x 509 um) brought every cut within its tracks and the first-pass overflow from 2.4 million
  to 957,330, but the overflow stays local to the SRAM row, its channel and the 40 to 80 um above it,
  in the bank columns' write and read data and the read rotators' selections. These are three
  attempts, so the top route stays open with that figure and cause. The top therefore has no route,
  GDS, full sign-off run or flat timing on final netlists, and the flow changes of run 039 stand on
  the branch `top-taller-band`.
- The top is 315,020 cells at synthesis, five times its size bar. Run 040 took out 17,223 with
  windows on 1 MB granules, one copy of the configuration and one departure queue (run 041's
  register copies then added 1,113), and run 030's
  shared routers were tried and reverted because their header queues cost more than they saved.
  Run 030 puts 59% of the top in the per-port blocks, so the size bar cannot be met without a
  change to what the specification asks of the top.
- Top timing at placement (run 041, on the placed partition abstract): -1,586 ps and -3,421 ns at SS
  after a registered backlog flag and arbiter-only request copies (-2,327 ps before them on the same
  RTL otherwise, with a placement-to-placement spread of several hundred ps on untouched paths). The
  worst paths are the free arbiter's held cell, the allocation registers into the receive credits,
  the lane arbiter's grants and the partition-to-quad writes (R20). The allocate and credit loops
  stay single-cycle and miss by 417 ps and 487 ps. After the tree of run 044, setup at SS reads
  -2,230 ps before any repair against -1,695 ps after the tree of run 014, because the enable and
  `scan_mode` nets of its 3,428 gate copies are not yet buffered (2,323 slew misses).
- The top's written netlist names eight internal nets after the ports `scan_out[8]` to `scan_out[15]`,
  which shorts them in the Verilog; the scan shift script renames them, the flow does not yet.
- The routing ECO names one net at one point of run 042's layout, where a minimum-area patch of the
  router touched a VSS via stack (run 043). A build at another thread count can route differently,
  and its ECO stage then stops until the list is made again from that build's sign-off run.
- CI takes 34 to 42 minutes on a loaded machine against an aim of 20 (2,022 s on a fresh clone of
  `57c84e2`, exit status 0; 2,541 s at `3396601`), most of it the top's synthesis, whose mapping in
  ABC alone takes about 19 minutes on the flat top, and its early sign-off run.

## Building

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator,
Icarus, KLayout, and the sign-off command `signoff`, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: design files, reference model tests, the testbench at both levels through `signoff`, the partition through placement with the flow and floorplan checks, and the early sign-off of both levels |
| `make place` | synthesis (ORFS), floorplan, power grid, scan swap and stitch, placement of the partition |
| `make place-grasswren` | the routed partition's views, then floorplan, grid, scan swap, stitching, scan enable trees and placement of the top |
| `make route-port_partition`, `final-port_partition`, `views-port_partition` | clock trees, global and detailed route, fill, GDS, netlist and SPEF, then the LEF and a Liberty per corner of the partition |
| `make cts-grasswren`, `groute-grasswren`, `picture-congestion-grasswren` | the top's clock trees and global route; the route stops where the nets across the SRAM row exceed its tracks and leaves the congestion map and the unrepaired database |
| `make eco-route-port_partition` | routing ECO on the routed partition: the nets named in `flow/scripts/eco_settings_port_partition.tcl` routed again around the supply shapes they touched |
| `make eco-port_partition` | timing ECO after it: the named clock branches' offset buffers to RVT, then threshold swaps on setup and hold misses, on parasitics extracted in a session of their own |
| `make signoff` (with `-k`) | every level to GDS, the sign-off command on each level, and the project's own scripts: measurements, scan shift, four-state and flat timing |
| `make flat-timing`, `flat-timing-fault` | flat timing of the top with the eight partition copies and their parasitics, one session per corner and mode |
| `make scan-shift-grasswren`, `scan-shift-fault-grasswren` | flushes the top's 20 chains through both placed netlists in Verilator |
| `make measure-port_partition`, `measure-fault-port_partition` | clock insertion, skew and offsets at SS and FF, hold-buffer and SLVT shares on the final partition, and the same on a faulty copy, which must fail |
| `make scan-shift-port_partition` | flushes every scan chain of the placed partition through its netlist in Icarus (about an hour) |
| `make four-state` | releases every reset at its minimum length in Icarus and checks that no control output is unknown |
| `make model` | the Murphi models of the replay protocol and the commit pipeline (outside CI) |

Every stage writes its database under `build/` and is redone only when the content of its
inputs changes. `design.json` and `designs/port_partition.json` are generated by
`scripts/design_json.py`.
