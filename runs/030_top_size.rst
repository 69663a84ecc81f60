Run 030: where the top's cells go
=================================

The top synthesises to 315,207 cells in the flow (run 016) against the limit of 40,000 in its
sign-off configuration, where the size check fails above 60,000, and against the plan's 45,000.
Run 002 named the per-port ingress state and the descriptor store as the causes, from a flat
netlist. We synthesised ``grasswren`` at ``023e0d3`` again with its hierarchy kept, counted the
cells and flip-flops of every instance and every register, and worked out what a set of changes
would save in cells and in nets across the SRAM row's centre line (design review case R2). No RTL
was changed.

How it was measured
-------------------

``scripts/top_size_synthesis.tcl`` reads the top's sources with ``read_slang`` and the flow's
options, with the partitions and the SRAM and register-file macros as black boxes. Slang's
``--keep-hierarchy`` gives every instance a module of its own, so each of the eight ingress engines
is mapped and counted on its own. After the generic synthesis the script puts clock gates on groups
of eight or more flops with a shared enable, as the flow's synthesis does, maps the flops to the RVT
sequential cells and then maps each module with ABC to the RVT cells of the slow corner at a 1,000 ps
target. ``scripts/top_size_table.py`` adds up the statistics by instance and, from the flop names
taken before mapping, by register, and ``scripts/top_size_cones.tcl`` counts the generic gates in
front of and behind chosen register groups. The synthesis took 11 minutes and 1.2 GB on two cores.

A second run maps with the flow's own ABC script, which also buffers and resizes
(``ABC_SCRIPT=speed``, 18 minutes), and comes within 1.2% of the flow's flat count. Its figures are
the ones used below. The flops agree with the flow's to within 1%, so both netlists hold nearly the
same registers.

.. list-table:: The top's own cells in three syntheses
   :header-rows: 1

   * - synthesis
     - cells
     - flip-flops
     - clock gates
   * - flow, flat, RVT and LVT, flow's ABC script (run 016)
     - 315,207
     - 55,661
     - 1,362
   * - hierarchy kept, RVT, flow's ABC script (this run)
     - 318,854
     - 56,137
     - 1,329
   * - hierarchy kept, RVT, default ABC script (this run)
     - 260,440
     - 56,137
     - 1,329

Every count includes the eight partitions and the 24 macros as one cell each, as the second run's
summary of the whole hierarchy shows::

       318854  4.7E+04 cells
        56129 2.05E+04   DFFHQx4_ASAP7_75t_R
         1329  348.783   ICGx1_ASAP7_75t_R
           16        -   fakeram_256x128
            8        -   fakeregfile_128x64
            8        -   port_partition

The flop mapping of this script takes a larger flop than the flow's, so its areas are not used here.

Where the cells are
-------------------

.. list-table:: Cells and flip-flops by block, hierarchy kept
   :header-rows: 1

   * - block
     - instances
     - cells, flow's ABC script
     - cells, default ABC script
     - flip-flops
     - share of cells
   * - ingress in-order stages (lists, map, checkpoints, byte fixes, requests)
     - 8
     - 60,322
     - 50,732
     - 12,856
     - 18.9%
   * - ingress routers
     - 8
     - 31,089
     - 26,818
     - 1,080
     - 9.8%
   * - receive credits
     - 8
     - 28,560
     - 20,400
     - 1,640
     - 9.0%
   * - egress read engines
     - 8
     - 26,883
     - 23,148
     - 7,584
     - 8.4%
   * - read rotators
     - 8
     - 23,120
     - 16,720
     - 4,544
     - 7.3%
   * - descriptor store
     - 1
     - 21,610
     - 17,301
     - 2,585
     - 6.8%
   * - egress schedulers
     - 8
     - 21,576
     - 17,088
     - 3,640
     - 6.8%
   * - free-cell pools
     - 4
     - 20,440
     - 18,732
     - 2,092
     - 6.4%
   * - write rotators
     - 16
     - 14,544
     - 10,544
     - 0
     - 4.6%
   * - core registers
     - 1
     - 13,462
     - 10,101
     - 2,995
     - 4.2%
   * - ingress event queues (cell, route, write, verdict, info)
     - 40
     - 12,680
     - 10,496
     - 4,376
     - 4.0%
   * - lane arbiter
     - 1
     - 8,598
     - 7,317
     - 606
     - 2.7%
   * - APB registers and their crossing
     - 3
     - 8,394
     - 6,673
     - 1,899
     - 2.6%
   * - queue control (splice queues, accept registers, status copies)
     - 1
     - 8,388
     - 7,899
     - 2,232
     - 2.6%
   * - ingress commit engines
     - 8
     - 7,306
     - 5,290
     - 1,216
     - 2.3%
   * - bank column registers
     - 16
     - 4,528
     - 4,528
     - 4,448
     - 1.4%
   * - stream sequencers
     - 16
     - 2,960
     - 2,480
     - 1,248
     - 0.9%
   * - free arbiter
     - 1
     - 2,186
     - 2,006
     - 488
     - 0.7%
   * - byte-fix lookup
     - 1
     - 2,037
     - 1,980
     - 517
     - 0.6%
   * - reset synchronisers and copies, partitions, macros
     - 
     - 171
     - 187
     - 91
     - 0.1%
   * - total
     - 
     - 318,854
     - 260,440
     - 56,137
     - 

The per-port blocks (the ingress engines with their routers, queues and commit engines, the egress
read engines, the receive credits and the egress schedulers) hold 188,000 cells, 59% of the top.
The shared buffer with its pools, rotators, arbiters and bank columns is 76,000. Its lane
multiplexers (the write rotators, the read rotators' selects and the bank columns) are about 25,000
in the default mapping, as finding R14 estimated, and about 35,000 once buffered. What neither the
requirements' 20,000 nor the plan's 45,000 counted is the per-port state that the fixes of findings
R3 to R13 and the second review brought in.

The largest registers, all ports together:

.. list-table::
   :header-rows: 1

   * - register
     - flip-flops
   * - bank columns, SRAM write and read data registers (``sram_wdata``, ``read_data``)
     - 4,096
   * - ingress in-order stages, per-flit lists (``slot_*``, 2 tags x 4 slots x 63 bits per port)
     - 4,032
   * - read rotators, reorder entries (``entry_data``, 3 x 128 per port)
     - 3,072
   * - ingress in-order stages, sequence-to-cell map (``map_q``, 32 x 10 per port)
     - 2,560
   * - ingress write and route queues (``u_write_queue``, ``u_route_queue``)
     - 2,528
   * - window registers, core copy and APB copy (``mem_base``, ``mem_limit``, ``base_*_q``,
       ``limit_*_q``)
     - 2,048
   * - pools, free map and one-hot of the last allocation (``free_map``, ``first_free_q``)
     - 2,048
   * - egress read engines, output data register (``egr_data``)
     - 1,024
   * - ingress in-order stages, input data register (``unit_data_q``)
     - 1,024
   * - read rotators, arrival register (``arrive_data``)
     - 1,024

The ten largest contributors
----------------------------

Cells are those of the flow's ABC script. The cone counts come from port 0's generic netlist, where
``scripts/top_size_cones.tcl`` takes the gates in front of and behind each register group up to the
next flops.

**Ingress in-order stages and their queues (73,002 cells, 17,232 flops).** Each port keeps 1,607
flops of its own and 547 in five event queues, and the specification's Receive path asks for most
of them. The sequence-to-cell map (320 bits and 32 freed bits) turns the cell numbers of a
verdict's byte fixes into cells and lets a rewind free the cells after a checkpoint (findings R5
and R7). The per-flit lists (504 bits in two flit tags of four slots, each with target, head, tail,
last TLP, TLP count and credits, and 50 bits of overflow chain) let one verdict splice every TLP of
a flit (R12). Two checkpoints of the open TLP (85 bits) serve the rewind, and two byte-fix entries
with their owners and a held fix (132 bits) serve R7. The input registers take 245 bits (unit,
verdict word, cell). Of a port's 7,540 cells the map takes about 2,800, mostly its three 32-way
reads (the two fix lookups and the free walk), and the lists about 2,400 (the slot search, the
credit and TLP count adders and the selection into the commit engine).

**Ingress routers (31,089 cells, 1,080 flops).** Each port routes its own headers in two stages:
six 32-bit compares for each of eight windows (base and limit, high and low halves) and two 8-bit
compares for each bus range, about 3,900 cells a port, so that no port waits for another
(Routing). The 1,163 bits of window, bus-range, upstream and link configuration reach all eight
routers.

**Receive credits (28,560 cells, 1,640 flops).** For each port and class the top keeps credits in
use, credits outstanding and the advertised limit, 68 bits, and updates them every cycle from
splices, drops and departures with sums of up to five operands (Receive credits, finding R8). The
bits are few, and each port and class costs 1,190 cells, nearly all of them adders.

**Egress read engines (26,883 cells, 7,584 flops).** Each port keeps its output register to the
partition (128 bits and 45 of byte fixes), 16 bits of fix-entry releases, the fetched fix value
(45), about 260 bits of lookahead, handed-back descriptor and fetch state, and five queues
(granted, descriptor, in flight, departures, frees, 446 bits with pointers). The specification's
Scheduler asks that a port grant a one-cell TLP every three cycles from one class, which needs the
lookahead, and lets six TLPs be granted and not yet departed.

**Read rotators (23,120 cells, 4,544 flops).** Each port selects one of 16 column outputs into its
arrival register (128 bits) and keeps three reorder entries of 128 bits, because a reader may start
on any lane and its units come back rotated (Shared buffer and lanes, finding R15). The select is
about 2,000 cells a port and the reorder entries with their output select about 800.

**Registers (21,856 cells, 4,894 flops).** The windows, bus ranges and allocations are held twice,
on ``apb_clk`` and on ``core_clk`` (1,632 bits each), since the core keeps its copy when
``apb_rst_n`` returns the registers to their defaults (finding R8). Each port has three 32-bit event
counters with their incrementers (792 flops and 4,032 cells in all) and a staged write (43 bits).

**Descriptor store (21,610 cells, 2,585 flops).** Eight ingress writers, 16 readers and 16
queue-control writers share eight files. The store keeps a staged write for each file (78 bits),
link and count queues of four for each egress port (1,472 bits) and a one-hot file select for each
reader. Its logic is the write selection into each file, 24 round-robin arbiters and the read
return, a 64-bit 8-way select for each of the 16 readers.

**Egress schedulers (21,576 cells, 3,640 flops).** Each port keeps the head, tail, count and head
credits of its three queues, the credit gaps (60 bits), the ordering counters (22 bits of release
counts and the behind counts) and a return queue of six departures (96 flops). The credit check is
the requirements' second single-cycle loop.

**Free-cell pools (20,440 cells, 2,092 flops).** Each quad keeps a 256-bit map and a 256-bit one-hot
of the last allocation, runs two find-first trees (one on the map as it stands and one without the
last allocation, so that the late allocate reaches one flop), and decodes two frees a cycle. This
is the requirements' single-cycle allocate loop.

**Write rotators and bank column registers (19,072 cells, 4,448 flops).** Each SRAM takes its unit
from one of the eight ports' write data through a one-hot select of 128 bits (909 cells), and keeps
its input registers (128 data, 8 address, 2 control) and output register (128). These are the lane
multiplexers of finding R14 and the registers of the SRAM clock offset of finding R1.

The ten come to 287,208 cells, 90% of the top. The rest is the lane arbiter (8,598), the queue
control (8,388), the commit engines (7,306), the stream sequencers, the free arbiter and the
byte-fix lookup.

Proposals
---------

Each row is estimated on its own from the measured blocks, the cone counts and the RTL, except P4,
which is counted after P3. Cells are those of the flow's ABC script. The flops of a change count as
they are, and its logic is scaled from the default mapping by its block's ratio between the two
mappings. Nets across the centre line of the SRAM row start from run 023's count of run 016 C
(8,339) and are estimated from the interface widths. A bus between a per-port block and a shared
block crosses the centre once for each port on the other side of the shared block, and a bus that
reaches every port (the configuration) crosses once per bit.

.. list-table:: Changes, their estimated savings and risks
   :header-rows: 1
   :widths: 30 9 10 9 26 16

   * - change
     - cells saved
     - top after, cumulative
     - nets across the centre after (saved)
     - risk
     - findings touched
   * - P1. Sequence-to-cell map of each ingress port in a ``fakeregfile_32x46`` (one read port shared
       by the two fix lookups and the free walk)
     - 22,400
     - 296,000
     - 8,339
     - A walk and a fix lookup in the same cycle cost one of them a cycle, and a write must be
       bypassed to a read in the next cycle. Eight more macros (102 um2 and 154 pins each) in the
       band, timed by a typical-only model.
     - R5, R7
   * - P2. Receive credit limits updated by one shared unit per class, each port's turn every eight
       cycles, with the returns and splices of each port summed between turns
     - 17,500
     - 279,000
     - 8,339
     - The credit loop grows by about four cycles on average, against a measured 104-cycle loop that
       already sets the ``credits_full_rate`` figure.
     - R8, R13
   * - P3. Memory windows on 1 MB boundaries (compares on address bits 63 to 20), as PCIe bridges
       define them
     - 9,400
     - 270,000
     - 8,019 (320)
     - Changes the window registers of the interface specification. Low.
     - none
   * - P4. One router for each two neighbouring ports, the header held at the port until its turn
     - 10,600
     - 259,000
     - 8,019
     - A header waits up to one cycle when both ports start TLPs together. A single port's burst of
       short TLPs (0.875 headers a cycle) still routes without delay, so the uncontended latency
       does not change.
     - R12
   * - P5. Two list slots per flit tag instead of four, further TLPs on the overflow chain
     - 10,800
     - 248,000
     - 8,019
     - A flit whose TLPs go to more than two queues commits the rest one TLP at a time, which adds
       cycles to the latency bound for mixed traffic.
     - R12
   * - P6. One find-first search per pool, without the search that excludes the last allocation
     - 7,000
     - 241,000
     - 8,019
     - The allocate loop gets the search again, and it was -359 ps at placement in run 016 C. Not
       advised.
     - requirements' allocate loop
   * - P7. A reader starts only on the lane that reaches its cell's first SRAM, so the reorder
       entries go
     - 6,500
     - 235,000
     - 8,019
     - Readers lose lane tries, and the lanes are what limits ``credits_full_rate`` (run 017).
     - R15
   * - P8. Byte-fix table in one ``fakeregfile_32x46`` (16 entries of 45 bits) beside the lookup
     - 4,300
     - 230,000
     - 7,859 (160)
     - The eight ports' table writes share one write port. They are rare (two a good verdict at
       most) and precede the cell's read by the commit.
     - R7
   * - P9. One copy of the windows and allocations, on ``core_clk``, read over the existing
       handshake, with a written flag per register for what APB sees after ``apb_rst_n``
     - 4,100
     - 226,000
     - 7,859
     - APB reads of these registers take the handshake's cycles. Low.
     - R8
   * - P10. The egress engine's departure queue and the scheduler's return queue as one queue
     - 2,400
     - 224,000
     - 7,859
     - Low.
     - none
   * - P11. The far half's two quads merged into one read bus for each port before the centre line
     - 0
     - 224,000
     - 6,835 (up to 1,024)
     - One more OR level in the quad-to-rotator read path, which was -219.8 ps in run 016 C.
     - R2
   * - all of P1 to P11
     - 95,000
     - 224,000
     - about 6,800 (about 1,500)
     - 
     - 

The flow's flat count would be about 1% lower. The nets saved are about 1,500 of the 3,800 that
the centre has to lose, since run 023 counted 8,339 nets against 5,030 tracks at the centre of run
016 C and 90% of the tracks is 4,527. If the four routers of P4 sat together beside the core
registers instead, the configuration would stop crossing the centre and the headers of the four
far ports would cross instead, about 500 fewer nets, at the price of a cycle more for the far
ports' headers.

Considered and left out: store-and-forward of each flit in the partition until its verdict, which
would remove the map, the checkpoints, the flit tags and the byte fixes from the top (about 30,000
to 35,000 cells), but would send a flit's units only after its verdict, up to 15 cycles more on the
latency, which the bench already measures at 42 cycles against the bound of 24. Moving the event
queues into register files gains little, because they are two to six entries deep and a macro
would bring more pins than the queue has cells of logic.

What would bring the top near its bar
-------------------------------------

None of these changes, nor all of them, brings the top near 40,000. After all eleven the largest
parts are the shared buffer (about 63,000 with P6 and P7), the ingress stages and queues (about
37,000), the egress read engines (27,000), the descriptor store (22,000), the schedulers (19,000),
the registers (17,000), the routers (12,000) and the credits (11,000). The shared buffer alone,
which the requirements describe, is above the bar. A top near 40,000 would need the per-port
engines out of the top, and the only other level is the partition, which had 58,385 cells in run
024 against its own limit of 54,000. The two limits allow 40,000 + 8 x 54,000 = 472,000 cells in
all. The present design takes 315,207 + 8 x 58,385 = 782,287 in the flow's count, and would take
about 690,000 after all eleven changes. What the specification asks of the top, rather than its
RTL, sets the size.

What was measured and what is estimated
---------------------------------------

Measured: the cells, flip-flops and clock gates per instance and per register in both mappings of
this run, and the cone counts of port 0's ingress in-order stage, router and read rotator and of the
APB registers' copy of the configuration in the generic netlist. A repeat of the default mapping
with the committed scripts gave the same counts. Estimated: every saving in the proposals table,
the cells after each, the flow's count after all of them, and every net figure, none of which comes
from a placement. The macros in P1 and P8 are counted as one cell each and were not placed.

What was not run
----------------

* No RTL was changed, so none of the proposals has been synthesised, simulated or placed.
* The flow's flat synthesis was not run again on ``023e0d3``. Its count is that of run 016.
* The cone counts, and with them the logic of each change, come from the generic netlist and the
  default mapping, and were scaled to the flow's script block by block.
