Run 024: partition rebuild with its registers kept by name and its clock gates split by span
==========================================================================================

Run 019 left the partition with three misses of its own: clock-pin slew at TT of 117.6 ps against
60 ps behind the clock-gate copies, hold at SS of -3.3 ps on a scan input, and the ``rtl`` check,
which could not pair the netlist's registers with the RTL's. Run 022 found the last one in
synthesis. This run rebuilt the partition from synthesis to its views with all three fixes, on the
partition RTL of ``3d8677b`` (unchanged) and the flow of ``a5a3909``, at 8 threads, and judged it
with ``signoff run signoff/port_partition.toml --record`` on commit ``f719ec9``, whose top RTL
carries the lane booking of run 020 and the assertion guard of run 021.

Changes
-------

* Synthesis keeps every RTL register as one flop under its RTL name (run 022).
* Each clock-gate copy drives at most 24 registers whose box measures at most 30 um in width plus
  height. Run 019 split by count alone, at 32, and its copies with the widest boxes (up to 98 um)
  gave the worst slew. The limits come from run 019's own layout: there, no copy with at most 24
  registers within 30 um was above 52 ps at TT.
* The hold repair keeps 15 ps in hand instead of 10, since the scan input's hold fell 13 ps from
  the global route's estimate to the extracted layout.
* A short setup repair (30 iterations, the worst tenth of the endpoints) runs right after the tree.

A first attempt split the gates to 16 registers within 30 um and had no setup pass after the tree.
It made 1,474 copies against run 019's 661, and the enable paths into them were the worst after the
tree and after the global route's repair::

    timing tree slow: setup WNS -333.6 ps TNS -179858.3 ps, hold WNS -226.6 ps TNS -22519.3 ps
    final |  3 |  389 |  24 |  0 |  11 |  +0.0% |  -44.059 |  -1277.4 |  -1482.0 |  114 | _95919__split12/ENA

A gate copy is a sink of the balanced tree, so it is clocked one gate delay ahead of its
registers, and an enable path has that much less time than a register-to-register path. Run 015
had reached detailed routing from -44 ps at the global route and ended at -5.9 ps after its ECO, so
that attempt was stopped before detailed routing and the rebuild from synthesis started with 24
registers and the setup pass.

Stages
------

.. list-table:: Setup at SS and hold at FF in the ``func`` mode, each stage's own estimate
   :header-rows: 1

   * - stage
     - run 019 setup WNS (ps)
     - run 024 setup WNS (ps)
     - run 024 setup TNS (ps)
     - run 024 hold WNS FF (ps)
     - run 024 design area (um2)
   * - synthesis
     - \-
     - \-
     - \-
     - \-
     - 58,387 cells (57,846 in run 019)
   * - placement (ideal clocks)
     - +25.4
     - +23.9
     - 0
     - \-
     - 13,176 (54%)
   * - clock trees, before repair
     - -222.3
     - -525.5
     - -352,431
     - -154.5
     - \-
   * - clock trees, repaired
     - -152.9
     - -32.1
     - -888
     - +10.1
     - 14,289 (59%)
   * - global route, repaired
     - -26.5
     - -26.6
     - -429
     - +15.0
     - 14,485 (60%)
   * - detailed route, extracted
     - +3.4
     - -1.1
     - -1.4
     - +3.5
     - 14,485
   * - ECO (threshold swaps)
     - +3.4
     - +1.1 (10 cells to LVT)
     - 0
     - +3.5
     - 14,485

The tree step split the gates into 1,348 copies. Before its repair the tree read -525.5 ps.
``repair_design`` mended 66 slew and 7 capacitance violations with 220 buffers, which left -244.4 ps
at the start of the setup pass, and that pass took the worst path to -33.2 ps, almost all of it by
330 threshold swaps. We did not look at which nets the slew violations were on. Hold repair added 5,501 buffers against 3,976 in
run 019, for the larger margin. Detailed routing converged in seven passes::

    [INFO DRT-0199]   Number of violations = 18862.
    [INFO DRT-0199]   Number of violations = 2038.
    [INFO DRT-0199]   Number of violations = 1159.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Own measurements
----------------

``make measure-port_partition`` on the final layout with extracted parasitics::

    PASS pclk slow insertion: 301.2 ps, limit 350 ps
    FAIL pclk slow skew from the scheduled arrivals: 83.3 ps, limit 80 ps
    PASS pclk slow offset replay_sram: -87.0 ps from balanced, limit 150 ps
    PASS pclk slow offset pipe_transmit: -37.7 ps from balanced, limit 150 ps
    PASS pclk slow offset pipe_receive: -137.3 ps from balanced, limit 150 ps
    PASS pclk fast skew from the scheduled arrivals: 71.9 ps, limit 80 ps
    FAIL core_clk slow insertion: 244.6 ps, limit 120 ps
    PASS core_clk slow skew from the scheduled arrivals: 56.4 ps, limit 100 ps
    PASS hold buffers: 6766 cells, 690.5 um2, 5.96% of the cell area, limit 8%
    PASS SLVT cells: 0, 0.00% of the cells, limit 35%
    PASS utilisation: 59.6% of the core by cells, taps and SRAMs, limit 70%

The replay SRAMs were hung on a tap that put them 27 ps earlier than scheduled at SS (-87 ps
against -60 ps), although the tree step had them within 1 ps of their target on placement
parasitics. They set the skew from the scheduled arrivals, which is 83.3 ps against 80 ps at SS
(74.7 ps in run 019). ``core_clk`` takes 244.6 ps inside the partition against the plan's share
of 120 ps (258 ps in run 019). Both stay on the pending list.

Sign-off
--------

``signoff run signoff/port_partition.toml -j 10 --record`` from a checkout of ``f719ec9`` with
this build, 53 minutes::

    PASS  equiv        6 of 6 items passed, 273 s
    PASS  lvs          7 of 7 items passed, 550 s
    FAIL  slack        42 of 44 items passed, 631 s
            fail pending/hold/func/SS: nothing fails under the pending row port_partition:slack:hold/func/SS: remove the row
            fail pending/hold/shift/SS: nothing fails under the pending row port_partition:slack:hold/shift/SS: remove the row
    PASS  drc          3 of 3 items passed, 2446 s
    OPEN  clocks       14 of 16 items passed, 2696 s
            fail slew/func/TT: 89.497 ps (at most 60), u_receive.u_control.x_start_rotated[123]$_DFF_P_/CLK; 17 of 15788 pins over
    PASS  ir           2 of 2 items passed, 2746 s
    FAIL  rtl          7 of 8 items passed, 3092 s
            fail pending/*: nothing fails under the pending row port_partition:rtl: remove the row
            note: not a full proof: 84 of 48140 compare points rest on 20000 random cycles (u_receive.u_crc.crc_q[0], ...)
    OPEN  gatesim      20 of 22 items passed, 3193 s
    SIGNOFF FAIL port_partition (not signed off): 20 passed; failed: rtl, slack; open: bench, coverage, mutants, gatesim, clocks

The two failures are pending rows under which nothing fails any more: hold at SS is met (+33.7 ps,
on the same scan input), and the ``rtl`` check now pairs every register and proves all but 84 of
48,140 compare points, which rest on 20,000 random cycles. Both rows were removed. Setup is met in
every mode and corner (+1.1 ps at SS in ``func``), hold at FF by +3.5 ps, and the static drop is
0.79% on VDD and 0.83% on VSS against 1.0%. Every other check passes or is on the pending list.

Clock-pin slew at TT fell from 117.6 ps on 2,685 pins to 89.5 ps on 17. All 17 hang on one leaf
buffer of the ``pclk`` register tree (``clkbuf_leaf_4_pclk_regs``, a BUFx16f with 51 loads), which
the builder formed from its clusters of up to 50 registers within 60 um. No clock-gate copy is over
the limit now. The replay SRAMs' clock pins read 107 and 112 ps at TT behind their offset buffer,
and the check does not count them among its pins.

The checks that run the testbench (bench, coverage, mutants, gate-level runs) used the top RTL of
``f719ec9``, which held the lane booking of run 020. That change was reverted after its review, so
the bench figures of this run (workload 894 per mille, ``credits_full_rate`` at 929 on the RTL and
915 on the netlists) and its row in ``runs/signoff.csv`` are not those of the main line's top
(789 and 892). ``credits_full_rate`` fails from every start there too, which keeps coverage,
mutants and the gate-level runs open; every other gate-level run passes from all four starts on both
netlists. The partition's own RTL and netlists are the same either way.

.. image:: pictures/port_partition_route_run24.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - run 024
   * - cells, synthesis and final
     - 57,846, 62,151
     - 58,385, 65,802
   * - design area with SRAMs (um2)
     - 13,940 (58%)
     - 14,485 (60%)
   * - hold buffers
     - 4.16% of cell area
     - 5.96%
   * - setup WNS, sign-off at SS
     - +3.4 ps
     - +1.1 ps
   * - hold WNS, sign-off (FF, SS)
     - +1.1 ps, -3.3 ps
     - +3.5 ps, +33.7 ps
   * - clock-pin slew at TT, pins over 60 ps
     - 117.6 ps, 2,685
     - 89.5 ps, 17
   * - ``rtl`` check, registers
     - 11,533 of 15,597 differ
     - all paired, 84 of 48,140 points by simulation
   * - static IR drop VDD, VSS
     - 0.79%, 0.92%
     - 0.79%, 0.83%
   * - ``pclk`` insertion, skew at SS
     - 306.8 ps, 74.7 ps
     - 301.2 ps, 83.3 ps
   * - ``core_clk`` insertion inside the partition at SS
     - 258 ps
     - 244.6 ps

What failed or was not run
--------------------------

* ``pclk`` skew from the scheduled arrivals is 83.3 ps at SS against 80 ps. This record first put
  it down to the replay SRAMs' early arrival; a listing of every pin's deviation on this layout
  (run 031) shows the earliest pins are registers behind lightly loaded clock-gate copies, 52 ps
  ahead of the balanced mean, against 27 ps for the SRAMs. ``core_clk`` ``core_clk`` takes 244.6 ps inside the partition against its 120 ps share. Both
  are the project's own measurements and stay pending.
* Seventeen clock pins on one leaf of the ``pclk`` tree are over the slew limit at TT. A smaller
  register cluster (size or diameter) should clear them; it was not tried.
* The scan shift through the partition's chains (``make scan-shift-port_partition``) passed the
  ``core_clk`` chain (``chain 1 scan_in[1] -> scan_out[1] on core_clk: 5693 flops, 5757 bits,
  PASS``). The ``pclk`` chain of 10,065 flops had not finished 50 minutes in, when this record was
  written; run on the same placed netlist later, it passed (``chain 0 scan_in[0] -> scan_out[0] on
  pclk: 10065 flops, 10129 bits, PASS``). The top's stages, flat timing and the top's sign-off were not run.
* On the faulty copy (``make measure-fault-port_partition``) the clock measurement crashed, as in
  run 015, instead of failing on its planted fault, and the target passed because a crash also
  exits non-zero::

      measure clocks: build/port_partition/6_final_faulty.odb, placement estimate parasitics
      Signal 11 received
       2# sta::Properties::getProperty(sta::Pin const*, std::basic_string_view<char, ...>)

  The copy also had every other cell swapped to SLVT for the cell measurement, and the clock
  measurement loads only RVT and LVT timing. It now gets a copy with the late register alone, and
  the target requires each script's own verdict line. It then fails as it should::

      FAIL pclk slow insertion: 591.9 ps, limit 350 ps
      FAIL pclk slow skew from the scheduled arrivals: 358.4 ps, limit 80 ps
      FAIL hold buffers: 18198 cells, 5690.8 um2, 34.33% of the cell area, limit 8%
      FAIL SLVT cells: 32907, 42.60% of the cells, limit 35%
      FAIL utilisation: 80.2% of the core by cells, taps and SRAMs, limit 70%
* The first attempt's figures above were read from its logs before the rebuild overwrote them.
