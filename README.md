# Grasswren-SW

Grasswren-SW is the switching core of an eight-port PCIe 6.0 fan-out switch, built from
SystemVerilog to layout in the ASAP7 kit at a 1.0 GHz core clock. Eight identical hardened
port partitions (`port_partition`, one per x2 link, each running its link layer on its PHY's
PIPE clock with two replay SRAMs) line the south edge of the die. The top level (`grasswren`)
holds the shared buffer of 1,024 cells in 16 SRAMs, the buffer manager with 8 descriptor
SRAMs, 24 egress queues and the credit scheduler. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Port partition after routing, cells coloured by unit (run 031)](runs/pictures/port_partition_route_run31.png)

The routed port partition of run 031 (127 x 197 um): the receive path in the west half, the
transmit path and the two replay SRAMs in the east half, the crossing FIFOs and landing buffer along
the north edge; grey cells are hold buffers and fill. The top after placement is in
`runs/pictures/grasswren_place_run11.png`, and its congestion map in
`runs/pictures/grasswren_congestion_run18.png`.

## Targets and results

The design is not signed off. Testbench figures come from commit `8586962`, which holds the
read engine fix of run 027, the testbench of run 028 and the latency changes of run 029. The
partition's figures come from run 031, its fourth full sign-off run, on the partition RTL of
`3d8677b` and the flow of `82e6f26`, judged from a checkout of `c0fdd63`. The partition RTL on
the main line has changed since (run 029), so its layout must be rebuilt from synthesis. The top was placed in run 016 and its clock tree
tried in run 014 on the placement of run 011; its global route (run 018) shows that the floorplan
cannot carry its nets, and the split of the shared buffer into halves (run 023) did not change that.
`runs/README.rst` has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, pclk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition, extracted: setup +8.9 ps, hold +6.5 ps at FF and +18.9 ps at SS, every mode and corner met at sign-off; top placed: -1,766 ps | 031, 016 |
| apb_clk | 100 MHz | top placed, no miss in the apb_clk group | 011 |
| partition cells | about 27,000 (limit 54,000, size bar 81,000) | 58,385 at synthesis, 66,132 final | 031 |
| top cells | about 20,000 (limit 40,000, size bar 60,000) | 315,207 | 016 |
| partition utilisation | 54% to start | 54% placed, 59.8% final | 031 |
| outline | about 3:1 | top 1,096 x 362 um (3.0:1), partition 127 x 197 um | 016, 031 |
| link utilisation | at least 990 per mille | 778 (workload run); 909 in `credits_full_rate` | bench at `8586962` |
| queue latency | at most 24 core cycles | 35 (latency run, flit ending 14 short reads) | bench at `8586962` |
| core_clk insertion and skew | 600 ps, 100 ps | partition: 243.2 ps inside against its 120 ps share, skew 50.0 ps; top tree estimate: 1,055 to 1,068 ps to the partitions' registers, skew 306 ps | 031, 014 |
| pclk insertion and skew | 350 ps, 80 ps | 297.3 ps, skew 57.1 ps at SS (55.7 ps at FF) | 031 |
| clock offsets | within 150 ps of balanced arrival | replay SRAMs -85, PIPE transmit -45, PIPE receive -138 ps at SS (`doc/clock_offsets.rst`) | 031 |
| hold buffers, SLVT share | under 8% / 10%, at most 35% | partition 5.98% of cell area, no SLVT cell | 031 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.78% | 031 |
| routing layers | partition M6, top M7 | partition routed on M2 to M6 without router markers; top has no route (2.4 million overflow) | 031, 018 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`); the Python reference model with its known-answer vectors; the Murphi
models of the replay protocol and the commit pipeline, both passing (`make model`); the full RTL of
both levels at full size with all 40 macros; the constraints of both levels in the `func` and `shift`
modes; the floorplan and scan check, which also runs on a copy with planted faults; the four-state
reset check of the top (`make four-state`, passing at `dc2f660`); the crossing FIFO depth, kept at
8 (run 009). The port partition goes to GDS with its views (`make final-port_partition`,
`views-port_partition`, each corner's Liberty written in a session of its own), and the top's
floorplan and later stages now read those routed views. Its fourth full sign-off run (run 031)
passes lock, design, size, structure, placement, grid, macros, equivalence, the comparison of the
netlist with the RTL (every register paired since synthesis keeps the RTL's registers, run 022),
crossings, LVS, DRC, routing, electrical, parasitics, corners, power, IR drop, slack, constrained,
sdc and exceptions, with setup and hold met in every mode and corner, and its row is in
`runs/signoff.csv`. Its clocks check failed only on two pending rows for the clock-pin slew,
which now passes (51.7 ps at TT against 60 ps), since removed; its pclk skew from the scheduled
arrivals is 57.1 ps against 80 ps. What stays open there rests on the testbench: bench, coverage,
mutants and the gate-level runs, where `credits_full_rate` alone fails. Both of its scan chains
pass the scan shift. The partition's clock and cell measurements (`make measure-port_partition`)
fail with their own verdicts on a faulty copy since run 024, where the clock measurement had
crashed before. The scan shift of every chain of the top
(`make scan-shift-grasswren`) and the flat timing script (`make flat-timing`) exist, each with a
target that shows it failing on a bad input.

Open, with their figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:
- Ten of the eleven testbench runs pass at `8586962`. `credits_full_rate` carries 909 per mille
  against 990 with 64-byte writes, the workload gives 778 per mille and the latency run 35 cycles
  against 24 (R12). The lane arbitration study of run 026 found that the lanes alone carry 888 per
  mille at full load even when no port waits for credits (R26, serious): readers lose about 10% of
  their slots to other readers of their quad. A second reader a quad lifted the lowest port to 930,
  but every form of it deepened the read booking loop, which is single-cycle and already deeper
  than the allocate loop (R27, serious), so none was kept. The lane booking of run 020 was
  reverted earlier for R21 and R22. The bench's runs take 42 s against 40 s on a loaded machine
  (about 39 s alone).
- Run 029 cut the latency from 42 to 35 cycles with five announced cells in the partition and an
  earlier handover and splice at the top, and lowered the workload figure from 789 to 778, which
  was not looked into. Its record names the two steps that still hold the latency above 24: lane
  grants and the in-order stage, each taking a one-cell TLP only every two cycles. The partition
  change is not yet in a physical build (run 031 used the partition RTL of `3d8677b`).
- The drain check of run 028 failed in `routing` without run 029's changes: while port 3 was down,
  every source stayed short of credits, because a TLP whose read started before the link fell is
  read to its end and waits for landing places that the partition does not free while its link is
  down. With run 029 the run passes from seed 1, but that cause was not changed, so it can return
  with other timing.
- Coverage, mutants and the gate-level runs wait for a passing bench, so RTL freeze is not declared.
  A scratch run of both checks without the three failing runs (run 028, not a sign-off result)
  gave 96.8% of lines, 94.9% of branches, and 21 of 30 and 13 of 20 mutants caught against 26 and
  14; its survivors are listed in that record.
- R23 (serious), a read request pending when a port went down and still taken, was fixed in run
  027: the request is hidden in port reset and reads granted before it are read and freed without
  going out. The `reset_each` check of run 028 failed in two of its four rounds before the fix and
  passes after it.
- The partition's `core_clk` takes 243.2 ps inside it against the plan's 120 ps share of the 600 ps
  limit (run 031), and its layout holds the partition RTL of `3d8677b`, not the main line's.
- The top cannot be routed on its floorplan (run 018, R2): up to 8,025 nets cross a cut through the
  SRAM row against 4,550 tracks. Splitting the shared buffer into a west and an east half (run 023,
  kept off the main line) brought the fullest cut to 159% only with placement regions, which did not
  legalise, and to 197% without them. The top therefore has no route, GDS, full sign-off run or flat
  timing on final netlists.
- The top is 315,207 cells, five times its size bar. A hierarchical synthesis (run 030) puts 59% of
  them in the per-port blocks (ingress engines and routers, receive credits, read engines and
  schedulers) and 24% in the shared buffer with its pools and rotators. Its eleven proposals
  together would save about 95,000 cells (estimates, none built) and leave the top near 224,000,
  so the size bar cannot be met without a change to what the specification asks of the top. The
  partition's 58,385 cells at synthesis are inside its size bar but 8% over the planned 54,000.
- Top timing at placement (run 016): -1,766 ps and -3,594 ns, with the loops single-cycle but
  missing by 359 ps (allocate) and 535 ps (credit). The top's clock tree estimate (run 014) gives
  849 to 862 ps from the pin to the partition pins against the plan's 450 ps.
- The receive unit store has 24 entries and admits a flit unit by unit, while the specification
  (Unit store) has 32 entries and a whole-flit decision at the first beat (run 010).
- The top's written netlist names eight internal nets after the ports `scan_out[8]` to `scan_out[15]`,
  which shorts them in the Verilog; the scan shift script renames them, the flow does not yet.
- CI takes about 31 minutes against an aim of 20 (1,885 s on a fresh clone of `27140ab`, with other
  runs on the machine), most of it the top's synthesis (about 21 minutes) and its early sign-off run.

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
