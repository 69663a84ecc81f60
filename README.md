# Grasswren-SW

Grasswren-SW is the switching core of an eight-port PCIe 6.0 fan-out switch, built from
SystemVerilog to layout in the ASAP7 kit at a 1.0 GHz core clock. Eight identical hardened
port partitions (`port_partition`, one per x2 link, each running its link layer on its PHY's
PIPE clock with two replay SRAMs) line the south edge of the die. The top level (`grasswren`)
holds the shared buffer of 1,024 cells in 16 SRAMs, the buffer manager with 8 descriptor
SRAMs, 24 egress queues and the credit scheduler. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Port partition after routing, cells coloured by unit (run 052)](runs/pictures/port_partition_route_run52.png)

The routed port partition of run 052 (130 x 202 um): the receive path in the west half, the
transmit path and the two replay SRAMs in the east half, the crossing FIFOs and landing buffer
along the north edge; grey cells are hold buffers and fill. The top after placement is in
`runs/pictures/grasswren_place_run11.png`, and its congestion maps in
`runs/pictures/grasswren_congestion_run18.png` and `grasswren_congestion_run39b.png`.

## Targets and results

The design is not signed off. Testbench figures come from commit `52e3df0`. The partition's
figures come from run 052, its eleventh full sign-off run: the partition built from synthesis to its
views from a checkout of `1fede4a`, whose partition inputs are those of `52e3df0`, and judged at
`52e3df0`. The top's placement figures come from run 053 (RTL of `c3d05dd`, on run 052's partition
views) and its clock tree figures from run 044; three attempts at its global route (runs 018, 023
and 039) overflow. `runs/README.rst` has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, pclk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition, extracted: setup +11.5 ps at SS, hold +2.5 ps at FF, every mode and corner met at sign-off; top placed: -2,730 ps | 052, 053 |
| PIPE budgets | receive valid 350 ps after `pclk`, transmit due 400 ps before the edge, at the pin | met at sign-off in the partition; `pipeN_tx_ready` +111.5 ps at the top's placement, read through the partition view, which carries no derate | 052, 053 |
| apb_clk | 100 MHz | top placed, no miss in the apb_clk group | 053 |
| partition cells | about 27,000 (limit 54,000, size bar 81,000) | 62,079 at synthesis, 71,201 placed with taps and 7,696 hold buffers | 052 |
| top cells | about 20,000 (limit 40,000, size bar 60,000) | 374,989 at synthesis | 053 |
| partition utilisation | 54% to start | 54% placed, 60.4% final | 052 |
| outline | about 3:1 | top 1,096 x 362 um (3.0:1), partition 130 x 202 um | 016, 052 |
| link utilisation | at least 990 per mille | 849 printed by the workload run, which fails (a link pauses inside a TLP); 920 in `credits_full_rate` with 64-byte writes; 994 with 128-byte writes from one port to one port | bench at `52e3df0` |
| one cell every four core cycles | 610 per mille with 36-byte writes; four one-cell TLPs a flit for any mix of classes | 622 to 648 per mille at the default allocations, 610 to 658 at 48 Posted headers, over four flit alignments; one-cell writes, reads and completions from one port to one port 4.48, 4.94 and 4.69 TLPs a flit (`egress_burst +class_mix`, limit 3.8) | bench at `52e3df0` |
| queue latency | at most 24 core cycles | 22 (latency run: 14 short reads in one flit to one queue, and two to each of seven ports) | bench at `52e3df0` |
| core_clk insertion and skew | 600 ps, 100 ps | partition: 250.4 ps inside against its 120 ps share, skew 46.8 ps; top tree on placement estimates: 342 ps to the partition pins, 590.6 ps to the latest register or macro pin, skew 121.5 ps at SS and 90.6 ps at FF | 052, 044 |
| pclk insertion and skew | 350 ps, 80 ps | 340.1 ps, skew 73.1 ps at SS (70.8 ps at FF) | 052 |
| clock offsets | within 150 ps of balanced arrival | replay SRAMs -59, PIPE transmit -58, PIPE receive -113 ps at SS (`doc/clock_offsets.rst`) | 052 |
| hold buffers, SLVT share | under 8% / 10%, at most 35% | partition 6.28% of cell area, no SLVT cell | 052 |
| static IR drop | 1.0% partition, 2.0% top | partition 1.054% (VDD, over) and VSS within its share, 42.0 mW with the workload's activity at bench seed 2; top not measured | 052 |
| routing layers | partition M6, top M7 | partition routed on M2 to M6, routing, DRC and LVS clean at sign-off with no routing ECO; top has no route (957,330 overflow at its first pass on a taller band, 2.4 million on the plan's) | 052, 039, 018 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`); the Python reference model with its known-answer vectors; the Murphi
models of the replay protocol and the commit pipeline (`make model`); the full RTL of both levels at
full size with all 40 macros; the constraints of both levels in the `func` and `shift` modes; the
floorplan and scan check, which also runs on a copy with planted faults; the four-state reset check
of the top (`make four-state`, passes at `52e3df0`); the crossing FIFO depth, kept at 8 (run 009);
the queue latency bound, 22 cycles against 24 for every TLP of a flit whatever mix of queues it goes
to (run 045). An egress port now grants one-cell TLPs of any mix of classes every two cycles: each
read engine keeps a lookahead for each class (R30), and one-cell writes, reads and completions from
one port to another carry 4.48 to 4.94 TLPs a flit where they carried 2.38 to 3.06. The read engine
looks up the byte fixes of a TLP's later cells ahead of them (R31), so random traffic with port
resets one after another, every link restarting at once, corrected data bytes in up to every flit
and dropped TLPs no longer pauses a link: the last phases of `reset_each`, `drain` and `errors`
pass at every phase seed from 1 to 12, where 2 to 5 of 12 fell before.

The port partition goes to GDS with its views (`make views-port_partition`, each corner's Liberty
written in a session of its own). Its eleventh full sign-off run (run 052, judged at `52e3df0`)
passes every check of the layout, the netlist and the constraints (lock, size, structure, placement,
grid, design, crossings, equivalence, macros, parasitics, electrical, corners, slack, LVS, routing,
DRC, exceptions, clocks, constrained, SDC, power and the comparison of the netlist with the RTL),
with setup and hold met in every mode and corner. It stays open (SIGNOFF OPEN) on `workload` and
`credits_full_rate` in the bench and at gate level, on the drop on VDD, and so on coverage and
mutants; every other gate-level run passes on both netlists from every start. It is not signed off.
Its figures are in `runs/signoff.csv`. Both of its
scan chains pass the scan shift on run 052's placement (11,140 and 5,742 flops). The partition's
clock and cell measurements (`make measure-port_partition`) pass on run 052 except the `core_clk`
share below, and fail with their own verdicts on a faulty copy of the layout. The partition's own
bench (`make bench-partition`, in CI) checks the done pulses at a port reset, the FC limits within
the receive header cap and the old link's status across `pclk` resets of 4 and 16 ns, the transmit
stream when the top is as late as the interface allows, and the first flit after a reset when
`pipe_tx_ready` stalls its first beats. Every run of the top-level bench but `workload` and
`credits_full_rate` passes, and `make bench-egress-pace` measures how late the top is on `egr_*`.

Open, with their figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:
- A link can still pause inside a TLP (R28), and the top keeps no bound on its pace that the
  partition's start gate rides. The partition starts a TLP only when the rest of it, or the four
  units after its header, are in hand, which covers a top three slots late. Descriptors and byte
  fixes of later cells now come in time, and what remains is the lanes: a quad grants one reader a
  cycle and has four lanes, so the last of k urgent readers of one quad is decided k - 1 cycles
  late, and n ports reading one quad get 4/n of the link each. The egress pace monitor reads the
  top up to 12 slots late in `workload`, 13 in `drain`, and within the first 16 units of a TLP at
  most 4 in the random phases. In the workload run (sign-off seed, and bench seeds 4 and 5; seeds 2
  and 3 pass) eight ports read cells of quad 0 in the same few cycles and port 3's link goes a
  cycle without a unit at 4.007 us. Larger start gates, a deeper egress FIFO, waited-first
  arbitration (run 049) and a lookahead read that yields to a later cell's fetch each cost
  `egress_burst` or other runs more than they gave. A bound needs the lane arbiter to admit new
  TLPs to a quad only while its in-progress readers leave it lanes, which changes the allocate loop
  and is not done.
- `credits_full_rate` carries 920 per mille against 990 with 64-byte writes (927 at the Posted default
  of 24 headers, 937 before the start gate, 904 before run 045). Four attempts have missed that bar
  (runs 017, 020, 026 and 032): the lanes alone carry 888 per mille at full load when no port waits
  for credits (R26).
- Coverage and mutants need every bench run to pass, so they wait, and RTL freeze is not declared.
  With no mutant on, the RTL as the mutants check reads it failed ten runs with credit errors
  (class 2 limits that go back, Posted credits that do not return) at `6be9242`, which neither the
  RTL in the bench nor either netlist at gate level showed; the cause is not traced and it was not
  run again. The bench's runs take about 110 s against 40 s.
- Static IR drop on VDD is 1.054% against the partition's 1.0% share, 7.38 mV at the `pclk` leaf
  buffer beside the west replay SRAM (run 052). Run 052's strap phase put two strap pairs in the
  channel between the replay SRAMs, which took VSS within its share (1.024% in run 049), but moved
  the strap beside the west SRAM's halo into the halo, so the rails west of it end 5 um from a strap.
  The next grid needs a strap pair against every row end at a macro halo; it takes a rebuild.
- Class mix at raised allocations (`class_mix` case c, half writes) is Naked 2 to 11 times in its
  window: three classes that burst short TLPs at once can overfill the unit store past the receive
  header cap, which is counted for each class on its own. The flit is replayed and nothing is lost.
  The Python reference model does not model the cap.
- The lookaheads add about 20,000 cells to the top (374,989 at synthesis in run 053), and their new
  read pick has not been timed beyond the top's placement. The first-fetch link snoop that could
  never fire is gone from the RTL and the commit model, and assertions in both check that no link
  write meets it; they hold in every run but have not yet been seen to fail on a faulty input.
- The partition holds the late verdicts of two corrected flits; a third corrected flit that ends
  while both wait is Naked although the unit store has room (Checkpoint and rewind in the
  specification). It needs a verdict held in the store for more than 32 cycles, and no bench run
  reaches it.
- The loss of FC limits at a handshake reset was never reproduced (9,000 resets); the test of that
  mend fails before it only through the status crossing.
- The partition's hold margin is thin: +2.5 ps at FF at the flow's final timing, within the 4 to 6
  ps by which flat timing of a top has read a block's hold worse than the block alone. Its Liberty
  views carry no derate, so the top reads paths through a partition pin better than sign-off does
  (`pipe_tx_ready` by about 44 ps; `doc/integration.rst`).
- The partition's `core_clk` takes 250.4 ps inside it against the plan's 120 ps share of the 600 ps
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
- The top is 374,989 cells at synthesis, six times its size bar; run 045's per-queue lists added
  about 13,200 flops to the queue control and run 053's lookaheads about 20,000 cells. Run 030 puts 59% of the top in the per-port blocks, so the
  size bar cannot be met without a change to what the specification asks of the top.
- Top timing at placement (run 053): -2,730 ps at SS. Global placement now stops at 20% overflow,
  since the last tenth of the overlap had doubled the wirelength and the repair buffers (run 051).
  The allocate loop misses by 476 ps, the credit loop by 480 ps and the writes from the partitions
  to the far quads by 830 ps. The worst paths run from each ingress engine's `list_commit_tag`
  register to the receive credit sums in `u_control` through 36 repeaters on a span of 89 um, a
  fanout chain of placement repair that is not yet traced. The `pclk` groups meet their budgets
  (+111.5 ps), now that the top propagates `pclk` from the floorplan on.
- The top's written netlist names eight internal nets after the ports `scan_out[8]` to `scan_out[15]`;
  the scan shift script renames them, the flow does not yet.
- CI took 1,488 s on a fresh clone of `21abc53` (exit status 0), and 1,709 s on one of `b3d0156`
  while a partition sign-off ran beside it, against the aim of 20 minutes.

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
| `make eco-route-port_partition` | routing ECO on the routed partition: the nets named in `flow/scripts/eco_settings_port_partition.tcl` routed again around the supply shapes they touched (none for runs 046 to 052; run 043's list is kept in `flow/eco_run043/` and runs at `045bf2d`) |
| `make eco-port_partition` | timing ECO after it: the named clock buffers to RVT (for run 052 the receive branch's, the replay SRAMs' and the transmit registers' offset buffers and the ungated tree's root and branch buffers; run 049's settings are kept in `flow/eco_run049/` and run at `c5ee240`, run 047's in `flow/eco_run047/` at `04fc1b2`), the hold chain ahead of `pipe_tx_ready`'s input buffer to LVT while its hold at FF keeps 10 ps, then threshold swaps on setup and hold misses, on parasitics extracted in a session of their own |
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
