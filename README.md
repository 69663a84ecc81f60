# Grasswren-SW

Grasswren-SW is the switching core of an eight-port PCIe 6.0 fan-out switch, built from
SystemVerilog to layout in the ASAP7 kit at a 1.0 GHz core clock. Eight identical hardened
port partitions (`port_partition`, one per x2 link, each running its link layer on its PHY's
PIPE clock with two replay SRAMs) line the south edge of the die. The top level (`grasswren`)
holds the shared buffer of 1,024 cells in 16 SRAMs, the buffer manager with 8 descriptor
SRAMs, 24 egress queues and the credit scheduler. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Port partition after routing, cells coloured by unit (run 019)](runs/pictures/port_partition_route_run19.png)

The routed port partition of run 019 (127 x 196 um): the receive path in the west half, the
transmit path and the two replay SRAMs in the east half, the crossing FIFOs and landing buffer along
the north edge; grey cells are hold buffers and fill. The top after placement is in
`runs/pictures/grasswren_place_run11.png`, and its congestion map in
`runs/pictures/grasswren_congestion_run18.png`.

## Targets and results

The design is not signed off. Testbench figures come from commit `ea33c6c`, which merges the
arbitration change of run 017 and the top timing changes of run 016. The partition's figures come
from run 019, its second full sign-off run, on the partition RTL of `3d8677b` (unchanged since) and
the flow of `a2edf87`. The top was placed in run 016 and its clock tree tried in run 014 on the
placement of run 011; its global route (run 018) shows that the floorplan cannot carry its nets.
`runs/README.rst` has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, pclk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition, extracted: setup +3.4 ps, hold -3.3 ps at SS on one scan input (+1.1 ps at FF); top placed: -1,766 ps | 019, 016 |
| apb_clk | 100 MHz | top placed, no miss in the apb_clk group | 011 |
| partition cells | about 27,000 (limit 54,000, size bar 81,000) | 57,846 at synthesis, 62,151 final | 019 |
| top cells | about 20,000 (limit 40,000, size bar 60,000) | 315,207 | 016 |
| partition utilisation | 54% to start | 54% placed, 57.6% final | 019 |
| outline | about 3:1 | top 1,096 x 362 um (3.0:1), partition 127 x 196 um | 016, 019 |
| link utilisation | at least 990 per mille | 789 (workload run) | bench at `ea33c6c` |
| queue latency | at most 24 core cycles | 42 (latency run, flit ending 14 short reads) | bench at `ea33c6c` |
| core_clk insertion and skew | 600 ps, 100 ps | partition: 258 ps inside against its 120 ps share, skew 62 ps; top tree estimate: 1,055 to 1,068 ps to the partitions' registers, skew 306 ps | 019, 014 |
| pclk insertion and skew | 350 ps, 80 ps | 306.8 ps, skew 74.7 ps at SS (66.3 ps at FF) | 019 |
| clock offsets | within 150 ps of balanced arrival | replay SRAMs -37, PIPE transmit -53, PIPE receive -140 ps at SS (`doc/clock_offsets.rst`) | 019 |
| hold buffers, SLVT share | under 8% / 10%, at most 35% | partition 4.16% of cell area, no SLVT cell | 019 |
| static IR drop | 1.0% partition, 2.0% top | partition VSS 0.92%, VDD 0.79% | 019 |
| routing layers | partition M6, top M7 | partition routed on M2 to M6 without router markers; top has no route (2.4 million overflow) | 019, 018 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`); the Python reference model with its known-answer vectors; the Murphi
models of the replay protocol and the commit pipeline, both passing (`make model`); the full RTL of
both levels at full size with all 40 macros; the constraints of both levels in the `func` and `shift`
modes; the floorplan and scan check, which also runs on a copy with planted faults; the four-state
reset check of the top (`make four-state`, passing at `ea33c6c`); the crossing FIFO depth, kept at
8 (run 009). The port partition goes to GDS with its views (`make final-port_partition`,
`views-port_partition`), and its second full sign-off run (run 019) passes lock, design, size,
structure, placement, grid, macros, equivalence, LVS, DRC, routing, electrical, parasitics, corners,
power, IR drop, constrained, sdc and exceptions, with setup met in every mode and corner, `pclk`
skew within 80 ps and the partition's row in `runs/signoff.csv`. The scan shift of every chain of
the top (20 chains through both placed netlists, `make scan-shift-grasswren`) and the flat timing
script (`make flat-timing`) exist, each with a target that shows it failing on a bad input.

Open, with their figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:
- Ten of the eleven testbench runs pass. `credits_full_rate` carries 892 per mille against 990
  with 64-byte writes: at 92% lane load readers lose about two tries in five and writers one in
  five, and more credits do not help (run 017). The workload gives 789 per mille and the latency
  run 42 cycles against 24 (R12). Run 017 passed `egress_burst` by giving a reader the one lane
  that ends with its stream, which cost the workload 37 per mille. The lane arbiter needs a better
  policy for all three figures. Coverage, mutants and gate-level simulation wait for a passing
  bench, so RTL freeze is not declared. The bench's runs take 42 to 51 s together against 40 s.
- The partition's run 019 also fails on: hold -3.3 ps at SS on `scan_in[1]` in both modes, which
  needs a delay cell and a routed ECO; clock-pin slew at TT of 117.6 ps against 60 ps on 2,685
  registers behind clock-gate copies that have no tree below them (run 015 had the same fault,
  which its record missed); `core_clk` insertion of 258 ps inside the partition against the plan's
  120 ps share; the register comparison against the RTL (11,533 registers, cause not found, while
  the final netlist equals the synthesised one); gate-level runs, whose top assertions fire from
  random starts before the reset copies act. The held-reset crossing's entry was corrected after the
  run, and a recheck passes crossings, so every failing check of the partition is on the pending
  list. The clock measurement on its faulty copy crashed in run 015 instead
  of failing on the planted fault, and was not run again.
- The top cannot be routed on its floorplan (run 018, R2): the placed top has 7,742 nets across
  the centre line against the 2,240 the plan counted, up to 176% of the horizontal tracks at a cut
  through the SRAM row, so no global route without overflow exists. The band above the partitions
  must grow by about 100 um or half of those nets must go. The top therefore has no route, GDS or
  full sign-off run, and no flat timing on final netlists, and it is still built on the placed
  partition's abstract rather than the routed views.
- The top is 315,207 cells, five times its size bar; the plan's own structures cannot reach 60,000
  without a change of architecture. The partition is 7% over its planned 54,000 cells (inside the
  size bar).
- Top timing at placement (run 016): -1,766 ps and -3,594 ns. The counter events and the ingress
  descriptor reads now come from registers, but the splice decision moved the worst path into the
  queue control (the descriptor store's backlog flag into all eight egress ports). The write request
  through the lane arbiter (-1,515 ps) and the write path (R20) remain, and a setup repair at
  placement did not converge in 45 minutes. The loops are still single-cycle and miss by 359 ps
  (allocate) and 535 ps (credit).
- The top's clock tree (run 014, on run 011's placement): 849 to 862 ps from the pin to the
  partition pins against the plan's 450 ps, partly because the die is 1,096 um wide against the
  plan's 912 um.
- The receive unit store has 24 entries and admits a flit unit by unit, while the specification
  (Unit store) has 32 entries and a whole-flit decision at the first beat (run 010).
- The commit model's lookahead counterexample has no bench test (`doc/models.rst`).
- The top's written netlist names eight internal nets after the ports `scan_out[8]` to `scan_out[15]`,
  which shorts them in the Verilog; the scan shift script renames them, the flow does not yet.
- CI takes 31 to 33 minutes against an aim of 20 (1,875 s on a fresh clone of `02e2d10`), most of it the top's synthesis.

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
