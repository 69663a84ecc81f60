Integration notes
=================

These notes are for the chip team that places ``grasswren`` in the switch die. They describe the
block as the flow builds it today. The routed views are not built yet, so the abstract and timing
figures below are to be confirmed by the first full sign-off run.

Outline and pins
----------------

The die is a rectangle of about 3:1. Its height and width follow from the partition's area after
synthesis: eight port partitions sit in a row along the south edge at a pitch of their width plus a
10 um channel, under a 168 um top band. With the partition of run 001 (134 x 212.8 um) the die is
about 1,152 x 381 um.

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

The pin sides and the supply straps are set by the floorplan and grid scripts. The top has not
yet been placed from its real netlist, so only the partition's pins have been checked on a layout.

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

``make`` writes each level's database under ``build/``. The partition abstract
(``port_partition.lef`` and its Liberty views) is written from the placed partition for the top's
trial placement, and is marked as an estimate until it is written from the routed partition.
