# Grasswren-SW

Grasswren-SW is the switching core of an eight-port PCIe 6.0 fan-out switch, built from
SystemVerilog to layout in the ASAP7 kit at a 1.0 GHz core clock. Eight identical hardened
port partitions (`port_partition`, one per x2 link, each running its link layer on its PHY's
PIPE clock with two replay SRAMs) line the south edge of the die. The top level (`grasswren`)
holds the shared buffer of 1,024 cells in 16 SRAMs, the buffer manager with 8 descriptor
SRAMs, 24 egress queues and the credit scheduler. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Port partition after routing, cells coloured by unit (run 046)](runs/pictures/port_partition_route_run46.png)

The routed port partition of run 046 (127 x 197 um): the receive path in the west half, the
transmit path and the two replay SRAMs in the east half, the crossing FIFOs and landing buffer
along the north edge; grey cells are hold buffers and fill. The top after placement is in
`runs/pictures/grasswren_place_run11.png`, and its congestion maps in
`runs/pictures/grasswren_congestion_run18.png` and `grasswren_congestion_run39b.png`.

## Targets and results

The design is not signed off. Testbench figures come from commit `205c673`. The partition's
figures come from run 046, its eighth full sign-off run: the partition built from synthesis to its
views from a checkout of `0e801d7`, whose partition inputs are those of `205c673`, and judged
at `d51d964`. The top's placement, clock tree and timing figures come from runs 041 and 044, on the
top's RTL before the mends of run 045; the top has not been placed again since, and three attempts at
its global route (runs 018, 023 and 039) overflow. `runs/README.rst` has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, pclk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition, extracted: setup +4.5 ps at SS, hold +7.1 ps at FF, every mode and corner met at sign-off; top placed: -1,586 ps | 046, 041 |
| apb_clk | 100 MHz | top placed, no miss in the apb_clk group | 011 |
| partition cells | about 27,000 (limit 54,000, size bar 81,000) | 58,631 at synthesis, 66,877 final | 046 |
| top cells | about 20,000 (limit 40,000, size bar 60,000) | 355,772 at synthesis (315,020 before the mends of run 045) | CI on a fresh clone of `3bc74cc`, 045 |
| partition utilisation | 54% to start | 54% placed, 59.9% final | 046 |
| outline | about 3:1 | top 1,096 x 362 um (3.0:1), partition 127 x 197 um | 016, 046 |
| link utilisation | at least 990 per mille | 797 (workload run); 937 in `credits_full_rate` | bench at `205c673` |
| queue latency | at most 24 core cycles | 22 (latency run: 14 short reads in one flit to one queue, and two to each of seven ports) | bench at `205c673` |
| core_clk insertion and skew | 600 ps, 100 ps | partition: 237.8 ps inside against its 120 ps share, skew 48.0 ps; top tree on placement estimates: 342 ps to the partition pins, 590.6 ps to the latest register or macro pin, skew 121.5 ps at SS and 90.6 ps at FF | 046, 044 |
| pclk insertion and skew | 350 ps, 80 ps | 295.7 ps, skew 53.1 ps at SS (57.6 ps at FF) | 046 |
| clock offsets | within 150 ps of balanced arrival | replay SRAMs -43, PIPE transmit -58, PIPE receive -125 ps at SS (`doc/clock_offsets.rst`) | 046 |
| hold buffers, SLVT share | under 8% / 10%, at most 35% | partition 6.12% of cell area, no SLVT cell | 046 |
| static IR drop | 1.0% partition, 2.0% top | partition not measured on run 046, since the `workload` run that gives the activity fails its stream check on the final netlist; 0.72% (VSS) and 0.74% (VDD) on run 043's layout | 046 |
| routing layers | partition M6, top M7 | partition routed on M2 to M6, routing, DRC and LVS clean at sign-off with no routing ECO; top has no route (957,330 overflow at its first pass on a taller band, 2.4 million on the plan's) | 046, 039, 018 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`); the Python reference model with its known-answer vectors; the Murphi
models of the replay protocol and the commit pipeline (`make model`); the full RTL of both levels at
full size with all 40 macros; the constraints of both levels in the `func` and `shift` modes; the
floorplan and scan check, which also runs on a copy with planted faults; the four-state reset check
of the top (`make four-state`); the crossing FIFO depth, kept at 8 (run 009); the queue latency
bound, 22 cycles against 24 for every TLP of a flit whatever mix of queues it goes to (run 045).
The port partition goes to GDS with its views (`make views-port_partition`, each corner's Liberty
written in a session of its own). Its eighth full sign-off run (run 046) ends SIGNOFF OPEN with 21 checks passed (lock, size, structure, placement, grid, design,
crossings, equivalence, macros, parasitics, electrical, corners, slack, LVS, routing, DRC,
exceptions, clocks, constrained, SDC and the comparison of the netlist with the RTL), setup and hold
met in every mode and corner. Bench, coverage, mutants and the gate-level runs stay open on the
transmit stream's falls and `credits_full_rate`, and power and IR drop are not measured, because
their activity comes from the `workload` run, which fails its stream check on the final netlist. So
the partition is not signed off. Its figures
are in `runs/signoff.csv`. Both of its scan chains pass the scan shift on run 046's placement (10,080 and 5,737 flops). The partition's clock and cell measurements
(`make measure-port_partition`) pass on run 046 except the `core_clk` share below, and failed with
their own verdicts on a faulty copy of run 043's layout. The partition's own bench (`make bench-partition`, in CI) checks the
done pulses at a port reset, the FC limits across a `pclk` reset and old limits from a restarting
partner.

Open, with their figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:
- `pipe_tx_valid` still falls inside TLPs in two bench runs (`workload` 3 times, `reset_all`
  twice; 68 times in `workload` before run 045), and with the partition's netlists in `workload`
  from every start and in `ordering`, `routing` and `reset_each` from some starts (run 046). The partition starts a TLP only with the rest of it,
  or two units after its header, in its egress FIFO, and the top reads a TLP's later cells ahead of
  other reads and writes and looks up their byte fixes ahead, but it cannot guarantee the pace while
  more than four ports read cells of one quad, and a late descriptor can also leave a gap (Pace
  inside a TLP in the specification).
- `credits_full_rate` carries 937 per mille against 990 with 64-byte writes (904 before run 045),
  and the workload gives 797. Four attempts have missed that bar (runs 017, 020, 026 and 032): the
  lanes alone carry 888 per mille at full load when no port waits for credits (R26). 36-byte writes
  from one source to one destination carry 548 to 630 per mille over clock phases and seeds against
  the credit limit's 610; the bench's run reads 611 to 620 at its seed.
- Coverage, mutants and the gate-level runs wait for a passing bench, so RTL freeze is not declared.
  The bench's runs take 66 s against 40 s.
- A byte fix held for a cell that was open when the partner restarted its link is applied to the
  first cell of the next TLP (run 045). The top gets no sign of the restart in order with the cells,
  so the mend needs a change at the partition's boundary, which run 046's layout does not have.
- The mend of the partition's handshake resets (fault found against What each reset does) has no
  test that was seen to fail before it: the reset during an FC crossing never left a link without
  limits on the old RTL, at 100 and at 1,000 resets.
- At seeds 2, 13 and 18 one stuck-bit case of the `errors` run takes 8 Naks for one bad flit against
  the check's 6 (the sign-off seed passes); the extra rejections come from the partition's receive
  path and are not traced.
- The partition's `core_clk` takes 237.8 ps inside it against the plan's 120 ps share of the 600 ps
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
- The top is 355,772 cells at synthesis, six times its size bar; run 045's per-queue lists added
  about 13,200 flops to the queue control. Run 030 puts 59% of the top in the per-port blocks, so the
  size bar cannot be met without a change to what the specification asks of the top.
- Top timing at placement (run 041, RTL before run 045): -1,586 ps at SS; the allocate and credit
  loops stay single-cycle and miss by 417 ps and 487 ps. After the tree of run 044, setup reads
  -2,230 ps before repair, with the enable and `scan_mode` nets of 3,428 gate copies unbuffered.
- The top's written netlist names eight internal nets after the ports `scan_out[8]` to `scan_out[15]`;
  the scan shift script renames them, the flow does not yet.
- CI takes 33 to 41 minutes against an aim of 20 (1,960 s on a fresh clone of `1077231` and 2,434 s at `3bc74cc`, exit status 0), most of it the top's synthesis and its
  early sign-off run.

## Building

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator,
Icarus, KLayout, and the sign-off command `signoff`, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: design files, reference model tests, the testbench at both levels through `signoff`, the partition's own bench, the partition through placement with the flow and floorplan checks, and the early sign-off of both levels |
| `make bench-partition` | the partition alone with the bench's link partner and a model of the top side: resets against the FC crossing and the egress done pulses |
| `make place` | synthesis (ORFS), floorplan, power grid, scan swap and stitch, placement of the partition |
| `make place-grasswren` | the routed partition's views, then floorplan, grid, scan swap, stitching, scan enable trees and placement of the top |
| `make route-port_partition`, `final-port_partition`, `views-port_partition` | clock trees, global and detailed route, ECO stages, fill, GDS, netlist and SPEF, then the LEF and a Liberty per corner of the partition |
| `make cts-grasswren`, `groute-grasswren`, `picture-congestion-grasswren` | the top's clock trees and global route; the route stops where the nets across the SRAM row exceed its tracks and leaves the congestion map and the unrepaired database |
| `make eco-route-port_partition` | routing ECO on the routed partition: the nets named in `flow/scripts/eco_settings_port_partition.tcl` routed again around the supply shapes they touched (none for run 046; run 043's list is kept in `flow/eco_run043/` and runs at `045bf2d`) |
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
