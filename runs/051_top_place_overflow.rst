Run 051: the top's global placement stopped at 20% overflow
===========================================================

Run 050 placed the top with twice the repair buffers of run 048 on much the same RTL. Its global
placement log gives the cause. Run 048's placement diverged at iteration 450 and went back to its
snapshot of least wirelength (iteration 432, overflow 0.192, 6.56 million um). Run 050's did not
diverge, and it went on to the default 10% overflow, and its wirelength grew from 6.57 to 15.06 million
um over the last 80 iterations while the overflow fell from 0.19 to 0.10:

.. code-block:: text

      430 |   0.1937 |  6.573026e+06 |   -1.58% |  4.71e-06 |
      480 |   0.1021 |  1.044213e+07 |  +20.03% |  2.32e-05 |
      511 |   0.0961 |  1.506193e+07 |          |  4.86e-05 |

The last tenth of the overlap sits in the bank logic columns between the SRAMs and in the band above
them, and the placer clears it by pushing their cells far over the die, so repair_design then found
37,387 slew and 7,301 capacitance violations (15,044 and 3,852 in run 048). Global placement now stops
at 20% overflow (``-overflow 0.2`` in the top's settings) and the legaliser takes the rest.

This run repeats run 050's placement from its own floorplan database (RTL of ``d9c30a5``, run 049's
partition views) with only that setting changed, at 3 threads (``place_global.tcl`` and
``place.tcl``, the commands of ``make place-grasswren``, run by hand in a scratch checkout).

.. list-table:: Placement of the top, setup at SS with placement parasitics (worst slack in ps, failing endpoints)
   :header-rows: 1

   * - figure
     - run 050
     - this run
   * - global placement: last iteration, overflow, wirelength
     - 511, 0.096, 15.7 million um
     - 428, 0.198, 6.6 million um
   * - legalised wirelength after repair
     - 16.3 million um
     - 7.3 million um
   * - buffers inserted by placement repair
     - 143,584 in 36,738 nets
     - 60,522 in 14,187 nets
   * - cells placed, design area
     - 500,946, 309,695 um2 (76%)
     - 417,788, 298,279 um2 (73%)
   * - design WNS, TNS
     - -4,261.3, -18,298 ns
     - -3,312.2, -8,017 ns
   * - partition-to-quad write
     - -808.0 (2,003)
     - -490.7 (1,044)
   * - quad read to read rotator
     - -692.7 (407)
     - -325.7 (196)
   * - read rotator to partitions
     - -1,300.4 (1,103)
     - -454.7 (160)
   * - free-cell allocate loop
     - -3,332.3 (1,786)
     - -345.6 (369)
   * - credit check loop
     - -1,033.1 (321)
     - -456.7 (145)
   * - the rest of ``core_clk``
     - -4,261.3 (23,807)
     - -3,312.2 (16,017)
   * - ``pclk0`` to ``pclk7``
     - -105.8 (1 each)
     - -105.8 (1 each)

The allocate loop is back to a logic path (19 gates, 994.7 ps of cells, 3 repeaters on 11.4 um). The
worst paths of the design now run from each ingress engine's ``list_commit_tag`` register to the
credit copies in ``u_control`` (``copy_credits_q``), through about 45 repeaters across the die: a
control register with loads all over the top, which wants a register stage or copies, not repair.
Nothing beyond placement was run.

The ``pclk0`` to ``pclk7`` groups read -105.8 ps here because the top's clocks are ideal at
placement, and with an ideal ``pclk`` the timer subtracted the partition view's earliest register
clock (its ``min_clock_tree_path``, 140.1 ps) from a setup arc that already holds the capture clock.
Each ``pclk`` pin drives its partition's clock pin alone, so the top's constraints now propagate
those clocks from the floorplan on. On this run's placement, timed again with them, each
``pipeN_tx_ready`` meets its budget by +50.2 ps at SS.
