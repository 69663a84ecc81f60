Integration notes
=================

These notes are for the chip team that places ``grasswren`` in the switch die. They describe the
block as the flow builds it today. The port partition is routed and its views come from the routed
layout. The top is placed but not yet routed, so its outline and pin figures below may still change.

Outline and pins
----------------

The die is a rectangle of about 3:1. Its height and width follow from the partition's outline:
eight port partitions sit in a row along the south edge at a pitch of their width plus a 10 um
channel, under a top band of 166 um. With the partition of runs 016 and 019 (127 x 196 um) the die
is 1,096 x 362 um.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``core_clk``, APB, sideband, scan
     - north, west end
     - M5
   * - ``pipeN_*``, ``pclkN``, ``pclkN_rst_n``
     - south, under partition N, receive data first, then clock and reset, then transmit data
     - M5
   * - supplies ``VDD``, ``VSS``
     - M7 straps over the whole die, fed from above
     - M7

The pin sides and the supply straps are set by the floorplan and grid scripts, and the floorplan
check holds the placed layouts of both levels to them.

Clocks and resets
-----------------

``core_clk`` comes from the PLL at the north-west corner and must reach every flop and SRAM pin in
at most 600 ps. Each ``pclkN`` comes from its PHY and stays inside partition N. ``apb_clk`` runs at
100 MHz. All clocks are asynchronous to each other and must run while their resets are asserted.
The resets are active low and asserted asynchronously; the minimum lengths are in the
specification's reset section.

Test
----

The block has 20 scan chains: chains 0 to 7 on ``pclk0`` to ``pclk7`` (one per partition), 8 to
18 on ``core_clk`` (chains 8 to 15 pass through partition 0 to 7), and 19 on ``apb_clk``. Scan
flops are ASAP7 ``SDFH`` cells, whose output is inverted, so each chain inverts the pattern once
per flop. ``scan_mode`` must be high and ``scan_en`` high while shifting at up to 100 MHz.

Hand-off views
--------------

``make`` writes each level's database under ``build/``. ``make views-port_partition`` writes the
partition's views from its routed layout into ``build/port_partition/views``: the LEF outline with
its pins, and a Liberty timing model for each of SS, TT and FF, each written in an OpenROAD session
that loads that corner alone, from the extracted parasitics of that corner and from constraints
without a driving cell on the clock ports. The checks at the ``core_rst_n`` and ``pclk_rst_n`` pins
reach only the reset synchronisers' asynchronous inputs, so the models give them as recovery
checks. The top's floorplan and every later top stage read these
views. The replay SRAMs have a typical timing view only, so the models' arcs through them are
estimates. The models are written from delays without the 5% derates, so a path through a
partition pin reads better at the top than in the partition's own sign-off, by the derate on its
data and clock delays inside the partition (44 ps of setup at SS on the enable path of
``pipe_tx_ready``). Only flat timing shows such a path's true slack. The GDS, the final netlist
and the SPEF of each corner are in ``build/port_partition``.
