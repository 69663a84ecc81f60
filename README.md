# Grasswren-SW

Grasswren-SW is the switching core of an eight-port PCIe 6.0 fan-out switch, built from
SystemVerilog to layout in the ASAP7 kit at a 1.0 GHz core clock. Eight identical hardened
port partitions (`port_partition`, one per x2 link, each running its link layer on its PHY's
PIPE clock with two replay SRAMs) line the south edge of the die. The top level (`grasswren`)
holds the shared buffer of 1,024 cells in 16 SRAMs, the buffer manager with 8 descriptor
SRAMs, 24 egress queues and the credit scheduler. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Port partition after routing, cells coloured by unit (run 036)](runs/pictures/port_partition_route_run36.png)

The routed port partition of run 036 (127 x 197 um): the receive path in the west half, the
transmit path and the two replay SRAMs in the east half, the crossing FIFOs and landing buffer along
the north edge; grey cells are hold buffers and fill. The top after placement is in
`runs/pictures/grasswren_place_run11.png`, and its congestion map in
`runs/pictures/grasswren_congestion_run18.png`.

## Targets and results

The design is not signed off. Testbench figures come from commit `9240e2e` (runs 033 to 035 and
the flow-control fix). The partition's figures come from run 036, its fifth full sign-off run,
built and judged from a checkout of `b63af59`. The main line has changed the partition since
(the packer rule of run 034, the flow-control rule of run 035) and its clock-tree step (run 037),
so the partition layout must be rebuilt from synthesis before it matches the main line. The top
was placed in run 016 and its clock tree tried in run 014 on the placement of run 011; its global
route (run 018) shows that the floorplan cannot carry its nets, and the split of the shared buffer
into halves (run 023) did not change that. `runs/README.rst` has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, pclk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition, extracted: setup +10.5 ps, hold +5.9 ps at FF and +27.6 ps at SS, every mode and corner met at sign-off; top placed: -1,766 ps | 036, 016 |
| apb_clk | 100 MHz | top placed, no miss in the apb_clk group | 011 |
| partition cells | about 27,000 (limit 54,000, size bar 81,000) | 58,843 at synthesis, 66,199 final | 036 |
| top cells | about 20,000 (limit 40,000, size bar 60,000) | 331,130 at synthesis (315,207 in run 016, before run 033) | CI at `49b9ef4`, 016 |
| partition utilisation | 54% to start | 54% placed, 59.6% final | 036 |
| outline | about 3:1 | top 1,096 x 362 um (3.0:1), partition 127 x 197 um | 016, 036 |
| link utilisation | at least 990 per mille | 776 (workload run); 900 in `credits_full_rate` | bench at `9240e2e` |
| queue latency | at most 24 core cycles | 23 (latency run, flit ending 14 short reads) | bench at `9240e2e` |
| core_clk insertion and skew | 600 ps, 100 ps | partition: 246.3 ps inside against its 120 ps share, skew 55.0 ps; top tree estimate: 1,055 to 1,068 ps to the partitions' registers, skew 306 ps | 036, 014 |
| pclk insertion and skew | 350 ps, 80 ps | 299.1 ps, skew 63.1 ps at SS (51.8 ps at FF) | 036 |
| clock offsets | within 150 ps of balanced arrival | replay SRAMs -63, PIPE transmit -60, PIPE receive -142 ps at SS (`doc/clock_offsets.rst`) | 036 |
| hold buffers, SLVT share | under 8% / 10%, at most 35% | partition 5.88% of cell area, no SLVT cell | 036 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.92% (VSS), 0.78% (VDD) | 036 |
| routing layers | partition M6, top M7 | partition routed on M2 to M6 without router markers; top has no route (2.4 million overflow) | 036, 018 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`); the Python reference model with its known-answer vectors; the Murphi
models of the replay protocol and the commit pipeline, both passing (`make model`); the full RTL of
both levels at full size with all 40 macros; the constraints of both levels in the `func` and `shift`
modes; the floorplan and scan check, which also runs on a copy with planted faults; the four-state
reset check of the top (`make four-state`, passing at `9240e2e`); the crossing FIFO depth, kept at
8 (run 009); the queue latency bound, 23 cycles against 24 since run 033. The port partition goes to
GDS with its views (`make final-port_partition`, `views-port_partition`, each corner's Liberty
written in a session of its own), and the top's floorplan and later stages read those routed views.
Its fifth full sign-off run (run 036) passes 23 checks (lock, size, structure, placement, grid,
design, crossings, equivalence, macros, LVS, parasitics, electrical, slack, corners, routing,
exceptions, constrained, clocks, sdc, power, DRC, IR drop and the comparison of the netlist with the
RTL), with setup and hold met in every mode and corner. Bench, coverage, mutants and the gate-level
runs stay open on `credits_full_rate` alone (895 per mille on both netlists). Its figures are in
`runs/signoff.csv`.
Both of its scan chains pass the scan shift on run 036's placement (10,072 and 5,737 flops). The partition's clock and cell measurements (`make measure-port_partition`)
fail with their own verdicts on a faulty copy. The scan shift of every chain of the top
(`make scan-shift-grasswren`) and the flat timing script (`make flat-timing`) exist, each with a
target that shows it failing on a bad input.

Open, with their figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:
- Eleven of the twelve testbench runs pass at `9240e2e`. `credits_full_rate` carries 900 per mille
  against 990 with 64-byte writes, and the workload gives 776 per mille. Four attempts have missed
  that bar (runs 017, 020, 026 and 032). The lanes alone carry 888 per mille at full load when no
  port waits for credits (R26): readers lose about 10% of their slots to other readers of their
  quad, a second reader a quad deepened the single-cycle read booking loop (R27), and a common
  four-slot frame for four-unit streams lost on the workload in a cycle model (run 032). The Posted
  header default of 24 is below what the measured credit loop asks for by the specification's own
  rule (32), but with 32 the writers fall behind and the figure drops to 881, so the default was kept
  (run 032). The bench's runs take 42 to 45 s against 40 s.
- Run 033 brought the latency run from 35 to 23 cycles: one-cell TLPs are granted and taken into
  their lists at one a cycle, and a first cell takes its route from the router register when none
  is queued. It adds about 17,800 cells to the top by a synthesis of the ingress engine alone, and the
  top's flat synthesis grew from 315,207 to 331,130 cells. Six
  cell slots in the partition instead of five would give 21 cycles (a private build), which waits
  for the next partition build.
- A read that started before a link restart held the drain of a down port until the link returned
  (run 034). The partition's packer now drops every unit after a data link reset until the link is
  up and the TLP it drops has ended, and the new `drain` run, which takes a port down at six points
  of a long read, passes with it and failed without it.
- The partner's new flow-control check found that a class could go nine flits in a row without an
  update, where the specification sends every class at least once in nine flits. The flit builder
  now sends a class that has been left out of eight flits in a row (run 035).
- Coverage, mutants and the gate-level runs wait for a passing bench, so RTL freeze is not declared.
  Scratch runs without `credits_full_rate` (run 035 and a repeat at `9240e2e`, not sign-off results)
  give for the top 98.4% of lines and 97.5% of branches and 27 of 30 mutants caught against 26,
  13 of 20 in control logic against 14, and for the partition 99.0% of lines, 98.9% of branches and
  25 of 30 and 13 of 20 mutants against 26 and 14 (at `9240e2e`). Their survivors are listed in
  run 035.
- The partition's `core_clk` takes 246.3 ps inside it against the plan's 120 ps share of the 600 ps
  limit (run 036). Run 037 found four cells behind every gate copy (root, branch and leaf buffers
  and the gate) and no tree setting that reaches 120 ps at SS, so the split of the 600 ps between
  top and partition must change. Its single root buffer (250.0 to 240.8 ps on the placement
  estimate) is in the flow for the next build.
- The PIPE receive registers land at -142 ps from the balanced arrival, 8 ps inside the 150 ps
  limit (run 036).
- The top cannot be routed on its floorplan (run 018, R2): up to 8,025 nets cross a cut through the
  SRAM row against 4,550 tracks. Splitting the shared buffer into a west and an east half (run 023,
  kept off the main line) brought the fullest cut to 159% only with placement regions, which did not
  legalise, and to 197% without them. The top therefore has no route, GDS, full sign-off run or flat
  timing on final netlists.
- The top is 331,130 cells at synthesis, five times its size bar. A
  hierarchical synthesis (run 030) puts 59% of them in the per-port blocks and 24% in the shared
  buffer with its pools and rotators. Its eleven proposals together would save about 95,000 cells
  (estimates, none built), so the size bar cannot be met without a change to what the specification
  asks of the top.
- Top timing at placement (run 016): -1,766 ps and -3,594 ns, with the loops single-cycle but
  missing by 359 ps (allocate) and 535 ps (credit). The top's clock tree estimate (run 014) gives
  849 to 862 ps from the pin to the partition pins against the plan's 450 ps.
- The top's written netlist names eight internal nets after the ports `scan_out[8]` to `scan_out[15]`,
  which shorts them in the Verilog; the scan shift script renames them, the flow does not yet.
- CI takes about 33 minutes against an aim of 20 (1,982 s on a fresh clone of `49b9ef4`, exit
  status 0), most of it the top's synthesis (about 23 minutes) and its early sign-off run.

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
| `make eco-port_partition` | timing ECO on the routed partition by threshold swaps, on parasitics extracted in a session of their own |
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
