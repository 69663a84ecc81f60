Run 037: where the partition's core_clk insertion goes
=======================================================

Run 031 left ``core_clk`` at 243.2 ps of insertion inside the partition at SS against the clock
plan's share of 120 ps, with 50.0 ps of skew. This record traces that figure through the tree of
run 031's routed layout, then tries tree changes on the clock-tree step alone, and keeps one of
them for the next partition build. Every trial figure is a placement estimate. No trial was routed.

Where the insertion goes
------------------------

We walked the ``core_clk`` tree of run 031's final database with its extracted SS parasitics and
split each register's arrival into the delay of every cell and wire on its path. The pin is at the
middle of the north edge (x = 53.8 um) and the core is 125 x 195 um. Of the 5,708 register clock
pins, 5,076 sit behind clock-gate copies and 632 hang from the builder's register tree.

Every gated register has four cells between the pin and its clock pin, and they take about 168 ps
of the 220 ps mean:

.. list-table:: Mean SS arrival of the gated registers, run 031 routed (ps)
   :header-rows: 1

   * - stage
     - cell
     - mean
     - latest 5%
   * - constraint's BUFx2 driver into the pin net
     - \-
     - 17.7
     - 17.7
   * - root at the pin
     - BUFx24, 2 loads
     - 35.1
     - 35.1
   * - branch of the gates' tree
     - BUFx24, 11 and 15 loads
     - 41.4
     - 42.2
   * - leaf of the gates' tree
     - BUFx16f, 20 gate copies
     - 47.7
     - 47.8
   * - gate copy
     - ICGx4, up to 24 registers
     - 44.0
     - 51.9
   * - wire after the root (three nets)
     - \-
     - 34.1
     - 42.7
   * - delay buffers in front of early gate copies
     - BUFx2
     - 0.2
     - 0.0
   * - total
     -
     - 220.3
     - 237.4

The latest pins (241.6 to 243.2 ps) are egress FIFO storage registers about 70 um south of the pin
(``u_egress_fifo.storage[2]`` and ``[7]`` at y = 121 to 129 um) and the ``u_core_egress.ur_queue``
registers at x = 93 um::

   243.2 (60.9, 121.9) u_egress_fifo.storage[7][19]
         root 18/35 > branch 11/42 > leaf 20/49 > gate 14/50     (wire in / cell, ps)

The builder balances its register tree against that gated path, so the 632 ungated registers pass
five buffers (a delay buffer beside the root at the pin, the register tree's own separator and root,
a branch and a leaf) and arrive at 198.5 ps on average. The earliest pins are these (193.2 ps). The
delay buffers in front of early gate copies add 0.2 ps to the mean and set none of the latest pins.
No single long wire sets the maximum either, since the worst wire into a cell is 23 ps.

The insertion is therefore four cell delays of 35 to 52 ps at 0.63 V, plus the wire between them.
The plan's 120 ps would allow two and a half such stages. Even a tree with the root driving the
leaves of about 490 gate copies directly, which trial C below shows it cannot do, would put a gated
register at about 180 ps with its wire, so the 120 ps share is out of reach for this tree at SS.

Trials
------

Every trial reran the clock-tree step of ``flow/scripts/cts.tcl`` on the placed database of the
current partition RTL, without its setup and hold repair, at 2 threads.
After the tree it ran ``repair_design`` so that the setup figures are not slew-bound, then the
project's ``flow/scripts/measure_clocks.tcl`` on placement parasitics at SS and FF. The baseline
reads 250.0 ps against run 031's 243.2 ps routed, about the 10 ps that earlier trials found between
the estimate and the routed figure. Hold is given as the total negative hold slack at FF before
repair, which grows with the hold buffers that the repair would need. Its ``pclk`` part is the same
in every trial where ``pclk`` did not change.

.. list-table:: Placement estimate after the tree and ``repair_design`` (ps, TNS in ns)
   :header-rows: 1

   * - trial
     - core_clk insertion SS / FF
     - core_clk skew SS / FF
     - pclk insertion SS
     - pclk skew SS / FF
     - pipe_receive offset SS
     - setup WNS / TNS SS
     - hold TNS FF
   * - baseline (current settings)
     - 250.0 / 157.8
     - 54.5 / 40.3
     - 313.2
     - 62.9 / 68.2
     - -151.4
     - -202.4 / -46.0
     - -29.0
   * - A: gate clusters of 40
     - stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - B: no root buffer
     - 289.6 / 163.5
     - 42.3 / 30.8
     - 313.2
     - 62.9 / 68.2
     - -151.4
     - -202.4 / -51.2
     - -31.0
   * - C: no branch level
     - 337.4 / 239.1
     - 145.2 / 129.6
     - 313.2
     - 62.9 / 68.2
     - -151.4
     - -202.4 / -33.9
     - -76.4
   * - D: BUFx24 leaves
     - 289.0 / 175.3
     - 46.1 / 38.6
     - 386.0
     - 75.2 / 63.1
     - -107.1
     - -258.7 / -132.2
     - -49.3
   * - E: one buffer on the pin (kept)
     - 240.8 / 155.1
     - 42.9 / 31.5
     - 313.2
     - 62.9 / 68.2
     - -151.4
     - -202.4 / -46.3
     - -29.9
   * - F: E with ICGx5 gate copies
     - 239.7 / 155.2
     - 41.9 / 31.7
     - 312.5
     - 62.2 / 68.1
     - -150.9
     - -204.5 / -46.0
     - -29.8

A. The gates' tree has a branch level because its 491 gate copies form 26 clusters. Clusters of 40
gave 13, but the builder still made a root, a branch and a leaf level (path depth 3), so the only
effect was to put twice the load on each leaf. The trial was stopped after the tree report.

B. The root at the pin drives only the two branch buffers, so it looked like a plain repeater.
Without it, the constraint's BUFx2 driver reached the branch inputs at 81 to 86 ps through more
than 100 um of wire and three buffer inputs, and the branches slowed to 68 ps on that slew. The root is
what isolates the pin's modelled driver.

C. With the branch level removed the root drives all 27 leaves. Its net spans the partition, the
wire from the root to the leaves took 22 to 121 ps and the leaves slowed to 45 to 73 ps on that
slew. The early gate copies then took 384 delay buffers (86 in the baseline), and the hold total at
FF more than doubled.

D. BUFx24 has the same input capacitance as BUFx16f (2.27 fF), so stronger leaves looked free.
With 20 gate copies a BUFx24 leaf took 51 ps where a BUFx16f takes 48 ps, so the leaf is not
load-bound. The trial's other figures are not comparable, because the builder call was replaced in
this trial and the replacement left out the step that moves the roots to the pins, so both roots
stood up to 48 um from their pins.

E. The builder hangs its register tree from a delay buffer on the pin net beside the gates' root,
so the modelled BUFx2 driver carries two buffer inputs and the wire to the register tree. Removing
that buffer and hanging its load from the root's output leaves one input on the pin. The root's own
delay takes the place of the removed buffer, so the register tree stays balanced, and the gated
registers gain the faster pin net. The pin net fell from 18.4 to 10.1 ps and the root from 36.1
to 31.5 ps, while the branches lost 3 ps to the root's third load. The ungated registers moved from
204.3 to 206.6 ps on average, so the skew fell as well.

F. ICGx5 has the input capacitance of ICGx4 (2.13 fF) and a stronger output, so the gate stage
could have been load-bound. The copies, which serve both clocks, took 1.1 ps off ``core_clk`` and
0.7 ps off ``pclk`` for 19.6 um2 more cell area and 2.1 ps of setup WNS, so the gate stage is not
load-bound either and ICGx4 stays. This trial ran the committed ``cts.tcl`` itself, which confirms
that the kept change gives trial E's tree.

Change kept
-----------

``flow/scripts/cts.tcl`` removes the delay buffer from the pin net of every clock in
``clock_single_root`` after the roots are moved to their pins, and hangs its loads from the root.
``flow/scripts/settings_port_partition.tcl`` sets ``clock_single_root`` to ``core_clk`` alone.
``pclk`` keeps the delay buffer, since its ``pipe_receive`` offset group hangs from that buffer's
net, and it meets its own limits as it is.

On the placement estimate this takes 9.2 ps off the ``core_clk`` insertion (250.0 to 240.8 ps) and
6.9 ps off the mean, with ``pclk`` unchanged. After routing we expect about 234 ps at SS against run
031's 243.2 ps, still about twice the plan's share.

Budget
------

The 120 ps share cannot be met by the partition's tree, as shown above. At about 235 ps inside
the partition and a 30 ps margin, the top would have to reach the partition pins within about
335 ps for the 600 ps limit. Run 014's estimate of the top is 1,055 to 1,068 ps to the partitions'
registers, so the top's own tree is still the larger miss. The clock plan's split between the two
levels must be revised in the specification. It was not changed here.

Not run
-------

* No trial was routed, and the kept change has not been through a full partition build. The gain
  after routing is an expectation from the placement estimate.
* The trials ran without the stage's setup and hold repair, so the hold-buffer share was not
  measured. The hold figures are totals before repair.
* Clock-pin slew at TT, which sign-off checks, was not measured on the trials. The kept change does
  not touch the leaves or the gate copies.
* The baseline's ``pipe_receive`` offset is -151.4 ps at SS against the 150 ps limit on this
  placement. No trial brought it within the limit.
* Separate builder settings for each clock could not be tried. A second builder call in the same
  OpenROAD process stops with ``[ERROR CTS-0065] Normalized values in the LUT should be in the range [1,
  1023]``, so one call serves both clocks.
