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

The design is not signed off. Testbench figures come from commit `LANDING`. The partition's
figures come from run 052, its eleventh full sign-off run: the partition built from synthesis to its
views from a checkout of `1fede4a`, whose partition inputs are those of `LANDING`, and judged at
`LANDING`. The top's placement figures come from run 053 (RTL of `c3d05dd`, on run 052's partition
views) and its clock tree figures from run 044; three attempts at its global route (runs 018, 023
and 039) overflow. `runs/README.rst` has the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, pclk | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition, extracted: setup SETUP at SS, hold HOLD at FF, every mode and corner met at sign-off; top placed: -2,730 ps | 052, 053 |
| PIPE budgets | receive valid 350 ps after `pclk`, transmit due 400 ps before the edge, at the pin | met at sign-off in the partition; `pipeN_tx_ready` +111.5 ps at the top's placement, read through the partition view, which carries no derate | 052, 053 |
| apb_clk | 100 MHz | top placed, no miss in the apb_clk group | 053 |
| partition cells | about 27,000 (limit 54,000, size bar 81,000) | 62,081 at synthesis, LOGIC logic cells final (71,201 placed with taps and hold buffers) | 052 |
| top cells | about 20,000 (limit 40,000, size bar 60,000) | 374,989 at synthesis | 053 |
| partition utilisation | 54% to start | 54% placed, 60.4% final | 052 |
| outline | about 3:1 | top 1,096 x 362 um (3.0:1), partition 130 x 202 um | 016, 052 |
| link utilisation | at least 990 per mille | 849 printed by the workload run, which fails (a link pauses inside a TLP); 920 in `credits_full_rate` with 64-byte writes; 994 with 128-byte writes from one port to one port | bench at `LANDING` |
| one cell every four core cycles | 610 per mille with 36-byte writes; four one-cell TLPs a flit for any mix of classes | 622 to 648 per mille at the default allocations, 610 to 658 at 48 Posted headers, over four flit alignments; one-cell writes, reads and completions from one port to one port 4.48, 4.94 and 4.69 TLPs a flit (`egress_burst +class_mix`, limit 3.8) | bench at `LANDING` |
| queue latency | at most 24 core cycles | 22 (latency run: 14 short reads in one flit to one queue, and two to each of seven ports) | bench at `LANDING` |
| core_clk insertion and skew | 600 ps, 100 ps | partition: 250.4 ps inside against its 120 ps share, skew 46.8 ps; top tree on placement estimates: 342 ps to the partition pins, 590.6 ps to the latest register or macro pin, skew 121.5 ps at SS and 90.6 ps at FF | 052, 044 |
| pclk insertion and skew | 350 ps, 80 ps | 340.1 ps, skew 73.1 ps at SS (70.8 ps at FF) | 052 |
| clock offsets | within 150 ps of balanced arrival | replay SRAMs -59, PIPE transmit -58, PIPE receive -113 ps at SS (`doc/clock_offsets.rst`) | 052 |
| hold buffers, SLVT share | under 8% / 10%, at most 35% | partition 6.28% of cell area, no SLVT cell | 052 |
| static IR drop | 1.0% partition, 2.0% top | partition VDDDROP (VDD, over) and VSS within its share, POWER with the workload's activity at bench seed 2; top not measured | 052 |
| routing layers | partition M6, top M7 | partition routed on M2 to M6, routing, DRC and LVS clean at sign-off with no routing ECO; top has no route (957,330 overflow at its first pass on a taller band, 2.4 million on the plan's) | 052, 039, 018 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`); the Python reference model with its known-answer vectors; the Murphi
models of the replay protocol and the commit pipeline (`make model`); the full RTL of both levels at
full size with all 40 macros; the constraints of both levels in the `func` and `shift` modes; the
floorplan and scan check, which also runs on a copy with planted faults; the four-state reset check
of the top (`make four-state`, passes at `a5a8d0d`); the crossing FIFO depth, kept at 8 (run 009);
the queue latency bound, 22 cycles against 24 for every TLP of a flit whatever mix of queues it goes
to (run 045). The port partition goes to GDS with its views (`make views-port_partition`, each
corner's Liberty written in a session of its own). Its tenth full sign-off run (run 049) passes every
check of the layout, the netlist and the constraints (lock, size, structure, placement, grid,
design, crossings, equivalence, macros, parasitics, electrical, corners, slack, LVS, routing, DRC,
exceptions, clocks, constrained, SDC and the comparison of the netlist with the RTL), with setup and
hold met in every mode and corner. Every gate-level run but `workload` and `credits_full_rate` passes
on both netlists from every start (`workload` fails from two of three random starts and from all
ones). Power and IR drop failed in that run because the
workload run fails at the sign-off seed and gives no activity. They now take the workload's activity
at bench seed 2, and a run of the two at `6be9242` passes power (41.4 mW) but reads 1.02% of drop on
VSS against the partition's 1.0% share (0.99% on VDD). The partition stays open on `workload`,
`credits_full_rate` and the VSS drop, and so on coverage and mutants, which need every run to pass;
it is not signed off. Its figures are in `runs/signoff.csv`. Both of its scan chains pass the scan shift
on run 049's placement (11,139 and 5,742 flops). The partition's clock and cell measurements (`make
measure-port_partition`) pass on run 049 except the `core_clk` share below, and fail with their own
verdicts on a faulty copy of the layout. The partition's own bench (`make bench-partition`, in CI)
checks the done pulses at a port reset, the FC limits within the receive header cap and the old
link's status across `pclk` resets of 4 and 16 ns, the transmit stream when the top is as late as
the interface allows, and the first flit after a reset when `pipe_tx_ready` stalls its first beats.
Every run of the top-level bench but `workload`, `credits_full_rate`, `reset_each`, `drain` and
`errors` passes, and
`make bench-egress-pace` measures how late the top is on `egr_*`.

Open, with their figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:
- A link can still pause inside a TLP (R28). The partition starts a TLP only when the rest of it, or
  the four units after its header, are in hand in its egress FIFO and landing buffer, and the read
  engines fetch a TLP's later cells past the descriptor store's control writes and ahead of a
  lookahead read that waits. Random TLPs of every type on all eight ports no longer pause a link at
  bench seeds 1 to 5. But the top keeps no bound on its pace: when eight ports read cells of one quad
  in the same few cycles, the last one served falls further behind than its units in hand cover, and
  in the workload run (sign-off seed, and seeds 4 and 5) port 3's link goes a cycle without a unit at
  4.007 us. Random TLPs with corrected data bytes still pause a link when ports reset one after
  another, when every link restarts at once, and when 15% of the TLPs are dropped, in the last
  phases of `reset_each`, `drain` and `errors` at their traffic seeds. Larger start gates, a deeper
  egress FIFO and waited-first arbitration each cost `egress_burst` or the workload more than they
  gave (run 049).
- `credits_full_rate` carries 920 per mille against 990 with 64-byte writes (927 at the Posted default
  of 24 headers, 937 before the start gate, 904 before run 045). Four attempts have missed that bar
  (runs 017, 020, 026 and 032): the lanes alone carry 888 per mille at full load when no port waits
  for credits (R26).
- Coverage and mutants need every bench run to pass, so they wait, and RTL freeze is not declared.
  With no mutant on, the RTL as the mutants check reads it fails ten runs with credit errors (class 2
  limits that go back, Posted credits that do not return) that neither the RTL in the bench nor
  either netlist at gate level shows; the cause is not traced. The bench's runs take 93 to 113 s
  against 40 s.
- Static IR drop on VSS is 1.024% against the partition's 1.0% share, 7.17 mV at the `core_clk` leaf
  buffer `clkbuf_leaf_21_core_clk`; run 047 read 0.89% on the same grid with its own placement. The
  hot spot was found in the last run of the session and its cause is not traced.
- The receive header cap is counted for each class on its own, so three classes that burst short
  TLPs at the line rate at once can still overfill the unit store; the flit is then Naked and
  replayed, and nothing is lost. The Python reference model does not model the cap.
- The partition holds the late verdicts of two corrected flits; a third corrected flit that ends
  while both wait is Naked although the unit store has room (Checkpoint and rewind in the
  specification). It needs a verdict held in the store for more than 32 cycles, and no bench run
  reaches it.
- The loss of FC limits at a handshake reset was never reproduced (9,000 resets); the test of that
  mend fails before it only through the status crossing.
- The partition's margins are thin: setup +0.3 ps at SS, and hold +5.2 ps at FF, within the 4 to 6
  ps by which flat timing of a top has read a block's hold worse than the block alone.
- The partition's `core_clk` takes 242.8 ps inside it against the plan's 120 ps share of the 600 ps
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
- The top is 355,214 cells at synthesis, six times its size bar; run 045's per-queue lists added
  about 13,200 flops to the queue control. Run 030 puts 59% of the top in the per-port blocks, so the
  size bar cannot be met without a change to what the specification asks of the top.
- Top timing at placement (run 050): -4,261 ps at SS, against -2,914 ps in run 048. Placement repair
  inserted 143,584 buffers against 63,141, and the allocate loop now misses by 3,332 ps through 56
  repeaters on a span of 25 um, although no buffer pool changed; the cause is not traced. The credit
  loop misses by 1,033 ps. Each `pipeN_tx_ready` misses by 105.8 ps against the partition's view
  with ideal clocks at the top (the view asks 583 ps of setup, since the PIPE output register now
  loads only while the PHY takes a beat), where the partition alone meets the same budget.
- The top's written netlist names eight internal nets after the ports `scan_out[8]` to `scan_out[15]`;
  the scan shift script renames them, the flow does not yet.
- CI took 1,167 s on a fresh clone of `d9c30a5` and 1,238 s on one of `2c79869` (exit status 0),
  about the aim of 20 minutes; earlier landings took 33 to 41 minutes.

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
| `make eco-route-port_partition` | routing ECO on the routed partition: the nets named in `flow/scripts/eco_settings_port_partition.tcl` routed again around the supply shapes they touched (none for runs 046 to 049; run 043's list is kept in `flow/eco_run043/` and runs at `045bf2d`) |
| `make eco-port_partition` | timing ECO after it: the named clock buffers to RVT (for run 049 the receive branch's and the replay SRAMs' offset buffers and the ungated tree's root and branch buffers; run 047's settings, with one clock leaf, are kept in `flow/eco_run047/` and run at `04fc1b2`), then threshold swaps on setup and hold misses, on parasitics extracted in a session of their own |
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
