# Grasswren-SW

Grasswren-SW is the switching core of an eight-port PCIe 6.0 fan-out switch, built from
SystemVerilog to layout in the ASAP7 kit at a 1.0 GHz core clock. Eight identical hardened
port partitions (`port_partition`, one per x2 link, each running its link layer on its PHY's
PIPE clock with two replay SRAMs) line the south edge of the die. The top level (`grasswren`)
holds the shared buffer of 1,024 cells in 16 SRAMs, the buffer manager with 8 descriptor
SRAMs, 24 egress queues and the credit scheduler. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Port partition after routing, cells coloured by unit (run 024)](runs/pictures/port_partition_route_run24.png)

The routed port partition of run 024 (127 x 196 um): the receive path in the west half, the
transmit path and the two replay SRAMs in the east half, the crossing FIFOs and landing buffer along
the north edge; grey cells are hold buffers and fill. The top after placement is in
`runs/pictures/grasswren_place_run11.png`, and its congestion map in
`runs/pictures/grasswren_congestion_run18.png`.

## Targets and results

The design is not signed off. Testbench figures come from commit `COMMIT_BENCH`, which holds the lane
booking of run 020 and the router fix of run 025. The partition's figures come from run 024, its
third full sign-off run, on the partition RTL of `3d8677b` (unchanged since run 019) and the flow of
`a5a3909`, judged with the top RTL of `f719ec9`. The top was placed in run 016 and its clock tree
tried in run 014 on the placement of run 011; its global route (run 018) shows that the floorplan
cannot carry its nets, and the split of the shared buffer into halves (run 023) did not change that.
`runs/README.rst` has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, pclk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition, extracted: SLACK_FIGURES; top placed: -1,766 ps | 024, 016 |
| apb_clk | 100 MHz | top placed, no miss in the apb_clk group | 011 |
| partition cells | about 27,000 (limit 54,000, size bar 81,000) | 58,387 at synthesis, 65,802 final | 024 |
| top cells | about 20,000 (limit 40,000, size bar 60,000) | 315,207 | 016 |
| partition utilisation | 54% to start | 54% placed, 59.6% final | 024 |
| outline | about 3:1 | top 1,096 x 362 um (3.0:1), partition 127 x 196 um | 016, 024 |
| link utilisation | at least 990 per mille | 894 (workload run); 929 in `credits_full_rate` | bench at `COMMIT_BENCH` |
| queue latency | at most 24 core cycles | 42 (latency run, flit ending 14 short reads) | bench at `COMMIT_BENCH` |
| core_clk insertion and skew | 600 ps, 100 ps | partition: 244.6 ps inside against its 120 ps share, skew 56.4 ps; top tree estimate: 1,055 to 1,068 ps to the partitions' registers, skew 306 ps | 024, 014 |
| pclk insertion and skew | 350 ps, 80 ps | 301.2 ps, skew 83.3 ps at SS (71.9 ps at FF) | 024 |
| clock offsets | within 150 ps of balanced arrival | replay SRAMs -87, PIPE transmit -38, PIPE receive -137 ps at SS (`doc/clock_offsets.rst`) | 024 |
| hold buffers, SLVT share | under 8% / 10%, at most 35% | partition 5.96% of cell area, no SLVT cell | 024 |
| static IR drop | 1.0% partition, 2.0% top | IR_FIGURES | 024 |
| routing layers | partition M6, top M7 | partition routed on M2 to M6 without router markers; top has no route (2.4 million overflow) | 024, 018 |

## Status

STATUS_TEXT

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
