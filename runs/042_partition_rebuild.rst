Run 042: the partition rebuilt from synthesis on the main line's RTL and clock-tree step
======================================================================================

Run 036 left the layout behind the main line: the packer rule of run 034, the flow-control rule of
run 035 and the single ``core_clk`` root buffer of run 037 were not in it. This run rebuilt the
partition from synthesis to its views at 8 threads from a checkout of ``9f1a034``, measured it with
``flow/scripts/measure_clocks.tcl`` and ``measure_cells.tcl``, flushed its scan chains, and judged
it with ``signoff run signoff/port_partition.toml -j 10 --record`` from a checkout of ``5375a41``.
The partition's RTL, constraints, flow and sign-off configuration are the same in both commits; only
the top's RTL, the testbench and documents differ, so the testbench items judge the partition inside
the testbench of ``5375a41``.

Build
-----

Synthesis gave 58,582 cells against 58,843 in run 036, and the final layout has 66,084. The first
detailed route was ended by the kernel's out-of-memory killer after 47 minutes, when other runs on
the machine took the memory it needed (25.6 GB at its peak)::

    Out of memory: Killed process 15364 (openroad.bin) total-vm:26220820kB, anon-rss:25587320kB

The build was started again with the same thread count, so every stage up to global routing was
taken from its saved database, and the second detailed route ended without markers after its fourth
iteration. Times at 8 threads on a loaded machine: synthesis to placement 23 minutes, clock trees
25, global route 22, detailed route 95 (74 in run 036), ECO, final and views 17.

.. list-table::
   :header-rows: 1

   * - figure
     - run 036
     - this run
   * - cells at synthesis, final
     - 58,843, 66,199
     - 58,582, 66,084
   * - utilisation of the core, final
     - 59.6%
     - 59.6%
   * - setup at SS and hold at FF, flow's estimate after routing
     - not listed
     - +1.8 ps, +9.6 ps
   * - setup at SS, func (sign-off)
     - +10.5 ps
     - +1.8 ps
   * - hold at FF, at SS (sign-off)
     - +5.9 ps, +27.6 ps
     - +9.6 ps, +31.9 ps
   * - hold buffers, SLVT cells
     - 5.88%, none
     - 5.94%, none
   * - ``pclk`` insertion SS, skew from the schedule SS / FF
     - 299.1 ps, 63.1 / 51.8 ps
     - 312.0 ps, 73.7 / 63.4 ps
   * - offsets at SS: replay SRAMs, PIPE transmit, PIPE receive
     - -63, -60, -142 ps
     - -66, -40, -154 ps
   * - ``core_clk`` insertion SS / FF, skew SS
     - 246.3 / 156.9 ps, 55.0 ps
     - 240.6 / 161.0 ps, 52.1 ps

The single root buffer of run 037 takes 5.7 ps off the ``core_clk`` insertion at SS, close to the
9 ps that its placement estimate gave, and the insertion still misses the plan's 120 ps share
(pending row ``core_clk_insertion_port_partition``).

The PIPE receive offset
-----------------------

The measurement fails on one figure that passed in run 036. The PIPE receive registers are scheduled
120 ps ahead of the balanced ``pclk`` arrival, so that the inputs timed at the pin need less hold
delay. In this layout they are clocked at 124.5 ps at SS, while the balanced arrival of the other
``pclk`` registers rose from 268 to 278.5 ps::

      offset pipe_receive slow: 130 pins at 124.5 ps, -154.0 ps from balanced, scheduled -120.0 ps, spread 7.2 ps
    FAIL pclk slow offset pipe_receive: -154.0 ps from balanced, limit 150 ps
    PASS pclk fast offset pipe_receive: -113.7 ps from balanced, limit 150 ps

Run 036 had only 8 ps of margin here, and the taller tree of this placement used it up. The tree
step builds the receive group's branch to its own target and does not follow the balanced arrival
of the rest of the tree, so the offset moves with every placement. The fix is to delay the receive
group's clock branch by about 30 ps on the routed database, as a scripted ECO stage that then
repairs the input hold paths it costs, or to have the tree step set the receive group's target from
the balanced arrival that it builds. Neither was run here, so the figure stands in
``signoff/pending`` as ``clock_offset_pipe_receive_port_partition``.

Sign-off
--------

``signoff run signoff/port_partition.toml -j 10 --record`` from the checkout of ``5375a41`` with
this build, 65 minutes on a loaded machine::

    PASS  slack        42 of 42 items passed, 736 s
    FAIL  lvs          6 of 7 items passed, 570 s
            fail shorts: 1 shorts: VSS to net3957
    OPEN  bench        15 of 16 items passed, 453 s
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3680000] ERROR: 64-byte writes at full rate carry 904 per mille, below 990
    PASS  drc          3 of 3 items passed, 3416 s
    PASS  ir           2 of 2 items passed, 3449 s
    FAIL  routing      3 of 6 items passed, 3750 s
            fail rules/Short/M4: 1 in .../routing/violations.txt: VSS and net3957 at 5.696 44.832 um
            fail shorts: 1 shorts: VSS to net3957 on M4 at 5.696 44.832 um
    OPEN  gatesim      22 of 24 items passed, 3916 s
            fail synth/test=credits_full_rate: fails from seed1, seed2, seed3, ones: ... carry 912 per mille, below 990
            fail final/test=credits_full_rate: fails from seed1, seed2, seed3, ones: ... carry 912 per mille, below 990
    SIGNOFF FAIL port_partition (not signed off): 21 passed; failed: routing, lvs; open: bench, coverage, mutants, gatesim

Setup is +1.8 ps at SS and hold +9.6 ps at FF (+31.9 ps at SS) in both modes, IR drop 0.72% on
VSS and 0.74% on VDD against 1.0%, and the power in the workload 42.2 mW. The checks that do not
rest on the testbench pass as in run 036 except routing and LVS, which both fail on one short: a
wire of ``net3957`` (the output of the placement buffer ``place3957``, 30 inputs) touches a VSS
via stack on M4 at (5.696, 44.832) um, on the M1 rail at that height. The detailed route ended
without markers and the ECO stage swapped no cell, so the short was not in the router's own
count. It needs a scripted ECO on the routed database that removes the net's wires and routes it
again (pending row ``port_partition:lvs:shorts``), after which routing and LVS are judged again.
The testbench items are open on ``credits_full_rate`` alone, at 904 per mille on the RTL and 912 on
both netlists; the other runs pass on both netlists from every start.

Both scan chains were flushed through the placed netlist of this run in Icarus, with the commands of
``make scan-shift-port_partition`` run by hand on this build::

    chain 0 scan_in[0] -> scan_out[0] on pclk: 10066 flops, 10130 bits, PASS
    chain 1 scan_in[1] -> scan_out[1] on core_clk: 5737 flops, 5801 bits, PASS
    SCAN SHIFT PASS: port_partition, 2 chains

Not checked
-----------

* Neither the ``pclk`` receive offset nor the short above was repaired, and no ECO was run beyond
  the flow's own threshold-swap stage, which found nothing to swap.
* The testbench items judge the partition inside the testbench and top RTL of ``5375a41``, where
  ``credits_full_rate`` fails.
* The layout picture (``runs/pictures/port_partition_route_run42.png``) was drawn from the final
  database of this run.
