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
     - 238 ps
     - 203 ps (-95)
     - 141 ps (-54, scheduled -39)
   * - PIPE transmit output registers (130, the fan-in of ``pipe_tx_*``)
     - ``pipe_tx_*`` due 400 ps before the edge at the pin
     - -40 ps
     - 258 ps
     - 259 ps (-40)
     - 173 ps (-22, scheduled -26)
   * - PIPE receive input registers (130, the fan-out of ``pipe_rx_*``)
     - hold of ``pipe_rx_*`` with 0 ps minimum delay at the pin
     - -120 ps
     - 178 ps
     - 189 ps (-109)
     - 111 ps (-84, scheduled -78)

Each arrival is the mean over the group, with its offset from the balanced arrival in parentheses.
The balanced arrival of ``pclk`` is 298.3 ps at SS and 194.6 ps at FF.

The scheduled arrivals are the balanced arrival plus the offset, which scales with the balanced
arrival at FF. The achieved arrivals come from ``make measure-port_partition``
(``flow/scripts/measure_clocks.tcl``) on the final layout of run 049 with extracted parasitics
(partition RTL of commit ``8370ddf``, ECO settings of ``a27e81e``, after the ECO stages). The
SRAM models have a typical view only, so the SRAM rows are estimates.

The transmit registers were scheduled at -100 ps until run 015. They met their budget there with
133 ps to spare at -66 ps, so the schedule is now -40 ps, which leaves about 100 ps. The tree has
few taps between the pin and the leaves, so a group can land 20 to 30 ps from its schedule. The
tree step hangs each group on placement parasitics, and routing then moves it: in run 019 the
replay SRAMs landed at -37 ps against -60 ps, and in run 024, though the tree step had them within
1 ps of their target, at -87 ps. The difference from the schedule counts against the 80 ps of
``pclk`` skew, which is measured from the scheduled arrivals. That skew was 83.3 ps at SS in run
024, but it was set by registers behind lightly loaded clock-gate copies 52 ps ahead of the
balanced arrival, not by the SRAMs. Since run 031 the tree step puts a buffer ahead of every gate
copy whose registers arrive more than 20 ps early, and the skew is 57.1 ps at SS and 55.7 ps at FF
with the SRAMs still at -85 ps. In run 036 the skew is 63.1 ps at SS and 51.8 ps at FF, and the
receive registers land 22 ps ahead of their schedule at -142 ps, 8 ps inside the 150 ps of the
specification. In run 042 the balanced arrival rose to 278.5 ps while the receive branch stayed at
124.5 ps, so the receive group lands at -154 ps, 4 ps over the limit, with a skew of 73.7 ps at SS
and 63.4 ps at FF. Its branch needs about 30 ps more delay, which an ECO on the routed layout has
to add. The ECO stages of run 043 take the receive branch's nine offset buffers to their RVT
twins, which keep footprint and pins, and the group now lands at -135 ps at SS and -107 ps at FF,
with the skew at 73.2 ps and 61.4 ps. The rebuilt layout of run 047 kept that step, with a skew of
74.6 ps at SS. In the rebuilt layout of run 049 the ungated registers came 48 to 62 ps ahead of the
balanced arrival and those behind clock gates up to 37 ps after it, a skew of 99 ps at SS. Its ECO
step therefore also takes the root and the eight branch buffers of the ungated tree and the replay
SRAMs' offset buffer to RVT. The receive group then lands at -109 ps at SS and -84 ps at FF, the
replay SRAMs at -95 ps and the transmit registers at -40 ps, and the skew is 74.3 ps at SS and
67.7 ps at FF.
