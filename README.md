# Grasswren-SW

Grasswren-SW is the switching core of an eight-port PCIe 6.0 fan-out switch, built from
SystemVerilog to layout in the ASAP7 kit at a 1.0 GHz core clock. Eight identical hardened
port partitions (`port_partition`, one per x2 link, each running its link layer on its PHY's
PIPE clock with two replay SRAMs) line the south edge of the die. The top level (`grasswren`)
holds the shared buffer of 1,024 cells in 16 SRAMs, the buffer manager with 8 descriptor
SRAMs, 24 egress queues and the credit scheduler. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Port partition after routing, cells coloured by unit (run 047)](runs/pictures/port_partition_route_run47.png)

The routed port partition of run 047 (128 x 198 um): the receive path in the west half, the
transmit path and the two replay SRAMs in the east half, the crossing FIFOs and landing buffer
along the north edge; grey cells are hold buffers and fill. The top after placement is in
`runs/pictures/grasswren_place_run11.png`, and its congestion maps in
`runs/pictures/grasswren_congestion_run18.png` and `grasswren_congestion_run39b.png`.

## Targets and results

The design is not signed off. Testbench figures come from commit `e6613ff`. The partition's
figures come from run 047, its ninth full sign-off run: the partition built from synthesis to its
views from a checkout of `0a66c0a`, with the ECO settings of `6dbaeb5`, and judged at `e6613ff`,
whose partition inputs are the same. The top's placement figures come from run 048 (RTL of
`ce0d96f`, on run 047's partition views) and its clock tree figures from run 044; three attempts at
its global route (runs 018, 023 and 039) overflow. `runs/README.rst` has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, pclk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition, extracted: setup +10.5 ps at SS, hold +5.2 ps at FF, every mode and corner met at sign-off; top placed: -2,914 ps | 047, 048 |
| apb_clk | 100 MHz | top placed, no miss in the apb_clk group | 011 |
| partition cells | about 27,000 (limit 54,000, size bar 81,000) | 59,989 at synthesis, 55,098 logic cells final (67,814 placed with taps and hold buffers) | 047 |
| top cells | about 20,000 (limit 40,000, size bar 60,000) | 355,974 at synthesis (315,020 before the mends of run 045) | 048 |
| partition utilisation | 54% to start | 54% placed, 59.7% final | 047 |
| outline | about 3:1 | top 1,096 x 362 um (3.0:1), partition 128 x 198 um | 016, 047 |
| link utilisation | at least 990 per mille | 802 (workload run); 927 in `credits_full_rate` | bench at `e6613ff` |
| queue latency | at most 24 core cycles | 22 (latency run: 14 short reads in one flit to one queue, and two to each of seven ports) | bench at `e6613ff` |
| core_clk insertion and skew | 600 ps, 100 ps | partition: 233.4 ps inside against its 120 ps share, skew 44.2 ps; top tree on placement estimates: 342 ps to the partition pins, 590.6 ps to the latest register or macro pin, skew 121.5 ps at SS and 90.6 ps at FF | 047, 044 |
| pclk insertion and skew | 350 ps, 80 ps | 317.1 ps, skew 74.6 ps at SS (66.5 ps at FF) | 047 |
| clock offsets | within 150 ps of balanced arrival | replay SRAMs -85, PIPE transmit -49, PIPE receive -135 ps at SS (`doc/clock_offsets.rst`) | 047 |
| hold buffers, SLVT share | under 8% / 10%, at most 35% | partition 5.90% of cell area, no SLVT cell | 047 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.91% (VDD) and 0.89% (VSS), 42.8 mW with the workload's activity; top not measured | 047 |
| routing layers | partition M6, top M7 | partition routed on M2 to M6, routing, DRC and LVS clean at sign-off with no routing ECO; top has no route (957,330 overflow at its first pass on a taller band, 2.4 million on the plan's) | 047, 039, 018 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`); the Python reference model with its known-answer vectors; the Murphi
models of the replay protocol and the commit pipeline (`make model`); the full RTL of both levels at
full size with all 40 macros; the constraints of both levels in the `func` and `shift` modes; the
floorplan and scan check, which also runs on a copy with planted faults; the four-state reset check
of the top (`make four-state`); the crossing FIFO depth, kept at 8 (run 009); the queue latency
bound, 22 cycles against 24 for every TLP of a flit whatever mix of queues it goes to (run 045).
The port partition goes to GDS with its views (`make views-port_partition`, each corner's Liberty
written in a session of its own). Its ninth full sign-off run (run 047) passes every check of the
layout, the netlist and the constraints (lock, size, structure, placement, grid, design, crossings,
equivalence, macros, parasitics, electrical, corners, slack, LVS, routing, DRC, exceptions, clocks,
constrained, SDC and the comparison of the netlist with the RTL), with setup and hold met in every
mode and corner, and every gate-level run but `credits_full_rate`, power (42.8 mW) and IR drop
(0.91%) now pass too: SIGNOFF OPEN with 23 checks passed. It stays open on that one run,
`credits_full_rate`, on the RTL and both netlists, and so on coverage and mutants, which need every
run to pass; the partition is not signed off. Its figures are in `runs/signoff.csv`. Both of its scan
chains pass the scan shift on run 047's placement (10,204 and 5,737 flops). The
partition's clock and cell measurements (`make measure-port_partition`) pass on run 047 except the
`core_clk` share below, and fail with their own verdicts on a faulty copy of the layout. The
partition's own bench (`make bench-partition`, in CI) checks the done pulses at a port reset, the FC
limits and the old link's status across `pclk` resets of 4 and 16 ns, the transmit stream when
the top is as late as the interface allows, and the first flit after a reset when `pipe_tx_ready`
stalls its first beats. Every run of the top-level bench but
`credits_full_rate` passes, also at bench seeds 2 to 5, and
`make bench-egress-pace` measures how late the top is on `egr_*`.

Open, with their figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:
- The partition starts a TLP on its link only when the rest of it, or the four units after its
  header, are in hand in its egress FIFO and landing buffer, and the read engines fetch a TLP's later
  cells past the descriptor store's control writes and ahead of a lookahead read that waits.
  `pipe_tx_valid` no longer falls inside a TLP in any run of the bench on the RTL, at seeds 1 to 5
  (run 047's netlists still have the gate on the FIFO alone). The top keeps no bound on its pace,
  though: the egress pace monitor reads it up to 9 slots late in `workload` against the interface's
  3, and up to 12 in random traffic, so the stream rests on the link's own slack. While more than
  four ports read cells of one quad, a reader can fall further behind than its units in hand cover,
  and the link then pauses inside a TLP (Pace inside a TLP in the specification).
- `credits_full_rate` carries 927 per mille against 990 with 64-byte writes (937 before the start
  gate, which starts a TLP of up to five units only when whole; 904 before run 045), and the workload
  gives 802. Four attempts have missed that bar (runs 017, 020, 026 and 032): the lanes alone carry
  888 per mille at full load when no port waits for credits (R26). 36-byte writes from one source to
  one destination carry 622 to 684 per mille over the alignments of the partner's flits with the
  Posted default of 28 headers, which covers the loop of 93 to 104 cycles (Header credits and the
  credit loop in the specification), at a cost of 10 per mille to the 64-byte writes of
  `credits_full_rate` (920).
- Coverage and mutants need every bench run to pass, so they wait for `credits_full_rate`, and RTL
  freeze is not declared. The bench's runs take 67 s against 40 s.
- The partition holds the late verdicts of two corrected flits; a third corrected flit that ends
  while both wait is Naked although the unit store has room (Checkpoint and rewind in the
  specification). It needs a verdict held in the store for more than 32 cycles, and no bench run
  reaches it.
- The test for the partition's handshake resets fails on the RTL before that mend through the
  status crossing (16 ns resets, 27 of 200 cases); the loss of FC limits reported against it was
  never reproduced, at 9,000 resets.
- Hold at FF is +5.2 ps in the partition, under the 4 to 6 ps by which flat timing of a top has read
  a block's hold worse than the block alone.
- The partition's `core_clk` takes 233.4 ps inside it against the plan's 120 ps share of the 600 ps
  limit. Run 037 found four cells behind every gate copy and no tree setting that reaches 120 ps.
  The top's tree of run 044 brings the clock to the partition pins in 342 ps at SS on the placement
  estimate, so the latest pin of either level comes at about 590 ps, within 600 ps, but its skew of
  121.5 ps at SS misses 100 ps, the estimate holds only if the router keeps the trunk's wide rule,
  and four clock-gate copies are left with an open clock pin. The plan's split (450 ps and 120 ps)
  is not yet rewritten.
- The top cannot be routed. On the plan's floorplan up to 8,025 nets cross a cut through the SRAM
  row against 4,550 tracks (run 018, R2); splitting the shared buffer did not change that (run 023);
  a taller band (run 039) brought every cut within its tracks and the first-pass overflow from 2.4
  million to 957,330, local to the SRAM row and the band above it. These are three attempts, so the
  top has no route, GDS, full sign-off run or flat timing on final netlists.
- The top is 355,974 cells at synthesis, six times its size bar; run 045's per-queue lists added
  about 13,200 flops to the queue control. Run 030 puts 59% of the top in the per-port blocks, so the
  size bar cannot be met without a change to what the specification asks of the top.
- Top timing at placement (run 048, RTL after the mends): -2,914 ps at SS, against -1,586 ps in run
  041 before them. The worst path is new: the commit tag of one port's per-queue lists, which now
  reaches every egress port's splice, crosses the die through 37 repeaters into the control block's
  credit copies. The allocate and credit loops stay single-cycle and miss by 437 ps and 541 ps. Each
  `pipeN_tx_ready` misses by 52.7 ps against the partition's view with ideal clocks at the top,
  where the partition alone meets the same budget. After the tree of run 044, setup read -2,230 ps
  before repair, with the enable and `scan_mode` nets of 3,428 gate copies unbuffered.
- The top's written netlist names eight internal nets after the ports `scan_out[8]` to `scan_out[15]`;
  the scan shift script renames them, the flow does not yet.
- CI takes 33 to 41 minutes against an aim of 20 (2,253 s on a fresh clone of `e6613ff`, exit status
  0), most of it the top's synthesis (21 minutes) and its early sign-off run.

## Building

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator,
Icarus, KLayout, and the sign-off command `signoff`, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: design files, reference model tests, the testbench at both levels through `signoff`, the partition's own bench, the partition through placement with the flow and floorplan checks, and the early sign-off of both levels |
| `make bench-partition` | the partition alone with the bench's link partner and a model of the top side: resets against the FC and status crossings, the egress done pulses, the transmit stream at the interface's pace bound, and `pipe_tx_ready` stalls at the first flit after a reset |
| `make bench-egress-pace` | every run of the top-level bench with a monitor of how late the top sends each TLP's units into the partitions (outside sign-off and CI) |
| `make place` | synthesis (ORFS), floorplan, power grid, scan swap and stitch, placement of the partition |
| `make place-grasswren` | the routed partition's views, then floorplan, grid, scan swap, stitching, scan enable trees and placement of the top |
| `make route-port_partition`, `final-port_partition`, `views-port_partition` | clock trees, global and detailed route, ECO stages, fill, GDS, netlist and SPEF, then the LEF and a Liberty per corner of the partition |
| `make cts-grasswren`, `groute-grasswren`, `picture-congestion-grasswren` | the top's clock trees and global route; the route stops where the nets across the SRAM row exceed its tracks and leaves the congestion map and the unrepaired database |
| `make eco-route-port_partition` | routing ECO on the routed partition: the nets named in `flow/scripts/eco_settings_port_partition.tcl` routed again around the supply shapes they touched (none for runs 046 and 047; run 043's list is kept in `flow/eco_run043/` and runs at `045bf2d`) |
| `make eco-port_partition` | timing ECO after it: the named clock buffers to RVT (the receive branch's offset buffers, and for run 047 one leaf), then threshold swaps on setup and hold misses, on parasitics extracted in a session of their own |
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
