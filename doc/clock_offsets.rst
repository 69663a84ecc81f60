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
     - 210 ps
     - 183 ps (-87)
     - 136 ps (-45, scheduled -40)
   * - PIPE transmit output registers (130, the fan-in of ``pipe_tx_*``)
     - ``pipe_tx_*`` due 400 ps before the edge at the pin
     - -40 ps
     - 230 ps
     - 232 ps (-38)
     - 157 ps (-23, scheduled -27)
   * - PIPE receive input registers (130, the fan-out of ``pipe_rx_*``)
     - hold of ``pipe_rx_*`` with 0 ps minimum delay at the pin
     - -120 ps
     - 150 ps
     - 133 ps (-137)
     - 80 ps (-101, scheduled -80)

Each arrival is the mean over the group, with its offset from the balanced arrival in parentheses.
The balanced arrival of ``pclk`` is 270 ps at SS and 181 ps at FF.

The scheduled arrivals are the balanced arrival plus the offset, which scales with the balanced
arrival at FF. The achieved arrivals come from ``make measure-port_partition``
(``flow/scripts/measure_clocks.tcl``) on the final layout of run 024 with extracted parasitics,
from the flow of commit ``a5a3909`` (partition RTL unchanged since ``3d8677b``). The SRAM models
have a typical view only, so the SRAM rows are estimates.

The transmit registers were scheduled at -100 ps until run 015. They met their budget there with
133 ps to spare at -66 ps, so the schedule is now -40 ps, which leaves about 100 ps. The tree has
few taps between the pin and the leaves, so a group can land 20 to 30 ps from its schedule. The
tree step hangs each group on placement parasitics, and routing then moves it: in run 019 the
replay SRAMs landed at -37 ps against -60 ps, and in run 024, though the tree step had them within
1 ps of their target, at -87 ps. The difference from the schedule counts against the 80 ps of
``pclk`` skew, which is measured from the scheduled arrivals: 83.3 ps at SS and 71.9 ps at FF in
run 024, against 74.7 ps and 66.3 ps in run 019 and 90.9 ps at SS in run 015, so run 024 misses
the skew limit at SS. Every achieved offset is within the 150 ps of the specification.
