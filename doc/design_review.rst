==========================
Grasswren-SW design review
==========================

Each row is a fault found by working a concrete case through the plan, with the fix that the
specification (Grasswren-SW specification) now carries and the test or run that must show it. A
result stays open until that run has passed. The results come from the testbench at the commit
that last changed this file; the run-by-run list of misses is in the sign-off pending list.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - SRAMs clocked 60 ps after their input registers need about 126 ps of data delay at FF against
       about 41 ps, so the 2,208 buffer SRAM inputs need about 450 um2 of hold buffers against a top
       allowance near 300 um2.
     - serious
     - Every SRAM is clocked about 60 ps before its registers, listed in the offset table.
     - hold at FF at both levels, hold-buffer share, offset table at SS and FF
     - partition: replay SRAMs at -67 ps (SS) and -30 ps (FF), hold-buffer share 5.94%, hold met
       at SS and FF (run 043); top SRAMs at -109 to -44 ps on the
       tree estimate (run 014), top hold not measured; open
   * - R2
     - All eight port buses (2,240 wires) cross the centre line, where a 30 um strip has 1,927
       horizontal tracks, and the strip was wider than the 12 um channel limit.
     - serious
     - A 12 um channel, the SRAM row and a 64 um logic band, with the buses on M4 and M6 in the band and
       on M6 over the row, where the top has no M6 straps. Die about 912 x 296 um.
     - top global route without overflow, congestion map, floorplan check of channel widths
     - fails (run 018): the placed top has 7,742 nets across the centre line, not 2,240, and up to
       176% of the horizontal tracks at a cut through the SRAM row, so no route without overflow
       exists on this floorplan; the plan's floorplan or the nets that cross the row must change.
       Splitting the bank logic into a west and an east half, each with its own copy of the write
       data and its own read merges (run 023, not merged), gave 197% at the fullest cut without
       placement regions and 159% with them before legalisation, which failed; inside a half the
       copies and merges alone take 3,000 to 3,600 of the 4,095 nets that 90% of an SRAM cut allows
   * - R3
     - A 272-byte write that starts at flit byte 200 has a cell across the flit boundary. Its units reach
       the lane on non-consecutive cycles and unit 3 overwrites unit 0.
     - serious
     - An assembly buffer on the core side, and a cell asks for a lane only when it is complete.
     - bench run with TLPs across flit boundaries, assertion that every lane write lands in the SRAM
       that its descriptor names
     - passes (workload, ordering)
   * - R4
     - The egress loop through the crossing FIFO is 13 to 15 cycles, so 8 entries carry one cell every
       6.5 cycles, and an ingress pointer loop of 6 to 8 cycles overruns a 6-entry FIFO at 0.92 units a
       cycle.
     - serious
     - A landing buffer on ``core_clk`` read against the top's own count, and pointer loops of at
       most 6 cycles. The measured place loop is about 19 cycles, so the buffer holds five cells (20
       units), not three.
     - workload at FIFO depth 6 and 12 with the same ``link_utilization_permille``
     - run 009: 760, 775 and 773 per mille at depths 6, 8 and 12; depth 6 loses about 2%, so the
       depth stays 8. Repeated once the workload reaches 990.
   * - R5
     - A bad flit in the middle of a 528-byte write is Naked and the partial TLP dropped, but the partner
       replays only from the bad flit, so the header is never sent again and the write is lost.
     - serious
     - The extractor and the top's write position are checkpointed at every flit boundary and rewound
       on a bad or dropped flit.
     - Murphi replay model, bench error run with a bad flit inside a long TLP, and a flit cut short
       before an idle flit on every port, which must be Naked at once
     - passes (errors run phase, replay model)
   * - R6
     - An FEC correction of a header byte, such as the Length byte, arrives after framing and routing
       have used the raw byte, so TLPs are misframed or misrouted.
     - serious
     - A correction on a header or NOP byte makes the flit bad. Fixes are carried for data bytes only.
     - bench error runs with a corrected Length byte and a corrected address byte, and a Nak whose
       ack sequence byte is corrected, which must replay from the true sequence
     - passes (errors run phases)
   * - R7
     - A cell can need more than three fixes when two corrected flits meet in it, and two partitions can
       both take the last free byte-fix entry after they have Acked.
     - serious
     - Two entries owned by each partition and claimed before the Ack. More than three fixes in a cell
       makes the flit bad.
     - bench error runs with two corrected flits in one 4 KB write and a burst that uses up a port's
       entries, ``errors`` with both entries of every port held by cells that wait for credits, and
       a fixed byte in the one-unit cell that a TLP ends with in the same beat as a full cell
     - passes (errors run phases)
   * - R8
     - ``pclk3_rst_n`` alone resets the FIFO write pointer while the core side keeps its read pointer,
       so stale units are read. After the link returns, all 64 cells of an allocation are advertised
       while 40 are still in use.
     - serious
     - Each ``pclkN_rst_n`` clears both ends of the partition's crossings, ``core_rst_n`` holds every
       link layer in reset, and the core advertises allocation minus the credits in use.
     - reset runs: each reset alone in mid-traffic at its minimum length, an access in the first cycle
       after it, all together, from a random start; ``reset_each`` with TLPs queued for every port at
       its reset, and ``latency`` with every link restarted after flits that end many short TLPs;
       ``reset_each`` with 112 TLPs queued for port 2 at its reset, more than the top drains while a
       link could come back, and a payload flit that reaches port 5 in INIT1 after its reset
     - passes (reset_each, reset_all)
   * - R9
     - With port 3's link down, the host's writes to it wait in queue (3, P) and fill the upstream
       port's allocation in about 0.11 us, and every host write stops.
     - serious
     - While a port is down its queues are drained and freed, the credits returned, new TLPs for it
       dropped and counted, and Non-Posted requests answered with Unsupported Request.
     - routing run with a port going down in mid-traffic, in which every source must have the
       credits of the TLPs drained for that port back before its link returns, and the ``drain`` run,
       which takes port 3 down at six points of a 2 KB write read to it
     - passes (routing, seeds 1 to 8, and drain, with the packer rule of run 034; routing from seeds
       2 to 4 and drain from seeds 1 to 3 failed before it)
   * - R10
     - An 11-bit order stamp wraps after 1,024 commits, about 0.7 us at full load, so a read can pass an
       older write that waits for credits.
     - serious
     - Replaced by the counting scheme of case S2, which has no numbers to wrap.
     - Murphi commit and queue model, ordering run with more than 1,024 Posted TLPs during a credit
       wait, and the ordering run's form of the model's lookahead case (a freed head cell taken
       again while the TLP behind it waits)
     - passes (ordering); the commit model still finds a stale lookahead head
   * - R11
     - The descriptor does not name the ingress port, so the credits and cells of a TLP read at port 5
       cannot go back to port 3, which stops after eight writes.
     - serious
     - The ingress port is kept in the first cell's descriptor.
     - credits run that checks that every return reaches the source port
     - passes (credit check at the end of every run)
   * - R12
     - A flit of 16-byte reads ends 14 TLPs under one verdict. Committing one a cycle shows the
       fourteenth at 30 cycles, over the 24-cycle bound.
     - serious
     - Per-flit lists per destination queue, spliced with one tail link, and ``sb_enq_*`` per egress
       port with a TLP count. Five announced cells per port let one-unit cells cross the boundary at
       nearly one a cycle. The lane arbiter grants a port's one-unit cells on successive cycles from
       the cell behind the request (``wr_next``), and the in-order stage takes a one-cell TLP into its
       list in one cycle, with a link write beside its descriptor write when needed. A verdict's
       lists for different egress ports are spliced in the same cycle (Latency budget in the
       specification).
     - latency run with a flit that ends 14 short TLPs, flits of every port that end TLPs for
       14 queues, followed at once by a flit with a fixed cell, and two flits in a row from every
       downstream port whose third list holds five TLPs, so under either flit tag
     - passes: 22 cycles in the latency run (23 before the lists were spliced per egress port, 35
       before run 033, 42 before run 029)
   * - R13
     - 20-byte TLPs take two units each, 1.48 units a cycle at the full link against one lane, so the
       FIFO fills in about 17 cycles and drop and replay repeat.
     - serious
     - Per-class header allocations (case S5), a unit store of 30 entries with a receive header cap
       of 24 less its entries (case S3), and drop with rewind as the fallback when the core side falls
       below its rate. The sustained rate of every TLP length is in the specification.
     - overload runs with 16-byte and 20-byte TLPs in which no FIFO overflow assertion fires
     - overload passes with no Nak; credits_full_rate fails (920 per mille, run 049)
   * - R14
     - The top's named parts alone count about 34,000 cells, the lane multiplexers about 24,000, so the
       top is near 45,000 cells rather than 20,000.
     - minor
     - Planned sizes of 45,000 at the top and 30,000 in a partition, derived again at the first
       synthesis.
     - first synthesis cell count in the run table
     - fails: 55,869 partition and 296,141 top cells with clock gates
   * - R15
     - The last one-unit cell of a 272-byte write costs up to three idle lane cycles if it is read at the
       wrong phase.
     - minor
     - A reader is given the lane that reaches the cell's first SRAM in the cycle it starts.
     - workload figure, lane assertion
     - open: workload gives 625 per mille against 990
   * - R16
     - The kit's SRAM simulation models OR new data into old, and the register file model has the wrong
       ports.
     - minor
     - Own behavioural models behind the wrappers.
     - bench runs that reuse freed cells, and two fills of all 1,024 cells in ``reset_each``
     - passes (workload, reset_all buffer fill)
   * - R17
     - ASAP7 scan flops have no reset pin, so only the synchronisers can assert a reset
       asynchronously.
     - minor
     - Synchronous resets from the synchronisers, clocks running during reset, and minimum lengths in
       cycles of each clock.
     - reset runs, four-state simulation with no unknown control output after reset
     - passes (reset runs, four-state check)
   * - R18
     - A supply mesh on M8 and M9 would rise above the top's M7.
     - minor
     - The top grid ends on M7, with its supply pins on the M7 straps.
     - ``routing.top_layer`` check, IR run
     - open
   * - R19
     - PIPE transmit timed at the pin with 350 ps of ``pclk`` insertion leaves about 30 ps, and the
       receive inputs with a 0 ps minimum delay need hold delay.
     - minor
     - An early clock on the transmit output registers and hold repair on the receive inputs, both in
       the offset table.
     - ``func`` timing at SS and FF at the top, offset table
     - partition: transmit registers at -41 ps (scheduled -40 ps since run 019) and receive
       registers at -135 ps at SS after the ECO of run 043 (-154 ps in run 042), the PIPE port
       budgets met in the full sign-off runs of runs 015, 019, 024 and 043; the top's ``func`` timing waits for
       its route; open
   * - R20
     - The write path from a partition to its far quad is about 1.0 ns at SS in RVT.
     - minor
     - One more register stage in the band for ports whose far quad is more than about 400 um away.
       Placed at SS every port misses, by 156 to 491 ps in run 011, so the stage belongs on all eight. It puts
       every write one slot later, and writers must book their lanes one slot later as well.
     - placed timing at SS at the top, workload and credit runs for the lane cost
     - open: with the stage, the lowest port of the workload run carried 601 to 624 per mille
       against 625 to 626 without it, because a writer that takes an idle lane leaves one more
       booked slot unused. The stage waits for a lane booking in which readers can use the slots in
       front of a writer.

Rows R1 and R19 have their partition results from run 043. R2 fails on the top's global route (run 018), and R18 and R20 wait for a route of the top.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - Eight ports each write a 4 KB TLP. Every writer takes the quad with the most free cells and keeps
       its lane while it can allocate there, so several long writes land in one quad whose four lanes
       then serve more than four streams, and their reads crowd the same quad again.
     - serious
     - Successive cells of a TLP go to successive quads, a lane is granted per cell, and a reader reads
       in the quad of its next cell.
     - workload with long TLPs on every port, assertion that cell n of a TLP lies in the quad after
       that of cell n-1 unless that quad was full
     - passes: egress_burst 998 to 1,000 per mille against 990
   * - S2
     - A Non-Posted TLP stores Posted number 5 and waits behind other Non-Posted TLPs while the partner
       has no NP credits, and 1,030 Posted TLPs pass. At its turn the Posted head is 1,035, and
       (5 - 1,035) mod 2048 = 1,018 lies in 1 to 1,024, so it is held though every older write has
       gone. If Posted traffic then stops, it waits forever, because the sticky bit marks only heads.
     - serious
     - Order numbers are replaced by release counters per egress port and behind counts per Posted
       TLP, which cannot wrap.
     - Murphi commit and queue model, ordering run with a long NP credit stall while more than 1,024
       Posted TLPs pass
     - passes (ordering)
   * - S3
     - A flit of eleven 20-byte TLPs brings 22 units in 16 cycles. If the lanes hold the port back for a
       few cycles, the 8-entry FIFO fills in mid-flit after the first TLPs have been pushed and routed,
       so the flit can be neither taken whole nor dropped cleanly.
     - serious
     - A unit store of 30 entries before the FIFO admits units as they come and keeps three entries
       for verdicts. The first refused unit drops the whole flit: its units still in the store are
       cut back, and the top rewinds those that left at the bad verdict. (A first form took or
       dropped each flit whole at its first beat, against 30 free entries of 32.)
     - overload runs with 16-byte and 20-byte TLPs and a stalled core side, assertion that the store
       never overflows
     - passes (overload)
   * - S4
     - A 528-byte write has units 12 to 14 of cell 3 in flit k and unit 15 in flit k+1. When flit k+1 is
       bad, the rewind discards the incomplete cell, and the replay brings only unit 15, so cell 3 is
       written with three stale units.
     - serious
     - The complete units of the open cell are kept at every flit boundary and sent again, marked
       resent, before the replay.
     - Murphi replay model, bench error run with a bad flit that splits a cell
     - passes (errors run phase)
   * - S5
     - The plan caps the receive header credits in flight at 12. Over a 96-cycle credit loop that lets a
       port take one TLP every 8 cycles, and a stream of 64-byte writes reaches only 54% of the link.
     - serious
     - Each class has its own allocation, and the Posted default of 28 covers the measured loop of up
       to 104 cycles at one TLP every four cycles. The cap counts only the header credits ahead of the partition's unit store, 24
       less the entries in the store, whose loop of about 55 cycles does not bind the rate.
     - workload runs with 16-byte and 64-byte writes
     - fails: credits_full_rate 920 per mille against 990 (run 049)
   * - S6
     - A reset of port 3's PIPE clock domain arrives in the middle of a 4 KB write with 40 cells
       allocated and no verdict to come. Nothing frees those cells, the write position or the port's
       byte-fix entries, so each such reset leaks cells until the buffer runs dry.
     - serious
     - On ``sts_port_reset`` the top frees the port's uncommitted cells and entries, clears its write
       position and drains its queues, and raises ``cfg_port_clean`` only after that and after any
       committed cell that holds one of the port's entries has been freed.
     - reset run with a port reset in the middle of a long TLP, checking that every cell returns to the
       pools
     - passes (reset_each)

Review of the lane booking policy
=================================

The lane booking of run 020 let a reader book the lane that ends with its stream up to eight slots
ahead, and gave a writer that lost its quad's round robin the first unclaimed quad in the same
cycle. Its review worked the cases below through the RTL and the specification. The change was
reverted because of R21 and R22, so those rows hold for any later form of it. R23 was a fault of
the design without the booking, fixed in run 027.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R21
     - With the second chance, each pool's allocate enable follows the write round robin, a search
       for an unclaimed quad and an 8-way pick: 16 gates and 1,928 ps at SS with ideal wires,
       against 10 gates and 1,127 ps before, in a loop that must close in one 1.0 ns cycle.
     - serious
     - No arbitration result may feed a pool's enable. A contested quad and its overflow quad can be
       found from the claims alone, beside the round robin, which then only picks the port.
     - placed timing at SS at the top, allocate loop group
     - change reverted (run 020)
   * - R22
     - Booking ahead takes a landing place up to four cycles before the stream starts (3.4 on
       average at full load), so a place is held about 22.4 cycles and 20 places carry about 0.89
       units a cycle against the 0.92 of a full link.
     - serious
     - Derive the place loop with the start delay: about 22 places, or book ahead only while the
       port has its units plus four places free.
     - ``egress_burst`` and workload runs
     - change reverted (run 020)
   * - R23
     - A read request that is pending when port N goes down is still taken, since the request
       ignores the port's reset. The top raises ``cfg_port_clean`` two cycles after the departure,
       the partition takes ``egr_*`` again about ten cycles later, and the cell's last units arrive
       11 to 14 cycles after the grant (15 to 18 with a start delay of four), so up to four stale
       units of a TLP can reach the new link, and their returns lift the landing count above 20.
     - serious
     - Mask the request with the port's reset, and withdraw a request that has no grant three
       cycles later. Reads granted until then are lost: their cells are read and freed, and no unit
       of them is sent on ``egr_*``. This replaces counting a TLP in flight until its last unit,
       which would have delayed every credit return by the read latency.
     - ``reset_each``: ``pclk6_rst_n`` at its minimum length while the read of the last write
       queued for port 6 waits for landing places or has just been granted, with the link brought
       up again
     - fixed in RTL (run 027); ``reset_each`` failed in two of its four rounds before the fix and
       passes all four after it (run 028)
   * - R24
     - A writer yields its lane to a reader whose request was just taken even when that reader's
       stream does not end five slots ahead, so the writer loses a cycle that the rule in Requests
       that meet does not call for.
     - minor
     - Qualify the yield with the reader's registered busy count.
     - lane arbiter assertions
     - change reverted (run 020)
   * - R25
     - The second-chance rule did not say that the unclaimed quad must also be open, nor from which
       cycle its ``(port + cycle) mod 4`` counts.
     - minor
     - State both in Requests that meet.
     - review of the interface specification
     - change reverted (run 020)

Lane arbitration at full load
=============================

These rows come from the search for a lane policy within R21 and R22 (run 026). Both hold for the
design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R26
     - Every port writes 64-byte TLPs to the next port at the full link rate, with 48 Posted header
       credits so that no partner waits for credits. Each stream has 7.8% of its slots to spare at
       92% lane load, but readers lose about 10% of theirs to other readers of the quad and to lanes
       that end after their stream, so the lowest port carries 888 per mille against the 990 of
       ``credits_full_rate``.
     - serious
     - None yet. A second reader a quad lifts the lowest port to 930, but in every form tried it
       deepens the read booking loop (R27), and booking ahead runs into R22.
     - ``credits_full_rate``, and the same run with 48 Posted credits as a measurement
     - open, 909 per mille at 24 credits and 881 at 32 or 48, where the writers fall behind and
       flits are replayed (run 032). A common four-slot frame for four-unit streams loses on the
       workload in a cycle model and was not built (run 032).
   * - R27
     - The read booking loop (lane bookings, a reader's lane choice, the quad's round robin, the new
       booking) is single-cycle like the allocate loop and deeper: 13 cells and 1,282 ps against 10
       cells and 1,020 ps for a pool's allocate enable, in a synthesis of the lane arbiter alone at SS
       with an ideal clock and no wires.
     - serious
     - None yet. The loop must be timed with the allocate loop, and any change to the readers must be
       measured against it.
     - placed timing at SS at the top, with a group for the read booking loop
     - open, from synthesis only: 15 cells and 1,270 ps against 9 cells and 1,003 ps at
       ``b63af59`` (run 032)

Transmit pace and receive credits at the ports
==============================================

These rows come from the port faults mended in run 049.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R28
     - Eight ports whose TLPs read cells of quad 0 in the same few cycles, all urgent, with one lane of
       the quad free a cycle. Port 3 is served last, six slots late, while the start gate leaves it
       units in hand for three, so its link goes a cycle without a unit inside a TLP.
     - serious
     - None yet. The top reads later cells ahead of other readers and writers, their descriptors
       ahead of its other descriptor reads and their byte fixes ahead of them (R31), but a shared
       quad gives n readers 4/n of the link. Larger start gates, a deeper egress FIFO, waited-first
       arbitration and lookahead reads that yield to a later cell's fetch each cost ``egress_burst``
       or other runs more than they gave. A bound needs the lane arbiter to admit a new TLP to a
       quad only while the TLPs in progress there leave it lanes.
     - ``workload`` (window and random TLPs after it), the egress pace monitor
     - open: the window falls at 4.007 us (port 3) at the sign-off seed and bench seeds 4 and 5;
       random TLPs after it do not fall at seeds 1 to 5; the monitor reads up to 12 slots late
   * - R29
     - 36-byte writes from one port to one port with 48 Posted headers allocated. The partner spends
       its credits at 1.23 units a cycle against the one unit that the core side takes, and the unit
       store refuses flits that arrive within the credits advertised: 104 to 126 Naks in 8 us and
       497 to 599 per mille.
     - serious
     - A receive header cap for each class (24 less the entries in the unit store, counted ahead of
       the TLPs gone from it) and a unit store of 30 entries. Three classes that burst at once can
       still be refused, Naked and replayed, with nothing lost.
     - ``credits_full_rate`` at 48 Posted headers, ``overload``
     - passes: 610 to 658 per mille with no Nak, ``overload`` with no Nak (run 049)

Egress read engine
==================

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R30
     - One-cell TLPs of several classes from one port to another, such as reads and completions from
       port 4 to port 5. The read engine had one lookahead, which followed the class granted last, so
       a grant of another class read its chain afresh and the port granted one TLP every seven
       cycles, 2.35 TLPs a flit against the four that one cell every four cycles gives.
     - serious
     - A lookahead for each class. The scheduler grants the other classes while one class waits for
       its next head, and the engine hands back one head a cycle with its class.
     - ``egress_burst +class_mix``
     - passes: 4.48, 4.94 and 4.69 TLPs a flit in cases a, b and c
   * - R31
     - Random TLPs with corrected data bytes, port resets or link restarts. A fixed later cell's
       lookup started when its descriptor came back, two to six cycles before the cell was due, and
       takes at least seven, so the cell was asked for up to five cycles late. The lanes turned that
       into four to seven lost slots, more than the start gate covers, and the link paused inside a
       TLP.
     - serious
     - While a TLP's ingress port holds a byte-fix entry, the read engine fetches five cells ahead
       instead of three and asks for the TLP's first cell only once the next three descriptors are
       back and their lookups answered.
     - the last random phases of ``reset_each``, ``drain`` and ``errors``
     - passes at every phase seed from 1 to 12 in each of the three runs (2 to 5 of 12 fell before)
