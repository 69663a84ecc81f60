Run 038: testbench checks for surviving mutants, and the bench's run time
==========================================================================

This run changes the testbench only, on the RTL of ``9f1a034``, which it leaves as it is. The
bench gains six checks, each written from the specification for a case that the surviving mutants
of run 035 showed the bench had left out, and its twelve runs take 139.0 us of simulated time
instead of 144.0 us. ``credits_full_rate`` still fails at 900 per mille, so coverage and mutants
were again run from scratch copies of the design files and the two sign-off configurations under
``build/scratch``, with that run left out of the bench list and the testbench copied aside. These
are not sign-off results.

Survivors at the start
----------------------

The scratch mutants at ``9f1a034`` (simulator seed 1) gave the same draw and the same survivors as
the repeat at ``9240e2e`` at the end of run 035: top 27 of 30 over all modules and 13 of 20 in
control logic, partition 25 of 30 (one more proved equivalent) and 13 of 20. The bars are 26 and 14
at each level::

    FAIL  mutants      1 of 2 items passed, 1705 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    OPEN  mutants      0 of 2 items passed, 1667 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

New checks
----------

Each check below was tried on the mutated design of the scratch run, rebuilt with the new bench and
run with ``+signoff_mutant=N`` for the mutant that led to it and with no mutant. All six pass on the
RTL, also from simulator seeds 2 and 3 in ``errors``, ``latency`` and ``reset_each`` and from seed 2
in ``routing`` and ``drain``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - mutant
     - check (run)
     - result on the mutant
   * - partition 27: ``position == 2'd3`` read as ``2'd1`` for the cell of a second unit in a beat
     - fixed byte in a cell that starts in the last beat of a TLP (``errors``)
     - ``port 6: TLP ... 68 bytes from port 4 ... corrupted, byte 64 is ae, expected bf``
   * - partition 91: ``!judge_abort`` stuck at 1
     - flit cut short before an idle flit (``errors``)
     - ``flit cut short before an idle flit: no Nak on port 0 after 3000 cycles``
   * - partition 109: ``partner_ack_seq`` taken when the flit is not good
     - Nak with a corrected ack sequence byte (``errors``)
     - ``completion replayed after a Nak with a corrected ack sequence: TLP ... not delivered``
   * - partition 106: ``link_state == INIT2`` stuck at 1 in ``as_up``
     - payload flit in INIT1 (``reset_each``)
     - ``port 5: switch acknowledged sequence 0, which was never sent``
   * - top 96: bit 2 of the TLP count of list 2, tag 0, at port 5 stuck at 0
     - third list of five under either flit tag (``latency``)
     - ``lists of five: not quiet after 3000 cycles, 4 expectations open``
   * - top 94: port 2's port-clean synchroniser stuck at 1
     - port reset with a long queue (``reset_each``)
     - ``port 2: TLP ... reached the link that came up after the port reset, though it was queued
       before it`` (95 errors)

**Fixed byte in a cell that starts in the last beat of a TLP.** Every port sends a 68-byte
completion behind one NOP, so its last beat holds unit 3, the end of cell 0, and unit 4, the only
unit of cell 1 (TLPs, units and cells). A correction at flit byte 68 falls on unit 4 and must be
applied to cell 1 (Byte fixes).

**Flit cut short before an idle flit.** Every port sends a one-flit completion whose flit is cut
after 10 beats by the start of an idle flit, whose first beats are all zero. A start before 16 beats
ends the flit as bad, and a bad flit raises a Nak (Verdict), so the flit must be Naked before the
partner's replay timer, not after 4,096 cycles. The existing case cut a flit that a payload flit
followed.

**Nak with a corrected ack sequence byte.** Port 5's partner rejects the first flit of a 1 KB
completion, and the flit that carries its Nak has a single-byte error in byte 238 that leaves the
raw ack sequence two ahead of the true one. A correction in bytes 236 to 255 never makes a flit bad,
and only the DLP of a good flit is used (Data link payload, Verdict), so the switch must replay from
the rejected flit and the completion must arrive.

**Payload flit in INIT1.** Port 5's partner restarts, so that its next payload flit is sequence 0,
and then stays up while ``pclk5_rst_n`` restarts the switch's side. Once the switch sends init flits
the partner sends a completion in payload flit 0, the sequence that the switch expects after the
restart. Only an init flit is acted on in INIT1 (Link initialisation), so the completion must never
arrive. It is lost with the partner's own restart that follows.

**Third list of five under either flit tag.** Every downstream port ends two flits in a row with a
request, a completion and five messages to three queues, the second flit starting with the end of a
completion that the first started. Each flit's third list then holds five TLPs, and the two flits
carry both tags. The splice of every list must show its count on ``sb_enq_count`` (Sideband
outputs), which the scoreboard adds up against the TLPs delivered.

**Port reset with a long queue.** Port 2's partner takes no beats while every other port sends it
eight reads and eight completions of 16 bytes, 112 TLPs, and ``pclk2_rst_n`` asserts once all are
spliced. The link stays in DOWN until the top has drained the queues (Port reset cleanup), so none
of the 112 may reach the link that comes up. With the mutant the link leaves DOWN as soon as the
reset ends, before the queues are empty. The ``reset_each`` case before it had 8 to 15 TLPs queued
for port 2, which the top drained before a new link could come up.

Survivors without a check
-------------------------

Five survivors change no output under any input, as far as we can show from the RTL:

* Partition 7 (``beat_valid && beat_last`` read as ``beat_valid`` for the CRC difference and zero
  flag). Both registers are read only while ``close_q`` is high: the decoder's start, the clean
  judgement, and through ``intact``, whose other uses are masked by ``judge_abort`` or take
  ``crc_remainder``. ``close_q`` is high only in the cycle after an edge at which
  ``beat_valid && beat_last`` held, at which edge both versions load the same values. The mutant's
  extra loads at other beats are overwritten before the next read.
* Partition 97 (``rank_b[0]`` stuck at 1 in bank 2's ``take_b``). A second unit is written only
  with a first: ``x_b_valid`` implies ``x_a_valid``, because both are loaded together and
  ``cont_b`` implies ``cont_a``, and a resend writes unit a always. So ``write_b`` implies
  ``write_a`` and ``rank_b`` is 1 whenever ``take_b`` can be true.
* Top 23 (``row + 1'b0`` in bank 2's next row). ``base_bank`` is always 0 to 2, so bank 2 always
  takes ``base_row`` and never the next row.
* Top 12 (``seq[4]`` inverted for ``beat_bank`` at port 7). The same bank bit selects the SRAM for
  storing a flit and for replaying it, and the read multiplexer follows it, so the two replay SRAMs
  swap their slots and nothing else. A slot is never read before it is written.
* Top 103 (``splice_count != 5'd0`` for ``list_head`` at port 4). The change sets the head counts
  to zero and their hold flag on a one-TLP Posted splice into an empty queue. The head counts are
  read only by a Posted grant with two or more queued, and the flag only when a fetched Posted head
  returns, which needs such a grant. Before either, a second Posted splice freezes the counts to
  head and sets the flag, and a grant of the single TLP clears the flag, in both versions alike.

The others remain:

* Top 108 (``dlp_fixed`` corrected in every cycle). After a corrected flit the decoder's issue stage
  rests on codeword 0 of the live syndromes, so the mutant adds a correction only when the next
  flit's first beats happen to point at byte 237 or 240 in the cycle before the late judgement. A
  check that a corrected byte 239 (the flow-control class) is used corrected did not catch it and
  was not kept.
* Top 98 (the lookahead kept after the last TLP of a class). The stale lookahead is repaired by the
  snoop of the next tail link into the same cell. Two checks that reuse the lookahead's last cell,
  with one-cell and with two-cell TLPs, did not catch it and were not kept.
* Top 106 (fixes sent with every unit of a fixed cell at port 5). The partition takes fixes only
  with ``egr_cell_start``. Three fixed cells in a row at port 5 did not show the early release of
  the fix register, and the check was not kept.
* Top 2 (``fix_in_use_q[0]`` of port 4), top 90 (the unit store of port 1 writes its next three
  places every cycle, which matters only with 22 of 24 entries in use), partition 16 (the
  flow-control class after a round in which neither other class moved), partition 20 (the ingress
  FIFO's Gray read pointer not reset, which stalls the writer only when 8 entries had been read
  modulo 16), partition 22 (the core reset synchroniser stuck, whose registers are cleared by the
  port hold or refreshed by the handshakes before a link comes up), partition 90 (the open cell of a
  late judgement, which we believe equivalent but could not show for every timing of a cut flit),
  partition 101 (the landing buffer's next place written every cycle, which matters only when all
  20 places are full: four stalled 256-byte completions to every port did not fill them, and the
  check was not kept) and partition 104 (cell numbers after a two-cell beat moved by 16).

Scratch mutants and coverage
----------------------------

.. list-table:: Scratch runs without ``credits_full_rate``, simulator seed 1
   :header-rows: 1

   * - level and draw
     - bench of ``9f1a034``
     - this bench
     - bar
   * - top, all modules
     - 27 of 30
     - 27 of 30
     - 26
   * - top, control logic
     - 13 of 20
     - 15 of 20
     - 14
   * - partition, all modules
     - 25 of 30 (1 more proved equivalent)
     - 26 of 30 (1 more proved equivalent)
     - 26
   * - partition, control logic
     - 13 of 20
     - 16 of 20
     - 14

The draws did not change, and the survivors after are the ones listed above less the six that the
new checks catch. Every bar is met in the scratch runs, the partition's draw of all modules with
no mutant to spare. With ``credits_full_rate`` left out, the partition's run also reports that
nothing fails under its pending rows for coverage and mutants::

    PASS  mutants      2 of 2 items passed, 1798 s          (top)
    FAIL  mutants      2 of 3 items passed, 1290 s          (partition)
            fail pending/*: nothing fails under the pending row port_partition:mutants: remove the row

.. list-table:: Scratch coverage of this bench, without ``credits_full_rate``
   :header-rows: 1

   * - level
     - lines
     - branches
     - bar
   * - top
     - 98.38% (3,651 of 3,711)
     - 97.47% (1,736 of 1,781)
     - 90%
   * - partition
     - 99.03% (1,424 of 1,438)
     - 98.88% (705 of 713)
     - 90%

We did not repeat the scratch coverage of the old bench. Run 035 gave 98.4% and 97.5% at the top and
99.0% and 98.9% in the partition for the same bench and RTL at ``9240e2e``.

Run time
--------

The sign-off bench check adds up the wall time of the twelve runs, and that sum moves with the
load on the machine. We therefore ran this bench and the bench of ``9f1a034`` one after the other,
each as ``signoff run ... --only bench -j 3``, twice, at load averages of 13 to 17 on 15 cores. The
old bench was also measured at the start of this work at a load average near 8. Each time is the
simulator's wall time in the sign-off log, and the sums are the ones that sign-off reports
(``the runs took 51 s in all``).

.. list-table:: Wall time per run (s) in sign-off bench runs, and simulated time (us)
   :header-rows: 1

   * - run
     - old, load 8
     - old, first pair
     - new, first pair
     - old, second pair
     - new, second pair
     - simulated, old
     - simulated, new
   * - ``workload``
     - 1.65
     - 1.98
     - 1.42
     - 1.99
     - 2.20
     - 5.4
     - 5.4
   * - ``latency``
     - 1.55
     - 1.27
     - 1.87
     - 1.85
     - 2.01
     - 4.9
     - 5.3
   * - ``errors``
     - 4.92
     - 4.92
     - 3.96
     - 4.87
     - 4.01
     - 13.8
     - 11.2
   * - ``ordering``
     - 4.55
     - 5.21
     - 5.27
     - 5.71
     - 5.68
     - 15.1
     - 15.1
   * - ``routing``
     - 10.78
     - 13.80
     - 12.02
     - 13.64
     - 12.60
     - 37.1
     - 34.4
   * - ``drain``
     - 1.81
     - 2.05
     - 1.33
     - 1.97
     - 1.58
     - 5.8
     - 4.1
   * - ``reset_each``
     - 5.39
     - 6.64
     - 5.27
     - 6.32
     - 6.82
     - 17.7
     - 19.3
   * - ``reset_all``
     - 3.23
     - 3.88
     - 5.11
     - 4.00
     - 4.10
     - 11.3
     - 11.3
   * - ``overload``
     - 1.22
     - 1.65
     - 1.48
     - 1.39
     - 1.46
     - 4.1
     - 4.1
   * - ``credits_full_rate``
     - 2.08
     - 1.98
     - 2.63
     - 2.10
     - 2.12
     - 5.4
     - 5.4
   * - ``egress_burst``
     - 1.96
     - 2.10
     - 2.01
     - 1.92
     - 2.04
     - 5.8
     - 5.8
   * - ``apb``
     - 5.74
     - 5.35
     - 4.62
     - 5.11
     - 5.85
     - 17.6
     - 17.6
   * - all
     - 44.9
     - 50.8
     - 47.0
     - 50.9
     - 50.5
     - 144.0
     - 139.0

The same run differs by up to 30% between two measurements (``reset_all`` 3.88 and 5.11 s for the
same 11.3 us), so the pairs show the cut only roughly. The first pair used the bench of a few
edits before the commit, whose runs took the same simulated time but for 16 ns in ``latency``.

The simulated time went from 144.0 us to 139.0 us. Most of the cut comes from three changes that
leave every check in place:

* The single-port cases of ``errors`` (CRC error, corrected bytes, cut flits, fix limits, kept
  units) run in groups of one case per port, with one wait for quiet per group instead of one per
  case, since each partition decodes, judges and rewinds its own flits. The fixed cell through every
  egress port goes out on all eight at once. ``errors`` takes 11.2 us against 13.8 us with the new
  checks included.
* In ``routing`` the writes and completions of 1,021 to 1,024 DW run beside the sixteen restarts of
  port 3, whose writes now come from ports 1, 5, 6 and 7, so that ports 2 and 4 carry only the long
  TLPs. Each long pair waits for its own ports to be quiet before the credit check. ``routing`` takes
  34.4 us against 37.1 us.
* ``drain`` sends only to port 3 and sets only port 3's window and bus range, three APB writes
  instead of 24. It takes 4.1 us against 5.8 us.

The new checks add 0.4 us to ``latency``, 1.6 us to ``reset_each`` and about 0.6 us to ``errors``.

The runs are not under 40 s: 47 to 50 s at this load, where the old bench took 51 s, and an
estimated 43 s at the load of the first measurement. A quarter of the simulated time waits for APB transfers, which take
6 to 8 ``apb_clk`` cycles each: the ``apb`` run (17.6 us, about 300 transfers), the 56 writes that
configure ``routing`` (4.6 us) and its three reads of the drop and UR counters (1.3 us each). The
rest is traffic that a check needs, such as the 200 mixed TLPs from the upstream port in
``ordering`` (6.4 us, bound by that port's link) and the eight upstream rounds of ``routing``
(1.8 us each, bound by the upstream port's egress link). We found no more waits that could be cut
without shortening a check. Leaving out port 0's window in ``workload`` and ``credits_full_rate``
would save 0.2 us each, but it moves their traffic and their figures (776 to 806 per mille in
``workload``), so we left it.

Findings that look like design faults
-------------------------------------

* The unit store (``pp_rx_unit_store``) holds 24 entries and refuses units one by one once fewer
  than three would stay free, where the specification (Unit store) gives 32 entries and takes or
  drops a whole flit at its first beat against 30 free entries. No run failed on it.
* The core ends of the flow-control and status handshakes (``u_our_fc_sync`` source,
  ``u_status_sync`` destination) and of the byte-fix release are reset by ``core_rst_n`` alone, while
  What each reset does in the specification lists the bundle handshakes of partition N among what
  ``pclkN_rst_n`` clears. We found no failing case, because the top ignores the port while
  ``sts_port_reset`` is high.

What was not checked
--------------------

* Sign-off coverage and mutants, and the gate-level runs, which need every run to pass. The scratch
  runs leave out ``credits_full_rate``, so no check of that run counts in them.
* The six new checks on mutants other than the one that led to each, except through the scratch run
  after, and the new checks from seeds other than 1 to 3.
* Top survivors 2 and 90 and partition survivors 16, 20, 22, 90 and 104 were examined in the RTL but
  given no check.
