Clock offsets of the port partition
===================================

Three groups of clock pins in ``port_partition`` are clocked early on purpose. The clock tree script
takes them off ``pclk`` before the balanced tree is built and hangs each group back on the built tree
through buffers of its own, from the tree net whose arrival puts the group nearest its scheduled
offset. All other ``pclk`` and ``core_clk`` pins are balanced. The offsets are scheduled in ps at SS
against the balanced arrival (the mean arrival of the other register clock pins of that clock), and
scale with the balanced arrival at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 12 13 13

   * - Clock pins
     - Path served
     - Offset
     - Scheduled at SS
     - Achieved at SS
     - Achieved at FF (scheduled)
   * - replay SRAMs ``u_transmit.u_replay0.u_sram``, ``u_transmit.u_replay1.u_sram``
     - hold at the SRAM inputs, read path
     - -60 ps
     - 235 ps
     - 236 ps (-59)
     - 171 ps (-23, scheduled -39)
   * - PIPE transmit output registers (130, the fan-in of ``pipe_tx_*``)
     - ``pipe_tx_*`` due 400 ps before the edge at the pin
     - -40 ps
     - 255 ps
     - 237 ps (-58)
     - 153 ps (-41, scheduled -26)
   * - PIPE receive input registers (130, the fan-out of ``pipe_rx_*``)
     - hold of ``pipe_rx_*`` with 0 ps minimum delay at the pin
     - -120 ps
     - 175 ps
     - 182 ps (-113)
     - 106 ps (-88, scheduled -79)

Each arrival is the mean over the group, with its offset from the balanced arrival in parentheses.
The balanced arrival of ``pclk`` is 294.7 ps at SS and 193.2 ps at FF.

The scheduled arrivals are the balanced arrival plus the offset, which scales with the balanced
arrival at FF. The achieved arrivals come from ``make measure-port_partition``
(``flow/scripts/measure_clocks.tcl``) on the final layout of run 052 with extracted parasitics,
after the ECO stages. The SRAM models have a typical view only, so the SRAM rows are estimates.

The transmit registers are scheduled at -40 ps, which leaves about 100 ps of their output budget.
The tree has few taps between the pin and the leaves, so a group can land 20 to 30 ps from its
schedule, and routing moves it again. The difference from the schedule counts against the 80 ps of
``pclk`` skew, which is measured from the scheduled arrivals. The tree step therefore puts a buffer
ahead of every clock-gate copy whose registers arrive more than 20 ps early, and the ECO stages on
the routed layout take named offset and branch buffers to their RVT twins, which keep footprint
and pins, to move a group later (``flow/scripts/eco_settings_port_partition.tcl``). On run 052's
layout they slow the receive branch, the root and the eight branch buffers of the ungated tree, the
replay SRAMs' offset buffer and the transmit offset buffers, and the skew is 73.1 ps at SS and
70.8 ps at FF. The transmit registers land 18 ps ahead of their schedule at SS, which the setup of
``pipe_tx_ready`` into their load enable pays for and their output budget gains.
