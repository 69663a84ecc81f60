# Grasswren-SW

Grasswren-SW is the switching core of an eight-port PCIe 6.0 fan-out switch, built from
SystemVerilog to layout in the ASAP7 kit at a 1.0 GHz core clock. Eight identical hardened
port partitions (`port_partition`, one per x2 link, each running its link layer on its PHY's
PIPE clock with two replay SRAMs) line the south edge of the die. The top level (`grasswren`)
holds the shared buffer of 1,024 cells in 16 SRAMs, the buffer manager with 8 descriptor
SRAMs, 24 egress queues and the credit scheduler. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Port partition after placement, cells coloured by unit (run 006)](runs/pictures/port_partition_place_run6.png)

The port partition after placement in run 006: receive path up the west half, transmit path
around the two replay SRAMs in the east half, crossing FIFOs and core-side buffers along the north
edge.

## Targets and results

The design is not signed off. Testbench figures come from commit `c620ab9`, cell counts and
placement from run 006 and the synthesis of the same day; `runs/README.rst` has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, pclk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition placed at +28 ps setup, placement parasitics, ideal clocks | 006 |
| apb_clk | 100 MHz | not timed yet | |
| partition cells | about 27,000 (limit 54,000, size bar 81,000) | 55,477 with 131 clock gates | synthesis of `c620ab9` |
| top cells | about 20,000 (limit 40,000, size bar 60,000) | 296,141 with 1,234 clock gates | synthesis of `48428f4` |
| partition starting utilisation | 54% | 54.0% | 006 |
| outline | about 3:1 | partition 125 x 191 um; top not placed on this partition yet | 006 |
| link utilisation | at least 990 per mille | 625 (workload run) | bench at `c620ab9` |
| queue latency | at most 24 core cycles | 43 (latency run, flit ending 14 short reads) | bench at `c620ab9` |
| core_clk insertion and skew | 600 ps, 100 ps | no routed clock tree yet | |
| pclk insertion and skew | 350 ps, 80 ps | no routed clock tree yet | |
| hold buffers, SLVT share | under 8% / 10%, at most 35% | no clock tree yet; no SLVT cell is used | |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| routing layers | partition M6, top M7 | set in the flow, checked by the floorplan check | CI |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`, with the result of each finding's run); the Python reference model with
its known-answer vectors; the Murphi models of the replay protocol and the commit pipeline
(`make model`); the full RTL of both levels at full size with all 40 macros; the constraints of
both levels in the `func` and `shift` modes; the partition's flow through placement with clock
gates, scan swap and stitching, whose early sign-off passes; the floorplan and scan check, which
also runs on a copy with planted faults; the scan shift simulation of every partition chain and
the four-state reset check of the top (`make scan-shift-port_partition`, `make four-state`, each
with a target that shows it failing on a bad input).

Open, with their figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:
- Eight of the eleven testbench runs pass. The errors run fails on a switch fault (a CRC-bad flit
  followed by a flit with a corrected byte takes two Naks), and `credits_full_rate` and
  `egress_burst` miss 990 per mille (626 and 663 to 676). The workload's utilisation (625) and the
  latency (43 cycles against 24) miss their goals. Mutants and coverage wait for a passing bench.
- The commit model finds a stale next head in the egress engine's lookahead slot (`doc/models.rst`),
  so `make model` fails; the RTL still has that rule.
- Two corrected flits that put three fixes into one cell stop the simulation on an assertion in the
  ingress engine; no bench run covers that case yet.
- Clock gates inferred in synthesis brought the partition to 55,477 cells, 3% over its limit and
  under the size bar. The top, at 296,141, is five times its size bar; the breakdown in run 006
  shows that the plan's own structures (eight ingress engines, routers, read rotators and
  schedulers) cannot reach 60,000 without a change of architecture.
- The ingress FIFO depth is still 8; the workload at depths 6 and 12 (finding R4) has not been run.
- The clock trees, routing, GDS and the full sign-off run of either level are not done.
- CI takes about 30 minutes with three targets side by side (a fresh clone of `6834edd`),
  against an aim of 20; most of it is the top's synthesis (about 20 minutes).

The scan shift simulation of the placed, clock-gated partition at `c620ab9` passes both chains
(10,023 flops on pclk and 4,626 on core_clk, 20 minutes with the synthesis and placement).

## Building

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator,
Icarus, KLayout, and the sign-off command `signoff`, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: design files, reference model tests, the testbench at both levels through `signoff`, the partition through placement with the flow and floorplan checks, and the early sign-off of both levels |
| `make place` | synthesis (ORFS), floorplan, power grid, scan swap and stitch, placement of the partition |
| `make scan-shift-port_partition` | flushes every scan chain of the placed partition through its netlist in Icarus (about an hour) |
| `make four-state` | releases every reset at its minimum length in Icarus and checks that no control output is unknown |
| `make model` | the Murphi models of the replay protocol and the commit pipeline (outside CI) |

Every stage writes its database under `build/` and is redone only when the content of its
inputs changes. `design.json` and `designs/port_partition.json` are generated by
`scripts/design_json.py`.
