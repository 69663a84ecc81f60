Run 047: transmit start gate, receive and byte-fix mends, and the partition rebuilt
==================================================================================

Run 045 left ``pipe_tx_valid`` falling inside TLPs in two bench runs (``workload`` 3 times,
``reset_all`` twice) and from some starts of four runs at gate level, and it listed three more
faults in the port logic: a byte fix held for a cell that was open at a partner's link restart,
extra Naks in the ``errors`` run at bench seeds 2, 13 and 18, and no test that failed before the
mend of the partition's handshake resets. This run mends the first three in the RTL, adds a check
for each that fails before its mend (and for the handshake resets one that fails on the RTL before
that earlier mend), finds and mends one more fault on the way (the top's cell
numbering after a reset), and builds the partition again from synthesis to its views.

Transmit start gate
-------------------

The link cannot pause inside a TLP, and the packer started a TLP with only the two units after its
header in the egress FIFO. One or two slots lost by the top on a later cell then stopped the stream.
Three ways to give the link more units in hand were tried on ``workload``, ``egress_burst``,
``reset_all`` and ``credits_full_rate``:

.. list-table::
   :header-rows: 1

   * - start rule
     - falls (workload, reset_all)
     - workload figure
     - egress_burst drain (per mille)
     - 64-byte writes
   * - two units after the header (run 045)
     - 3, 2
     - 797
     - 990 or more
     - 937
   * - first unit held in the landing buffer until it holds 16 of the TLP's units
     - 1, 0
     - 680
     - 702 to 731
     - 878
   * - the same at 12 units of landing buffer and egress FIFO together
     - 0, 0
     - 744
     - 727 (port 0, the only port read)
     - 878
   * - packer: rest of the TLP, or 3 units after the header
     - 3, 0
     - 806
     - not read
     - 927
   * - packer: rest of the TLP, or 4 units after the header
     - 0, 0
     - 802
     - 996 to 1,000
     - 927
   * - packer: 5, 6, 7, 8 units
     - 0, 0
     - 808 to 812
     - 980 to 986, 935 to 965, 914 to 939, 885 to 912
     - 927

Units held in the landing buffer keep the top's landing places, so its reads slow down and every
TLP start waits. In the FIFO they cost no place, but where the top reads a port no faster than its
link, as in the drain of 512-byte writes, every unit of wait beyond four comes off the link. The
packer now counts the rest of a TLP from the header's type and Length and starts it when the rest,
or the four units after its header, wait in the egress FIFO. A TLP of up to five units therefore
starts only when whole, which costs the 64-byte writes of ``credits_full_rate`` 10 per mille (927
against 937), and the interface's bound on the top becomes f + u + 3. With this rule every run
passes at the sign-off seed, and every run but ``credits_full_rate`` at bench seeds 2 to 5 (on the
bench and RTL of ``e6613ff``, with the later mends and tests below).

A monitor of the top's pace on ``egr_*`` (``tb/pace``, ``make bench-egress-pace``, outside
sign-off because sign-off's bench may not reach inside the design) measures how late the top sends
each unit against that bound (at ``5b8f309``)::

    workload: BENCH PASS, EGRESS LATENESS max 9 port 0
    reset_all: BENCH PASS, EGRESS LATENESS max 8 port 0
    egress_burst: BENCH PASS, EGRESS LATENESS max 7 port 2
    routing: BENCH PASS, EGRESS LATENESS max 5 port 6

The top is up to 9 slots late, over the bound's 3, and still no run pauses the link, because the
bound is only sufficient (the DLP, CRC and FEC beats give the link one cycle in sixteen). The top
does not guarantee the bound, so this fault is not closed.

Other mends
-----------

* Extra Naks: every flit on the stuck-bit port is corrected, so every verdict is decided late, and
  the partition could hold one late verdict word. Behind the backlog that a rewind leaves in the
  unit store, the next corrected flit ended before the word had left and was judged bad at once,
  although nothing was wrong with it and the store had room. The partition now holds two words. A
  third corrected flit in that state is still Naked (Checkpoint and rewind in the specification).
* Byte fix at a restart: when the cell left open at a partner's restart was the first cell of its
  TLP, the top had no TLP open to drop, and the partition numbers the next TLP's first cell the
  same, so the held fix went onto that cell. The verdict of the restarting init flit now carries a
  restart mark in bit 14 of the verdict word (free when no cell 0 is fixed), and the top drops the
  held fix and returns its entry when the mark comes.
* Cell numbering after a reset: the top started its last cell number at 0 after ``core_rst_n`` and
  kept it through a port reset, while the partition numbers its first cell 0. A fix for an open
  cell 0 at the first flit was then written into an old cell's descriptor, and its entry was never
  returned, so the port's cleanup never ended at the next reset. The number now starts at 31.
* The bench's own generator could fail to find a target bus for an ID-routed TLP to the upstream
  port (``latency`` at bench seed 3); it now falls back to a bus that routes there.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - check (run)
     - before the mend
     - after
   * - ``pipe_tx_valid`` inside TLPs (``workload``, ``reset_all``)
     - 3 and 2 falls at ``af75112``
     - none
   * - late verdicts behind a backlog, ports 1, 3, 5, 7 one at a time (``errors``)
     - 3 Naks on each port at ``af75112``, every seed 2 to 13 and 18
     - 1 Nak each
   * - fix held for a cell open at a restart (``errors``)
     - ports 2 and 4 corrupted (open cell 0) at ``af75112``
     - intact, both entries free
   * - fixed byte in open cell 0 after a reset (``errors``, ``reset_each``)
     - corrupted on every port of the case at ``0a66c0a``
     - intact
   * - ``latency`` at bench seed 3
     - bench stops on a null TLP
     - passes at seeds 1 to 12
   * - old link's status within 16 ns of a 16 ns ``pclk_rst_n`` (partition bench ``fc_reset``)
     - 27 of 200 cases late (up to 24.9 ns) at ``045bf2d``
     - none late (3.9 ns), as since the handshake-reset mend
   * - transmit stream with the top 3 + w slots late (partition bench ``egress_pace``)
     - ``pipe_tx_valid`` falls at ``af75112``
     - no fall (it falls at 8)

Partition rebuild
-----------------

The start gate, the two late verdict words and the restart mark change the partition's RTL, so the
partition was built again from synthesis to its views, with the flow of run 046 and ``make
views-port_partition THREADS=12`` from a checkout of ``0a66c0a`` (whose partition inputs are those
of the landing commit). Times at 12 threads: synthesis 5 minutes, floorplan and placement 15, clock
trees 25, global route 13, detailed route 35 (peak 26.6 GB), ECO, final and views 12.

The routed database had one setup miss, -0.1 ps at SS, on the enable check of a receive clock gate
(``_099965__split15/ENA``, from the syndrome register ``s0[16]``). Every data cell on that path was
already LVT, so the ECO's threshold swaps had nothing to take::

    timing routed slow: setup WNS -0.1 ps TNS -0.1 ps, hold WNS 36.6 ps TNS 0.0 ps
    eco setup round 0: 1 failing paths, 0 cells to LVT, WNS now -0.1 ps

The gate's clock comes from ``clkbuf_leaf_31_pclk``, which drives only the clock pins of 20 gates.
A trial on the routed database with that buffer's RVT twin read setup +10.5 ps at SS and hold at FF
unchanged, so the buffer joined the ECO's list of clock branches to slow
(``flow/scripts/eco_settings_port_partition.tcl``), and the ECO, final and view stages ran again::

    eco: 1 buffers of clkbuf_leaf_31_pclk to RVT
    timing eco slow: setup WNS 10.5 ps TNS 0.0 ps, hold WNS 30.6 ps TNS 0.0 ps
    timing eco fast: setup WNS 267.4 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 046
     - this run
   * - cells at synthesis, placed
     - 58,631, 57,685
     - 59,991, 58,708
   * - utilisation placed, final (flow)
     - 54%, 60%
     - 54%, 60%
   * - setup at SS after clock trees, global route, detailed route (func)
     - -19.4 ps, +0.6 ps, -0.3 ps
     - +4.3 ps, -20.3 ps, -0.1 ps
   * - global route overflow, wire length
     - 0, 626,338 um
     - 0, 635,678 um
   * - detailed route markers, antenna violations
     - 0, 0
     - 0, 0
   * - ECO: clock buffers to RVT, setup swaps to LVT
     - 9, 16
     - 10, 0
   * - setup at SS, hold at FF, flow's estimate after the ECO
     - +4.5 ps, +7.1 ps
     - +10.5 ps, +5.2 ps

Clock and cell measurements
---------------------------

``make measure-port_partition`` on the final database (run in the build's own checkout)::

    PASS pclk slow insertion: 317.1 ps, limit 350 ps
    PASS pclk slow skew from the scheduled arrivals: 74.6 ps, limit 80 ps
    PASS pclk slow offset replay_sram: -85.0 ps from balanced, limit 150 ps
    PASS pclk slow offset pipe_transmit: -49.4 ps from balanced, limit 150 ps
    PASS pclk slow offset pipe_receive: -134.7 ps from balanced, limit 150 ps
    FAIL core_clk slow insertion: 233.4 ps, limit 120 ps
    PASS core_clk slow skew from the scheduled arrivals: 44.2 ps, limit 100 ps
    FAIL core_clk fast insertion: 158.9 ps, limit 120 ps
    PASS hold buffers: 6820 cells, 696.0 um2, 5.90% of the cell area, limit 8%
    PASS SLVT cells: 0, 0.00% of the cells, limit 35%

The ``pclk`` skew is 74.6 ps at SS (66.5 ps at FF) against 53.1 ps in run 046, within 80 ps. The
slowed leaf moves 20 gates and their registers about 10 ps later; the skew before that change was
not measured. The ``core_clk`` share fails as in every run since 036 (pending row
``core_clk_insertion_port_partition``).

Scan shift
----------

Both scan chains pass the scan shift through the placed netlist (``make scan-shift-port_partition``
in the build's own checkout, 54 minutes)::

    chain 0 scan_in[0] -> scan_out[0] on pclk: 10204 flops, 10268 bits, PASS
    chain 1 scan_in[1] -> scan_out[1] on core_clk: 5737 flops, 5801 bits, PASS

The four-state reset check of the top (``make four-state``) passes on the RTL of ``e6613ff``.
The layout picture is ``runs/pictures/port_partition_route_run47.png``.

Sign-off
--------

The first full run, ``signoff run signoff/port_partition.toml -j 10 --record`` at ``6dbaeb5`` (48
minutes), passed every check of the layout, the netlist and the constraints::

    PASS  lvs          7 of 7 items passed, 368 s
    PASS  slack        42 of 42 items passed, 523 s
    PASS  rtl          7 of 7 items passed, 1018 s
    PASS  routing      5 of 5 items passed, 1555 s
    PASS  drc          3 of 3 items passed, 1753 s
    FAIL  power        4 of 5 items passed, 2112 s
            fail pending/*: nothing fails under the pending row port_partition:power: remove the row
    FAIL  ir           2 of 3 items passed, 2348 s
            fail pending/*: nothing fails under the pending row port_partition:ir: remove the row
    FAIL  gatesim      22 of 32 items passed, 2856 s
            fail pending/synth/test=workload: nothing fails under the pending row ...
    SIGNOFF FAIL port_partition (not signed off): 21 passed; failed: gatesim, power, ir; open: bench, coverage, mutants

What failed was the pending list: with the start gate every gate-level run but ``credits_full_rate``
passes from all four starts on both netlists, where run 046 fell in ``workload``, ``ordering``,
``routing`` and ``reset_each``. With ``workload`` passing on the final netlist, power and IR drop are
measured again. The rows went (``e6613ff``), and the second run at that commit gave:

``signoff run signoff/port_partition.toml -j 10 --record``, 58 minutes beside a CI run::

    PASS  lvs          7 of 7 items passed, 406 s
    PASS  slack        42 of 42 items passed, 501 s
    PASS  rtl          7 of 7 items passed, 2032 s
    PASS  routing      5 of 5 items passed, 2214 s
    PASS  drc          3 of 3 items passed, 2262 s
    PASS  power        4 of 4 items passed, 2375 s
    PASS  ir           2 of 2 items passed, 2675 s
    OPEN  gatesim      22 of 24 items passed, 3446 s
    SIGNOFF OPEN port_partition (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - figure
     - run 046
     - this run
   * - sign-off verdict
     - OPEN, 21 passed (power and IR not measured)
     - OPEN, 23 passed
   * - setup at SS, hold at FF and SS (sign-off)
     - +4.5 ps, +7.1 ps, +21.4 ps
     - +10.5 ps, +5.2 ps, +30.6 ps
   * - cells final (logic, placed with fill and taps), timed endpoints
     - 66,877, 67,384
     - 55,098 logic, 67,814 placed, 67,956
   * - gate-level runs passing (of 16, each from four starts on both netlists)
     - 14 of 24 items
     - every run but ``credits_full_rate``
   * - power (TT, workload activity), IR drop VDD / VSS
     - not measured (42.2 mW, 0.74% / 0.72% in run 043)
     - 42.8 mW, 0.91% / 0.89% against 1.0%
   * - ``credits_full_rate`` on the RTL, on the netlists
     - 937, 929 per mille
     - 927, 928 per mille

The IR drop rose from 0.74% to 0.91% of the partition's 1.0% share. The activity now comes from a
``workload`` run with no fall, and the grid is that of run 046; the margin left is 0.09 points.
Coverage and mutants stay open because ``credits_full_rate`` fails with no mutant on, so the
partition is not signed off. Its figures are in ``runs/signoff.csv``.

What stays open
---------------

* The top does not keep the egress bound (up to 9 slots late against 3 in the bench), so the
  stream's hold rests on the link's own slack, not on a guarantee.
* ``credits_full_rate`` 927 per mille against 990, which keeps coverage and mutants from running.
* A corrected flit that ends while two late verdicts are held is still Naked (a store refusal is not
  needed for it), which the specification now states; no bench run reaches it.
* The fault of the handshake resets: the partition bench's ``fc_reset`` now resets for 16 ns as well
  and fails on ``045bf2d`` through the status crossing (27 of 200 cases), but the FC crossing's own
  effect was never seen at the ports.
* Hold at FF is +5.2 ps, 1.9 ps less than run 046, which is under the 4 to 6 ps that flat timing of
  the top has read worse than the block alone.
