Run 035: testbench checks for surviving mutants, a drain check by phase, and the overload rejection
====================================================================================================

This run changes the top's testbench only. Everything was run on the RTL of ``b63af59``, which
it does not change. The testbench gains checks for the mutants that survived the scratch runs of
run 028, a new run ``drain`` that takes a port down at set points of a long read, and a corrected
rule for replays in ``overload``. ``drain`` fails on this RTL, as described below, so the bench now
fails in ``credits_full_rate`` (unchanged) and ``drain``.

Mutants and their checks
------------------------

Coverage and mutants need every run to pass, which ``credits_full_rate`` and now ``drain`` do
not. As in run 028 we ran them from scratch copies of the design files and the two sign-off
configurations outside the repository, with those runs left out of the bench list and the
testbench copied aside so that later edits could not reach the build. These are not sign-off
results.

.. list-table:: Scratch mutant runs, without ``credits_full_rate`` (and without ``drain`` after), simulator seed 1
   :header-rows: 1

   * - level and draw
     - bench of ``b63af59``
     - this bench
     - bar
   * - top, all modules
     - 22 of 30
     - 27 of 30
     - 26
   * - top, control logic
     - 13 of 20
     - 16 of 20
     - 14
   * - partition, all modules
     - 23 of 30 (1 more proved equivalent)
     - 23 of 30 (1 more proved equivalent); 25 of 30 expected with the replay check below
     - 26
   * - partition, control logic
     - 12 of 20
     - 12 of 20
     - 14

Scratch coverage of this bench, from the same configurations (we did not repeat it for the bench
of ``b63af59``):

.. list-table:: Scratch coverage, without ``credits_full_rate`` and ``drain``
   :header-rows: 1

   * - level
     - lines
     - branches
     - bar
   * - top
     - 97.98% (3,582 of 3,656)
     - 96.87% (1,673 of 1,727)
     - 90%
   * - partition
     - 99.16% (1,423 of 1,435)
     - 98.73% (702 of 711)
     - 90%

Both draws were the same before and after, since the RTL did not change. Of the top's 15
survivors before, the new checks catch eight:

.. list-table:: Survivors at the top level before, and the check that now catches them
   :header-rows: 1
   :widths: 34 46 20

   * - mutant
     - check
     - result
   * - 2: ``fix_in_use_q[0]`` of port 4's ingress engine inverted
     - none found
     - survives
   * - 6: cell number bit 0 of port 1's extractor held at 0
     - flits for many queues (a fixed byte arrives wrong)
     - caught, ``latency``
   * - 10: byte-fix release of entry 1 of port 0 stuck at 1
     - byte-fix entries of every port
     - caught, ``errors``
   * - 12: replay SRAM select of port 7 inverted
     - none; the same select is used to store and to replay a flit, so the mutant swaps the two SRAMs and nothing else
     - survives
   * - 13: sequence syndrome bit 5 of port 5 inverted
     - sequence number corrected on every port
     - caught, ``errors``
   * - 15: FEC failure flag of port 7 inverted
     - uncorrectable check bytes
     - caught, ``errors``
   * - 23: next row of bank 2 of port 5's unit store
     - none; bank 2 is never below the first bank written, so it never takes the next row
     - survives
   * - 27: free of row 153 of quad 3 on the first free port
     - two buffer fills
     - caught, ``reset_each``
   * - 91: a write enable of port 1's unit store stuck at 1
     - none; as far as we can tell from the RTL it only writes entries that are free
     - survives
   * - 95: port-clean synchroniser of port 2 stuck at 1
     - port resets with TLPs queued (framing error on port 2 in a private run); the scratch run saw it first as a missed flow-control turn on port 6 in ``ordering``
     - caught, ``ordering``
   * - 96: park of port 5's ingress engine in HANDOVER
     - flits for many queues
     - caught, ``latency``
   * - 102: ``splice_count != 1`` of port 4's scheduler
     - none found
     - survives
   * - 105: fix use of egress port 5 on every unit
     - none; the fixes then also come with units 1 to 3, where ``egr_cell_start`` is low and the partition takes none
     - survives
   * - 107: DLP correction of port 3 held on
     - none found
     - survives
   * - 109: credit read of port 5's commit
     - flits for many queues (credits after the restart)
     - caught, ``latency``

Each check below was written from the specification. Where a check is named after a survivor, the
mutant only showed us which port or case the bench had left out.

**Byte-fix entries of every port.** ``errors`` ends with a phase on all eight ports at once. The
Completion credits of ports 3 and 4 are used up, and every port sends a completion with fixed
bytes in cells 1 and 2 that then waits in a queue, so that both of the port's entries are in use
(Byte fixes in the specification). A fixed cell in the port's next flit must be Naked. When the
credits return, every port sends two fixed cells again, now to egress port p + 3, which must be
taken and arrive corrected. Each partner takes 16 Completion headers in this run, so that 16
fillers use up a port's credits instead of 64.

**Sequence number corrected on every port.** A corrected byte 237 and, in the next flit, a
corrected byte 236 leave the raw sequence number out of order while the corrected one is in order,
so each flit must be taken (Checkpoint and rewind). ``errors`` had this on port 2 with both bytes
corrected in one flit, where a fault that misses one of them is hidden by the other.

**Uncorrectable check bytes.** Two bad bytes in the two FEC check bytes of one codeword (values 01
and 02 at bytes 252 and 255, 250 and 253, 251 and 254) leave the CRC intact, and the syndromes
point to position 108 or 109, which no codeword has, so the flit must be rejected (FEC). With an
uncorrectable codeword in the TLP bytes the CRC fails as well, so the flag was never needed.

**Flits for many queues.** ``latency`` now has every port send seven reads and seven completions
to fourteen queues in one flit and, at once, six reads and a completion with a corrected data byte
in the next. The lists of the first verdict outnumber the commit engine's slots, so it walks the
rest from their descriptors, and the second verdict, which carries a fix, meets it still busy. All
must arrive, and after every link restarts each partner must see its whole allocation advertised,
since no credit is in use any more (Receive credits). The Non-Posted allocations rise to 13
headers for this, 1,019 cells in all.

**Unsupported Request behind a stalled link.** ``latency`` also has every partner take no beats
while six completions come to its port and the port's own request to itself is dropped. The UR
completion must go out between two TLPs once the partner takes beats again (Drops and Unsupported
Request completions).

**Port resets with TLPs queued.** In ``reset_each`` each partner now takes no beats from the start
of its long TLP until its port reset, so 4 to 41 TLPs are queued for the port when it resets
(seed 1). None may reach the link that comes up after the reset (Port reset cleanup), which holds
the link down until they are drained.

**Two buffer fills.** ``reset_each`` fills all 1,024 cells twice, so every cell that the first fill
used and freed must be allocated again.

**Flow-control turn.** Every partner checks that each class has an update at least once in every
nine flits of the switch while the link is up (Flow control updates).

At the partition level the new checks catch two survivors of the bench of ``b63af59``, a
syndrome bit of the byte 237 check (the corrected sequence number) and ``in_tlp`` of the core
egress (the UR completion behind a stalled link). Two mutants that ``errors`` caught before, write
enables of ``u_replay0``, survived with this bench, because the partner's rejected flits of the
switch now fall into slots 16 to 31. The bench therefore also rejects one flit of each replay SRAM
at port 4 (``lp_rx_corrupt_bank``). That check came after the scratch run. In a private build of
the partition's mutated netlist with the final bench both mutants fail ``errors``, and the run
passes without a mutant, so we expect 25 of 30. The other partition survivors (a CRC enable, the
flow-control class pick, the read reset of the ingress FIFO, the core-side reset synchroniser, a
cell number compare of the extractor, and eight in control logic) were not examined.

Drain while a port is down
--------------------------

The drain check of ``routing`` passed only because of where in a read the link happened to fall.
With random initial values in the simulator (``+verilator+rand+reset+1``) it fails on this RTL, 71
TLPs queued for port 3 and every source short of credits, as in run 028.

The new run ``drain`` fixes the point in the read. Port 1 sends a 2 KB write to port 3, which the
switch reads out to port 3's link as soon as it is spliced. A read, two completions and a write from
ports 0, 4, 5 and 6 follow it into port 3's queues. Port 3's partner then restarts and stays in INIT1,
and while the link is down every source must have all its credits back within 1,000 cycles
(Scheduler in the specification, and design review R9). The restart comes at the write's splice
(its read has started, none of it has reached the partner), 40 cycles later and 100 cycles later.
Three more rounds put a 2 KB write from port 2 ahead of it on a link whose partner takes beats half
the time, and restart once the partner has taken 6, 7 or 8 payload flits of that write. The write
from port 1 is then read while the one ahead of it is still on the wire.

On ``b63af59`` four rounds pass and the two with the port 1 write read behind 6 or 7 flits of the
write ahead fail, from simulator seed 1 (the second round lists the same five sources)::

    [3315000] port 3 down 100 cycles after the splice: link down 138 ns after the splice of the 2 KB write, 4 payload flits taken
    [3350000] port 3 down 100 cycles after the splice: every source has its credits back 35 cycles after the link fell
    [3905000] port 3 down behind a write 6 flits in: link down 88 ns after the splice of the 2 KB write, 6 payload flits taken
    [4405000] ERROR: port 3 down behind a write 6 flits in, 500 cycles later: port 0 class 1 has 7/8 credits after traffic, allocation 8/8
    [4405000] ERROR: port 3 down behind a write 6 flits in, 500 cycles later: port 1 class 0 has 23/128 credits after traffic, allocation 24/256
    [4405000] ERROR: port 3 down behind a write 6 flits in, 500 cycles later: port 4 class 2 has 7/60 credits after traffic, allocation 8/64
    [4405000] ERROR: port 3 down behind a write 6 flits in, 500 cycles later: port 5 class 0 has 23/248 credits after traffic, allocation 24/256
    [4405000] ERROR: port 3 down behind a write 6 flits in, 500 cycles later: port 6 class 2 has 7/64 credits after traffic, allocation 8/64
    [4995000] port 3 down behind a write 7 flits in: link down 121 ns after the splice of the 2 KB write, 7 payload flits taken
    [6166000] port 3 down behind a write 8 flits in: link down 172 ns after the splice of the 2 KB write, 8 payload flits taken
    [6295000] port 3 down behind a write 8 flits in: every source has its credits back 129 cycles after the link fell

In the failing rounds the write ahead was open on the link when it fell, so its rest was dropped as
it arrived, and its credits came back. The write from port 1 had its first cell requested before
the link fell, so the read engine reads it to its end, but it was not the TLP open on the link, so
the partition keeps its units for the next link, as Scheduler in the specification has it. Its
2,064 bytes do not fit in the landing buffer and the egress FIFO, the read waits for places, and
the TLPs behind it wait too. The specification leaves this case open: a TLP behind the open one
"either goes out whole once the link is up again or is dropped with the restart" (Link
initialisation), while R9 needs the credits back while the link is down. The run stays in and fails
until the design discards or drains such a TLP.

The overload rejection
----------------------

With back-to-back APB transfers, ``overload`` failed from some seeds in run 028 (``port 3: a
replayed flit was rejected again``, from seeds 1, 5 and 7). On ``b63af59`` with back-to-back
transfers it fails from simulator seeds 6 and 18 of 1 to 20 (``+verilator+seed+N``), and passes from
all 16 seeds tried with the old timing. We
traced seed 6 with a probe bound into port 3's partition in a private build (not committed), which
printed the unit store's count at each flit's first beat, every refused unit and the lane grants of
port 3 in each 16 cycles::

    [2598000] port 3 partner: sends payload flit 19
    PROBE 2602000 P3 beat0 store=17
    PROBE 2605000 P3 drop store=19
    PROBE 2608000 P3 core: 3 grants in 16 cycles
    PROBE 2624000 P3 core: 2 grants in 16 cycles
    [2630000] port 3 partner: good flit seq 33 payload 1 init 0 ack 1/18 nak 1 fc 1:0/73/256
    [2630000] port 3 partner: replays payload flit 19
    PROBE 2634000 P3 beat0 store=13
    PROBE 2640000 P3 core: 8 grants in 16 cycles
    PROBE 2647000 P3 drop store=18
    [2790000] port 3 partner: replays payload flit 19
    [2822000] port 3 partner: good flit seq 43 payload 1 init 0 ack 1/19 nak 0 fc 1:0/135/256
    [4158000] ERROR: port 3: a replayed flit was rejected again 1 times

Port 3 sends 16-byte messages, one unit each, at 0.92 units a cycle, and the top grants its
one-unit cells at 2 to 8 in 16 cycles, because it grants a port's one-unit cells two cycles apart
(Latency budget in the specification) and the other three ports load the lanes with 20-byte writes.
The store fills, and flit 19 is dropped with 17 entries in the store. The partner replays it 32
cycles later, when the store still holds 13, and the replay is refused again as the store fills
within the flit. The partner holds back on the Naks that follow until its guard of 16 cycles for
each flit outstanding plus 128 has passed, and its next replay of flit 19, at 2,790 ns, is taken.
The store had more room for the replay than for the dropped flit, which is what the specification
promises ("the replay finds the room that the bad flit had", Unit store), and a replayed flit
that is lost again is sent once more at the next Nak (Ack, Nak and replay). Nothing in the
specification says that a replay is taken when it comes this soon, so the bench was wrong.

The bench now fails only a replay that is rejected again although it came 256 cycles or more after
the previous copy of its flit. By then a store of 32 entries that the top empties at one unit every
two cycles is empty, and a replayed flit that finds the store nearly empty is always taken. In
``overload`` every replay rejected again is still counted and printed. With this rule every run
uses back-to-back APB transfers, and ``overload`` passes from seeds 6 and 18 as well.

Both new partner checks were seen to fail. In a private copy of the bench with the limit at 16
cycles instead of 256, seed 6 gives
``[2790000] ERROR: port 3: flit 19 rejected again, though its replay came 32 cycles after the copy
before``. The flow-control turn failed in the scratch mutant run on top survivor 95
(``port 6: switch sent no update of class 2 in nine flits``), and passes in every run without a
mutant.

Run time
--------

The runs are not under 40 s. The sign-off run (``signoff run signoff/grasswren.toml --only
lock,design,bench -j 2``) reported ``the runs took 48 s in all`` on the bench of ``b63af59`` at
the start of this work, at a load average near 5, and ``42 s`` on this bench at a load average near
3. With one run of each build at the same time, as in run 028, the old bench took 39.2 s and this
one 42.9 s, so most of the difference between the two sign-off runs came from the load.

The simulated time went from 139 us to 143 us. ``drain`` adds 6 us, ``errors`` 3 us, ``latency``
1 us and ``reset_each`` 1 us (its second fill), while ``routing`` and ``ordering`` are 2 us shorter
and ``workload``, ``overload`` and ``credits_full_rate`` 1 us each. The changes that take time out
leave out no check:

* Every run uses back-to-back APB transfers, now that ``overload`` no longer fails on an early
  replay (above). Each transfer is one ``apb_clk`` cycle shorter, which is all that changed in
  ``routing``.
* The partners of ``ordering`` take 16 Non-Posted and 16 Completion headers instead of 64, and
  those of ``errors`` 16 Completion headers, so that a held class is used up with 16 fillers.
* The scoreboard keeps its count of open expectations as TLPs are sent, finished and relaxed,
  instead of walking every pending TLP after each change. This matters during the buffer fill of
  ``reset_each`` with about 1,000 TLPs pending, and changes no simulated time.
* ``drain`` waits 500 cycles for the credits while the link is down, over three times the 146
  cycles that the slowest passing round needed.

We profiled ``routing`` with ``perf``: the partners, the scoreboard and the codecs of the bench take
under a tenth of the time, and the rest is the RTL, so the remaining time goes with the simulated
time. The largest runs are ``routing`` (8 upstream rounds of the route matrix, the 16 restarts and
the four longest TLPs), ``reset_each`` and ``apb``, whose checks we kept whole.

.. list-table:: Simulated time and wall time per run, simulator seed 1
   :header-rows: 1

   * - run
     - simulated, ``b63af59``
     - simulated, now
     - sign-off run, ``b63af59``
     - sign-off run, now
     - side by side, ``b63af59``
     - side by side, now
   * - ``workload``
     - 6 us
     - 5 us
     - 2.10 s
     - 1.44 s
     - 2.34 s
     - 2.02 s
   * - ``latency``
     - 4 us
     - 5 us
     - 1.17 s
     - 1.38 s
     - 1.32 s
     - 1.75 s
   * - ``errors``
     - 11 us
     - 14 us
     - 4.21 s
     - 3.92 s
     - 2.71 s
     - 3.80 s
   * - ``ordering``
     - 16 us
     - 14 us
     - 6.11 s
     - 3.64 s
     - 4.53 s
     - 4.68 s
   * - ``routing``
     - 38 us
     - 36 us
     - 12.96 s
     - 11.95 s
     - 10.38 s
     - 9.71 s
   * - ``drain``
     - \-
     - 6 us
     - \-
     - 1.95 s
     - \-
     - 1.78 s
   * - ``reset_each``
     - 17 us
     - 18 us
     - 8.09 s
     - 5.14 s
     - 4.81 s
     - 5.02 s
   * - ``reset_all``
     - 12 us
     - 12 us
     - 3.44 s
     - 3.56 s
     - 3.02 s
     - 3.20 s
   * - ``overload``
     - 5 us
     - 4 us
     - 1.53 s
     - 1.13 s
     - 1.73 s
     - 1.41 s
   * - ``credits_full_rate``
     - 6 us
     - 5 us
     - 1.67 s
     - 1.69 s
     - 1.70 s
     - 2.26 s
   * - ``egress_burst``
     - 6 us
     - 6 us
     - 1.83 s
     - 1.95 s
     - 2.15 s
     - 2.20 s
   * - ``apb``
     - 18 us
     - 18 us
     - 4.62 s
     - 4.56 s
     - 4.50 s
     - 5.08 s
   * - all
     - 139 us
     - 143 us
     - 47.7 s
     - 42.3 s
     - 39.2 s
     - 42.9 s

What was not checked
--------------------

* Sign-off coverage and mutants, and the gate-level runs, which need every run to pass. The
  scratch runs leave out ``credits_full_rate`` and, after, ``drain``, so no check of those two
  runs counts in them, and the scratch run after used the bench before its last three changes (the
  replay of both SRAMs, the 1,000-cycle wait in ``drain`` and two helper functions folded into
  their callers).
* Scratch coverage before this work, at both levels, and scratch coverage after at the partition
  level.
* The new checks from simulator seeds other than 1, except ``overload`` (seeds 1 to 20) and
  ``drain``, which fails in the same two rounds from seeds 2 and 3 (``+verilator+seed+N +seed=N``).
* Whether ``drain`` passes on a read engine that discards or drains the TLP kept behind the open
  one. No such RTL was at hand, so the run has only been seen to fail.
* The top survivors 2, 102 and 107, and the partition survivors listed above.

On the main line
----------------

With the latency changes of run 033 and the packer rule of run 034 merged, the partner's new
flow-control check failed in ``ordering``::

    [13017000] ERROR: port 3: switch sent no update of class 1 in nine flits

The same bench on the main line without the packer rule failed in the same way, and without run
033's RTL it passed, so the new timing exposed it. The cause is in the flit builder's choice of
class, as the specification then stated it: the first and fifth flit of every nine take the class
sent longest ago, Posted first on a tie. When Non-Posted and Completion tie as oldest at the fifth
flit, Non-Posted goes, and with the other flits taken by moving classes the Completion update
waits until the next first flit, nine flits later. A small model of the rule over random patterns
of moving classes gives nine flits as the longest gap, and eight once a class left out of eight
flits takes the next one. The flit builder now does that, and the specification (Flow control
updates) says so. The sign-off bench of the main line with the change::

    OPEN  bench        23 of 24 items passed, 186 s
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3680000] ERROR: 64-byte writes at full rate carry 900 per mille, below 990
    figures: bench_link_utilization_permille=776 bench_queue_latency_cycles=23

The change is in the partition, whose layout of run 036 was built before it.

Scratch repeat on the main line
-------------------------------

The same scratch runs (coverage and mutants without ``credits_full_rate``, simulator seed 1, not
sign-off results) were repeated on the main line at ``9240e2e``, whose RTL holds runs 033 and 034
and the flow-control rule, so both draws differ from the ones above.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all modules (bar 26)
     - mutants, control logic (bar 14)
   * - top
     - 98.4%
     - 97.5%
     - 27 of 30
     - 13 of 20
   * - partition
     - 99.0%
     - 98.9%
     - 25 of 30 (1 more proved equivalent)
     - 13 of 20

The survivors, as the command names them::

    top       2 (all)   gw_ingress_engine.sv:1414  fix_in_use_q[0] of port 4 inverted
    top      12 (all)   pp_tx_flit_builder.sv:260  seq[4] of port 7 inverted in the beat bank
    top      23 (all)   pp_rx_unit_store.sv:47     row + 1 of port 5's bank 2
    top      90 (ctrl)  pp_rx_unit_store.sv:117    take_a || take_b || take_c stuck at 1, port 1
    top      94 (ctrl)  gw_sync.sv:13              port 2's clean synchroniser stage 2 stuck at 1
    top      96 (ctrl)  gw_ingress_engine.sv:1123  slot_tlps_q[12] of port 5 stuck at 0
    top      98 (ctrl)  gw_egress_engine.sv:397    rd_start && !rd_want_next stuck at 0, port 3
    top     103 (ctrl)  gw_egress_scheduler.sv:259 splice_count != 1, port 4
    top     106 (ctrl)  gw_egress_engine.sv:848    unit_q == 0 stuck at 1, port 5
    top     108 (ctrl)  pp_rx_fec_decode.sv:203    DLP byte correction condition stuck at 1
    part      7 (all)   pp_rx_crc.sv:43            beat_last stuck at 1 in the CRC difference
    part     16 (all)   pp_tx_flit_builder.sv:177  fc_class[0] inverted in fc_moved[fc_class]
    part     20 (all)   gw_async_fifo.sv:95        ingress FIFO read reset stuck at 1
    part     22 (all)   gw_reset_sync.sv:24        core reset synchroniser stage 2 stuck at 1
    part     27 (all)   pp_rx_extract_control.sv:474  position == 3 constant bit inverted
    part     90 (ctrl)  pp_rx_verdict.sv:455       judge_late stuck at 1
    part     91 (ctrl)  pp_rx_verdict.sv:336       !judge_abort stuck at 1
    part     97 (ctrl)  pp_rx_unit_store.sv:108    rank_b[0] stuck at 1
    part    101 (ctrl)  pp_core_egress.sv:139      unit_accept && !pass_unit stuck at 1
    part    104 (ctrl)  pp_rx_extract_control.sv:281  cell_plus2[4] inverted
    part    106 (ctrl)  pp_rx_verdict.sv:340       link_state == INIT2 stuck at 1
    part    109 (ctrl)  pp_link_control.sv:141     good_flit inverted for partner_ack_seq

The top's draw of all modules now meets its bar in the scratch run. Control logic misses by one
mutant at both levels and the partition's draw of all modules by one, so these survivors need
better tests before the sign-off mutant check can pass, once ``credits_full_rate`` does.
