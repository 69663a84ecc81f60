Run 053: the top with the per-class lookaheads, placed on run 052's partition
============================================================================

This run synthesises the top from a checkout of ``c3d05dd`` (the per-class lookaheads of the read
engines and the fix lookup lead, before the review's trim of the lookahead slots) and places it on
the views of run 052, with the top's global placement stopped at 20% overflow (run 051) and
``pclk0`` to ``pclk7`` propagated from the floorplan on. The stages ran by hand at 4 threads
(``make synth-grasswren``, then ``top_floorplan.tcl``, ``place_global.tcl`` and ``place.tcl``):
synthesis 23 minutes, floorplan and placement 19.

.. list-table:: Placement of the top, setup at SS with placement parasitics (worst slack in ps, failing endpoints)
   :header-rows: 1

   * - figure
     - run 050 (``d9c30a5``)
     - run 051 (run 050's netlist)
     - this run
   * - top cells at synthesis
     - 355,214
     - 355,214
     - 374,989
   * - buffers inserted by placement repair
     - 143,584
     - 60,522
     - 57,781
   * - cells placed, design area
     - 500,946, 309,695 um2 (76%)
     - 417,788, 298,279 um2 (73%)
     - 434,911, 301,509 um2 (74%)
   * - design WNS, TNS
     - -4,261.3, -18,298 ns
     - -3,312.2, -8,017 ns
     - -2,729.8, -7,648 ns
   * - partition-to-quad write
     - -808.0 (2,003)
     - -490.7 (1,044)
     - -829.8 (1,048)
   * - quad read to read rotator
     - -692.7 (407)
     - -325.7 (196)
     - -190.4 (117)
   * - read rotator to partitions
     - -1,300.4 (1,103)
     - -454.7 (160)
     - -190.0 (121)
   * - free-cell allocate loop
     - -3,332.3 (1,786)
     - -345.6 (369)
     - -476.3 (342)
   * - credit check loop
     - -1,033.1 (321)
     - -456.7 (145)
     - -479.7 (153)
   * - reset distribution
     - +120.0
     - +158.0
     - -89.8 (2)
   * - the rest of ``core_clk``
     - -4,261.3 (23,807)
     - -3,312.2 (16,017)
     - -2,729.8 (18,243)
   * - ``pclk0`` to ``pclk7``
     - -105.8 (1 each)
     - -105.8 (1 each, ideal ``pclk``)
     - +111.5

The lookahead slots add 19,775 cells at synthesis (three slots a port where there was one). The
``pclk`` groups now meet their budgets: the ideal-clock reading is gone, and run 052's ECO took two
hold buffers ahead of each partition's ``pipe_tx_ready`` input to LVT, so the view asks 80 ps less
setup than run 049's. The worst paths of the design still run from each ingress engine's
``list_commit_tag`` register to the receive credit sums in ``u_control`` (``taken_q``,
``copy_credits_q``): 11 gates and 36 repeaters over a span of 89 um, 1.9 ns of repeaters on a
short span. That is placement repair buffering the register's fanout in a chain, not wire, and it is
the next thing to trace at the top.

Nothing beyond placement was run: the top has no clock tree, route, GDS or sign-off in this run.
