Run 036: the partition rebuilt from synthesis on the RTL of run 029
===================================================================

Run 031 signed off the partition RTL of ``3d8677b``, and run 029 then gave the core-side ingress
five cell slots instead of two. This run rebuilt the partition from synthesis to its views at 8
threads from a checkout of ``b63af59`` (flow of ``82e6f26``, unchanged since run 031), measured it
with ``flow/scripts/measure_clocks.tcl`` and ``measure_cells.tcl``, and judged it with
``signoff run signoff/port_partition.toml -j 10 --record`` from the same checkout. Nothing in the
flow was changed, so the run shows what the five slots cost and whether run 031's clock trees hold
on a new placement.

Build
-----

Synthesis gave 58,843 cells against 58,385 in run 031, the 458 cells of the three extra slots. Every
stage ran once, and detailed routing ended without markers after its fourth iteration. Times at
8 threads: synthesis to placement 15 minutes, clock trees 31, global route 16, detailed route 74,
ECO, final and views 16.

.. list-table::
   :header-rows: 1

   * - figure
     - run 031
     - this run
   * - cells at synthesis, final
     - 58,385, 66,132
     - 58,843, 66,199
   * - utilisation of the core, final
     - 59.8%
     - 59.6%
   * - setup at SS, func (sign-off)
     - +8.9 ps
     - +10.5 ps
   * - hold at FF, at SS (sign-off)
     - +6.5 ps, +18.9 ps
     - +5.9 ps, +27.6 ps
   * - hold buffers, SLVT cells
     - 5.98%, none
     - 5.88%, none
   * - ``pclk`` insertion SS, skew from the schedule SS / FF
     - 297.3 ps, 57.1 / 55.7 ps
     - 299.1 ps, 63.1 / 51.8 ps
   * - offsets at SS: replay SRAMs, PIPE transmit, PIPE receive
     - -85, -45, -138 ps
     - -63, -60, -142 ps
   * - ``core_clk`` insertion SS / FF, skew SS
     - 243.2 / not listed, 50.0 ps
     - 246.3 / 156.9 ps, 55.0 ps

The worst setup path at SS is a clock-gate enable driven from the receive verdict, and the worst
``core_clk`` path now ends in the slot information of the core-side ingress, the logic that run
029 widened from two slots to five. The worst hold path at FF is a scan path::

    slack  max  setup  0.010528  _97883__split12/ENA  u_receive.u_verdict.resend_request$_SDFF_PN0_/QN
    slack  max  setup  0.155131  u_core_ingress.slot_info[12]$_SDFFE_PN0P_/D  u_ingress_fifo.storage[0][10]$_DFFE_PP_/QN
    slack  min  hold   0.005851  u_receive.u_decode.l3_weight[25]$_DFF_P_/SI  u_receive.u_fix_map.records_q[0][69]$_DFFE_PP_/QN

The PIPE receive registers land 22 ps ahead of their schedule, 8 ps inside
the 150 ps limit, where run 031 had 12 ps. The measurement fails on ``core_clk`` insertion only,
as before (pending row ``core_clk_insertion_port_partition``; run 037 traces it).

Sign-off
--------

``signoff run signoff/port_partition.toml -j 10 --record`` from the checkout of ``b63af59`` with
this build, 53 minutes (a first run of the same command was ended after its ``slack`` check and
repeated)::

    PASS  slack        42 of 42 items passed, 500 s
    OPEN  bench        14 of 15 items passed, 754 s
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3840000] ERROR: 64-byte writes at full rate carry 909 per mille, below 990
    PASS  routing      5 of 5 items passed, 2330 s
    PASS  clocks       16 of 16 items passed, 2522 s
    PASS  drc          3 of 3 items passed, 2750 s
    PASS  ir           2 of 2 items passed, 2927 s
    OPEN  gatesim      20 of 22 items passed, 3093 s
            fail synth/test=credits_full_rate: fails from seed1, seed2, seed3, ones: ... carry 895 per mille, below 990
            fail final/test=credits_full_rate: fails from seed1, seed2, seed3, ones: ... carry 895 per mille, below 990
    PASS  rtl          7 of 7 items passed, 3146 s
    SIGNOFF OPEN port_partition (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

Every check that does not rest on the testbench passes, as in run 031. Setup is +10.5 ps at SS and
hold +5.9 ps at FF in both modes, IR drop 0.92% on VSS and 0.78% on VDD against 1.0%, and the power
in the workload 41.7 mW. The testbench items are open on ``credits_full_rate`` alone, which fails on
the RTL (909 per mille) and on both netlists (895); the other runs pass on both netlists from every
start.

Both scan chains were flushed through the placed netlist of this run in Icarus
(``flow/scripts/scan_shift_netlist.tcl`` and ``scripts/scan_shift.sh``, the commands of
``make scan-shift-port_partition`` run by hand on this build)::

    chain 0 scan_in[0] -> scan_out[0] on pclk: 10072 flops, 10136 bits, PASS
    chain 1 scan_in[1] -> scan_out[1] on core_clk: 5737 flops, 5801 bits, PASS
    SCAN SHIFT PASS: port_partition, 2 chains

Not checked
-----------

* The main line's partition RTL has changed since ``b63af59``: the packer rule of run 034 and the
  flow-control rule found by run 035's partner check. Its flow has the single ``core_clk`` root
  buffer of run 037. None of them is in this layout, so the next partition build starts from
  synthesis again.
* The checkout that was signed off carries the testbench and top RTL of ``b63af59``, so the bench,
  coverage, mutant and gate-level items judge the partition inside that testbench, where
  ``credits_full_rate`` fails.
