Run 052: the partition rebuilt with two strap pairs in the replay SRAM channel
=============================================================================

Run 049 read 1.024% of static drop on VSS against the partition's 1.0% share, 7.17 mV at the
``core_clk`` leaf buffer ``clkbuf_leaf_21_core_clk`` at (101.8, 108.5) um. The voltage map of that
run puts every node above 5 mV within 2 um of that point, at the west end of a row in the 12 um
channel between the replay SRAMs, against an average of 0.26 mV. The M5 straps ran at a pitch of
5.4 um with one pair in the middle of the channel. The pairs beside it fell over the SRAMs' halos,
where no row runs, so the rails in the channel ended 4 um from a strap, on M1 and M2 rails of about
46 ohm/um, and the channel's row ends carried a BUFx16f leaf. The grid now places two strap pairs
in the channel, half a pitch either side of its middle, so that no rail there ends more than 1.2 um
from a strap or runs more than 2.7 um from one.

The partition was built again from synthesis to its views with ``make views-port_partition THREADS=8``
in a checkout of ``1fede4a`` (the grid change, the ``pipe_tx_ready`` input chain ECO and run 052's
ECO settings, with the RTL of main). The flow took 110 minutes. The header cap's counts are
synthesised from their current text, so the layout no longer rests on the equivalence of two texts
as run 049 did. Synthesis gave 62,079 cells (61,335 in run 049) and a die of 130.0 x 202.0 um.
Global route had no overflow, and detailed route ended with no violation.

ECO
---

Timing of the routed database, then of each ECO step (flow figures, extracted parasitics):

.. code-block:: text

   timing routed slow: setup WNS -14.4 ps TNS -14.4 ps, hold WNS 13.9 ps TNS 0.0 ps
   timing routed fast: setup WNS 262.7 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps
   eco: 9 buffers of clkoffset_pipe_transmit_* to RVT
   eco: 2 cells of the pipe_tx_ready chain to LVT (hold6679 hold6676), hold at the fast corner 12.2 ps
   eco: 46 cells swapped to LVT for setup, 0 to RVT for hold
   timing eco slow: setup WNS 11.5 ps TNS 0.0 ps, hold WNS 27.4 ps TNS 0.0 ps
   timing eco fast: setup WNS 271.5 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps

With run 049's ECO settings the ``pclk`` skew read 91.7 ps at SS against 80. The ungated registers
came up to 36 ps before the balanced mean, the registers of the ingress FIFO behind their clock gate
up to 45 ps after it, and the PIPE transmit registers 46 ps ahead of their scheduled -40 ps. Trials
of the ECO stage on the routed database:

.. list-table::
   :header-rows: 1

   * - buffers taken to RVT
     - skew at SS
     - setup at SS
     - hold at FF
   * - run 049's branches
     - 91.7 ps
     - +11.5 ps
     - +2.5 ps
   * - and the transmit offset buffers (kept)
     - 73.1 ps (70.8 at FF)
     - +11.5 ps
     - +2.5 ps
   * - and every leaf of the ungated tree as well
     - 73.1 ps
     - +0.1 ps
     - +0.7 ps

The ECO stage now also walks the hold chain ahead of ``pipe_tx_ready``'s input buffer and takes its
cells to LVT while that port's hold at FF stays at 10 ps or more. In run 049 that chain held 380 ps
of the path at SS, and three swaps took the port from +4.7 ps to +89.8 ps in a trial. Here two
cells went, the third would have left less than 10 ps of hold. Run 049's settings are kept in
``flow/eco_run049`` and run at ``c5ee240``.

Measurements
------------

``make measure-port_partition`` on the final database: ``pclk`` 340.1 ps of insertion at SS (234.4
at FF) and 73.1 ps of skew (70.8 at FF), the offsets at -59.0 ps (replay SRAMs), -58.0 ps (PIPE
transmit) and -112.8 ps (PIPE receive) from the balanced arrival at SS, hold buffers 6.28% of the
cell area, no SLVT cell and 60.4% utilisation. ``core_clk`` takes 250.4 ps inside the partition
against the plan's 120 ps share (242.8 ps in run 049), the one failing measurement, listed as before.
The faulty copy fails each measurement. Both scan chains pass the scan shift (11,140 and 5,742
flops), and the four-state check of the top passes on the landing commit's RTL.

Static drop
-----------

Sign-off's IR check, with the workload's activity at bench seed 2, passes VSS, which had failed in
run 049, and reads 1.054% on VDD, 7.38 mV at the ``pclk`` leaf buffer ``clkbuf_leaf_45_pclk`` at
(80.7, 95.9) um:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 2554 s
           fail drop/VDD: 1.0544 % (at most 1), 7.38 mV at clkbuf_leaf_45_pclk (80.676, 95.85)

That point is the east end of the rows west of the west replay SRAM, whose halo starts at 81.4 um.
The new strap phase put the pair beside that halo at 81.6 um, inside the halo where no rail runs, so
those rails now end 5 um from the strap at 76.4 um, which is the channel's old fault moved to the
SRAM's other side. A strap pitch of 5.4 um cannot land near both halo edges of the channel and the
west edge at once. The next grid needs a strap pair placed against each row end at a macro halo,
or halos that follow the pin side of each SRAM, and another rebuild.

Sign-off
--------

The full run, ``signoff run signoff/port_partition.toml -j 10 --record`` in a checkout of ``52e3df0``
with run 052's build, took 64 minutes:

.. code-block:: text

   OPEN  gatesim      20 of 24 items passed, 3808 s
           fail synth/test=workload: fails from seed1, seed2, ones
           fail synth/test=credits_full_rate: fails from seed1, seed2, seed3, ones
   SIGNOFF OPEN port_partition (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, ir

Every check of the layout, the netlist and the constraints passes, with setup +11.5 ps at SS and hold
+2.5 ps at FF (+0.3 ps and +5.2 ps in run 049), and power reads 42.0 mW. What stays open is listed in
``signoff/pending``: ``workload`` and ``credits_full_rate`` in the bench and on both netlists, the
drop on VDD, and coverage and mutants, which wait for every run to pass. The three random phases that
watch ``pipe_tx_valid`` in ``reset_each``, ``drain`` and ``errors`` pass on both netlists from every
start. With no mutant on, the mutants check's reading of the RTL fails ``workload`` in its drain
(not quiet after 8,000 cycles), which the bench does not show; as in run 049, that is not traced.

.. list-table:: Run 049 against run 052
   :header-rows: 1

   * - figure
     - run 049
     - run 052
   * - cells at synthesis
     - 61,335
     - 62,079
   * - setup at SS, hold at FF (sign-off)
     - +0.3 ps, +5.2 ps
     - +11.5 ps, +2.5 ps
   * - ``pclk`` skew at SS (FF)
     - 74.3 ps (67.7)
     - 73.1 ps (70.8)
   * - ``pipe_tx_ready`` setup arc of the SS view
     - 582.9 ps
     - 499.8 ps
   * - static drop, VDD and VSS
     - 0.99%, 1.024%
     - 1.054%, within 1.0%
   * - power
     - 41.4 mW
     - 42.0 mW
