Run 031: partition clock trees with smaller leaves and the early gated groups delayed
===================================================================================

Run 024 left two clock misses in the partition: 17 clock pins on one ``pclk`` leaf over the
60 ps slew limit at TT (89.5 ps, sign-off ``clocks`` check), and ``pclk`` skew from the scheduled
arrivals of 83.3 ps at SS against 80 ps (``make measure-port_partition``). This run rebuilt the
partition from its clock trees to its views at 8 threads on the flow of ``82e6f26`` (partition RTL
unchanged since ``3d8677b``; the netlist of a fresh synthesis matched run 024's, so floorplan and
placement were reused), and judged it with ``signoff run signoff/port_partition.toml`` from a
checkout of ``c0fdd63``.

Cause
-----

A listing of every ``pclk`` register clock pin's deviation from its scheduled arrival on run 024's
final layout showed that the replay SRAMs (27 ps early) do not set the skew, as that record had
first said. The earliest pins are registers behind clock-gate copies::

    LOW  -52.0 u_receive.u_fix_map.records_q[1][151]$_DFFE_PP_/CLK
    HIGH +31.4 u_receive.u_datapath.kept_q[0][295]$_DFFE_PP_/CLK

Their clock paths differ in two places. The gates' own tree is unbalanced at its second level
(63 ps through ``clkbuf_2_1__f_pclk`` with 10 loads, 95 ps through ``clkbuf_2_2__f_pclk`` with 16),
and a copy with 7 registers drives them in 34 ps where one with 16 takes 56 ps. The builder
balances the gates as plain sinks, so it sees neither. The slew miss is the register leaf
``clkbuf_leaf_4_pclk_regs`` with 51 loads, at the size limit of 50 registers over up to 60 um.

Trials on the tree step alone
-----------------------------

Each trial ran the tree step without its repairs on the placed database and was measured with the
project's clock measurement on placement parasitics. Run 024's own settings read 74.2 ps there,
against 83.3 ps after routing, so a trial must stay well under 80 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - pclk insertion SS (ps)
     - pclk skew SS / FF (ps)
     - receive offset SS (ps)
   * - run 024's settings (leaves of 50 within 60 um)
     - 307.7
     - 74.2 / 63.2
     - -141.7
   * - leaves of 30 within 40 um, gate clusters of 10 within 40 um
     - 346.7
     - not measured
     - -156.8
   * - leaves of 30 within 40 um
     - 314.4
     - 80.9 / 70.5
     - -142.4
   * - leaves of 40 within 50 um
     - 316.5
     - 83.0 / 73.9
     - -141.9
   * - run 024's leaves, early gate copies delayed
     - 307.7
     - 52.2 / 49.1
     - -143.7
   * - leaves of 30 within 40 um, early gate copies delayed (this run)
     - 314.4
     - 59.5 / 56.0
     - -144.9

Smaller leaves alone made the skew worse, and smaller gate clusters deepened the gates' tree past
the receive offset's limit of 150 ps. The delay step answers the skew, and the smaller leaves are
kept for the slew. LVT ``BUFx24`` in the buffer list and ``-balance_levels`` changed nothing.

Change
------

* After the balanced trees, each clock-gate copy whose registers arrive more than 20 ps ahead of
  the balanced mean of their clock gets a ``BUFx2`` in front of its clock pin, in up to four rounds
  (100, 79, 40 and 22 copies in this run).
* Register leaves take 30 registers within 40 um instead of 50 within 60 um.

Stages
------

.. list-table:: Setup at SS and hold at FF in the ``func`` mode, each stage's own estimate (ps)
   :header-rows: 1

   * - stage
     - run 024 setup WNS
     - run 031 setup WNS
     - run 031 hold WNS FF
   * - placement (reused)
     - +23.9
     - +23.9
     - \-
   * - clock trees, repaired
     - -32.1
     - -34.6
     - +11.3
   * - global route, repaired
     - -26.6
     - -10.0
     - +14.8
   * - detailed route, extracted
     - -1.1
     - -0.8
     - +6.5
   * - ECO (threshold swaps)
     - +1.1 (10 cells to LVT)
     - +8.9 (6 cells to LVT)
     - +6.5

Detailed routing converged in seven passes (18,965, 2,110, 1,380, 34, 1, 1 and 0 markers).

Own measurements
----------------

The clock and cell measurements on the final layout with extracted parasitics, run by their
scripts directly (``flow/scripts/measure_clocks.tcl`` and ``measure_cells.tcl``), since ``make`` on
the main line would first resynthesise the partition RTL that changed after this build::

    PASS pclk slow insertion: 297.3 ps, limit 350 ps
    PASS pclk slow skew from the scheduled arrivals: 57.1 ps, limit 80 ps
    PASS pclk slow offset replay_sram: -85.4 ps from balanced, limit 150 ps
    PASS pclk slow offset pipe_transmit: -45.2 ps from balanced, limit 150 ps
    PASS pclk slow offset pipe_receive: -138.0 ps from balanced, limit 150 ps
    PASS pclk fast skew from the scheduled arrivals: 55.7 ps, limit 80 ps
    FAIL core_clk slow insertion: 243.2 ps, limit 120 ps
    PASS core_clk slow skew from the scheduled arrivals: 50.0 ps, limit 100 ps
    PASS hold buffers: 6803 cells, 694.3 um2, 5.98% of the cell area, limit 8%
    PASS SLVT cells: 0, 0.00% of the cells, limit 35%
    PASS utilisation: 59.8% of the core by cells, taps and SRAMs, limit 70%

.. list-table::
   :header-rows: 1

   * - figure
     - run 024
     - run 031
   * - ``pclk`` insertion SS
     - 301.2 ps
     - 297.3 ps
   * - ``pclk`` skew from the schedule, SS / FF
     - 83.3 / 71.9 ps
     - 57.1 / 55.7 ps
   * - ``core_clk`` insertion SS, skew SS
     - 244.6 ps, 56.4 ps
     - 243.2 ps, 50.0 ps
   * - cells, hold buffers
     - 65,802, 5.96%
     - 66,132, 5.98%

The skew after routing came out 2.4 ps under the trial's estimate, where run 024 had risen 9 ps.
The replay SRAMs still land 25 ps ahead of their schedule, which now costs nothing. ``core_clk``
insertion stays at about twice the plan's share; this run did not address it.

Sign-off
--------

``signoff run signoff/port_partition.toml -j 10 --record`` from a checkout of ``c0fdd63`` with this
build, 58 minutes::

    PASS  slack        42 of 42 items passed, 917 s
    PASS  drc          3 of 3 items passed, 2687 s
    FAIL  clocks       16 of 18 items passed, 3174 s
            fail pending/slew/func/TT: nothing fails under the pending row port_partition:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row port_partition:clocks:slew/shift/TT: remove the row
    PASS  ir           2 of 2 items passed, 3267 s
    OPEN  gatesim      20 of 22 items passed, 3402 s
    PASS  rtl          7 of 7 items passed, 3456 s
    SIGNOFF FAIL port_partition (not signed off): 22 passed; failed: clocks; open: bench, coverage, mutants, gatesim

The clock-pin slew is 51.7 ps at TT against 60 ps, so both slew rows are removed from the pending
list and ``clocks`` has nothing left to fail. Setup is +8.9 ps at SS and hold +6.5 ps at FF and
+18.9 ps at SS, in both modes; IR drop is 0.78%; power 41.8 mW in the workload. Every other check
that does not rest on the testbench passes. The testbench items are open on ``credits_full_rate``
alone, which fails on the RTL and on both netlists (880 per mille on the netlists); the other ten
runs pass on both netlists from every start.

Not checked
-----------

* The checkout that was signed off carries the testbench and top RTL of ``c0fdd63``. The partition
  RTL changed afterwards (five announced cells, run 029), so this layout is not that of the main
  line's partition, and the next physical build of the partition starts from synthesis.
* Hold at FF is 6.5 ps. Flat timing of the top with its partitions, which the top does not yet
  reach, may read it a few ps worse.
* The scan shift was not run again, since placement and the chains did not change from run 024.
