Run 046: the port partition rebuilt with the port fault mends
=============================================================

The mends of run 045 change the partition's RTL (receive verdict, link control, flit builder,
packer, core egress, reset control and the core ends of its crossings), so the partition was built
again from synthesis to its views, with the flow of run 042 and ``make views-port_partition
THREADS=12`` from a checkout of ``0e801d7``. The partition's inputs are the same on the main line
since then (only top RTL, documents and records changed). The routing ECO's net list is empty for
this layout: run 043's entry named a net and point of run 042's layout, and it stays, outside the
build, in ``flow/eco_run043/``, which runs at ``045bf2d``. The timing ECO keeps its two steps, the
PIPE receive branch's offset buffers to RVT and threshold swaps on the last setup misses.

Times at 12 threads, with up to nine simulation jobs beside it: synthesis to placement 16 minutes,
clock trees 25, global route 14, detailed route 41 (37 in the router, no markers after its fourth
iteration, peak 26.3 GB), ECO and final 5, views 6; 107 minutes in all.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 042 and 043
     - this run
   * - cells at synthesis, at placement
     - 58,582, not listed
     - 58,631, 57,685
   * - utilisation placed, final (flow)
     - 54%, 59.6%
     - 54%, 60% (59.9% by cells, taps and SRAMs)
   * - setup at SS after clock trees, global route, detailed route (func)
     - not listed
     - -19.4 ps, +0.6 ps, -0.3 ps
   * - global route overflow, wire length
     - 0
     - 0, 626,338 um
   * - detailed route markers, antenna violations
     - 0 (one short found at sign-off), 0
     - 0, 0
   * - ECO: receive offset buffers to RVT, setup swaps to LVT
     - 9, 6
     - 9, 16
   * - setup at SS, hold at FF, flow's estimate after the ECO
     - +1.8 ps, +9.6 ps
     - +4.5 ps, +7.1 ps

The ECO log::

    timing routed slow: setup WNS -0.3 ps TNS -0.3 ps, hold WNS 21.4 ps TNS 0.0 ps
    eco: 9 buffers of clkoffset_pipe_receive_* to RVT
    timing branches slow: setup WNS -20.3 ps TNS -35.2 ps, hold WNS 21.4 ps TNS 0.0 ps
    eco: 16 cells swapped to LVT for setup, 0 to RVT for hold
    timing eco slow: setup WNS 4.5 ps TNS 0.0 ps, hold WNS 21.4 ps TNS 0.0 ps
    timing eco fast: setup WNS 284.8 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps

Clock and cell measurements
---------------------------

``flow/scripts/measure_clocks.tcl`` and ``measure_cells.tcl`` on the final database (the commands of
``make measure-port_partition``, run directly on this build):

.. list-table::
   :header-rows: 1

   * - figure
     - run 043
     - this run
   * - ``pclk`` insertion SS, skew from the schedule SS / FF
     - 312.2 ps, 73.2 / 61.4 ps
     - 295.7 ps, 53.1 / 57.6 ps
   * - offsets at SS: replay SRAMs, PIPE transmit, PIPE receive
     - -66.6, -40.5, -135.0 ps
     - -43.2, -57.8, -125.4 ps
   * - offsets at FF: replay SRAMs, PIPE transmit, PIPE receive
     - not listed here
     - -10.6, -37.1, -97.4 ps
   * - ``core_clk`` insertion SS / FF, skew SS / FF
     - 240.6 / 161.0 ps, 52.1 ps
     - 237.8 / 158.5 ps, 48.0 / 37.5 ps
   * - hold buffers, SLVT cells
     - 5.94%, none
     - 6.12% (7,002 cells, 714.6 um2), none

Every ``pclk`` figure passes. The ``core_clk`` insertion fails the plan's 120 ps share at both
corners, as in every run since 036 (pending row ``core_clk_insertion_port_partition``)::

    FAIL core_clk slow insertion: 237.8 ps, limit 120 ps
    FAIL core_clk fast insertion: 158.5 ps, limit 120 ps
    MEASURE CLOCKS FAIL: 2
    MEASURE CELLS PASS

Both scan chains pass the scan shift through the placed netlist (``flow/scripts/scan_shift_netlist.tcl``
and ``scripts/scan_shift.sh``, the commands of ``make scan-shift-port_partition``, 66 minutes)::

    chain 0 scan_in[0] -> scan_out[0] on pclk: 10080 flops, 10144 bits, PASS
    chain 1 scan_in[1] -> scan_out[1] on core_clk: 5737 flops, 5801 bits, PASS

The layout picture is ``runs/pictures/port_partition_route_run46.png``.

Sign-off
--------

The first full run, ``signoff run signoff/port_partition.toml -j 10 --record`` at ``3bc74cc``
(55 minutes), passed every check of the layout and the netlist::

    PASS  lvs          7 of 7 items passed, 361 s
    PASS  slack        42 of 42 items passed, 385 s
    PASS  routing      5 of 5 items passed, 2175 s
    PASS  drc          3 of 3 items passed, 2438 s
    PASS  rtl          7 of 7 items passed, 2809 s
    FAIL  gatesim      14 of 24 items passed, 3282 s
    ERROR power        0 of 1 items passed, 2215 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL (3 errors), after:
            [3887000] ERROR: port 4: pipe_tx_valid low at beat 10 of a flit while the link is out of DOWN
    ERROR ir           0 of 1 items passed, 2215 s
    SIGNOFF FAIL port_partition (not signed off): 21 passed; failed: gatesim, power, ir; open: bench, coverage, mutants

Setup is +4.5 ps at SS and hold +7.1 ps at FF, on 67,384 timed endpoints; the final layout has
66,877 cells without fill, taps and decaps. Three things failed that the pending list did not
name. The gate-level runs show the stream check's falls in ``workload`` from every start, and in
``ordering``, ``routing`` and ``reset_each`` from one or two of the four starts, while ``reset_all``,
which falls on the RTL, passes on both netlists; ``credits_full_rate`` reads 929 per mille on both.
The two rows written for the gate-level items with a wildcard in place of the netlist's name matched
nothing. And the power and IR checks take their activity from the ``workload`` run on the final
netlist, so with that run failing neither can measure anything. The falls are the open transmit
fault of run 045, so the pending list now names each gate-level item, and power and IR drop stand
open with run 043's figures as the last measured. They stay unmeasured on this layout until the
``workload`` run passes.

The second full run, with the pending list of ``d51d964`` (``-j 12 --record``, 51 minutes)::

    PASS  slack        42 of 42 items passed, 365 s
    PASS  lvs          7 of 7 items passed, 440 s
    PASS  routing      5 of 5 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1306 s
    OPEN  power        0 of 1 items passed, 2023 s
    OPEN  ir           0 of 1 items passed, 2023 s
    PASS  rtl          7 of 7 items passed, 2378 s
    OPEN  gatesim      14 of 24 items passed, 2686 s
    SIGNOFF OPEN port_partition (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir

Every check of the layout, the netlist and the constraints passes, with setup +4.5 ps at SS in
``func`` (the receive input register into the CRC's zero flag) and hold +7.1 ps at FF and +21.4 ps
at SS. What stays open rests on the bench: the transmit stream's falls, ``credits_full_rate`` at
937 per mille on the RTL and 929 on both netlists against 990, and the power and IR checks, which
have no activity while the ``workload`` run fails. The partition is not signed off. Its figures are
in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 043
     - this run
   * - sign-off verdict
     - OPEN, 23 passed
     - OPEN, 21 passed (power and IR not measured)
   * - setup at SS, hold at FF and SS (sign-off)
     - +1.2 ps, +8.2 ps, +32.2 ps
     - +4.5 ps, +7.1 ps, +21.4 ps
   * - cells final, timed endpoints
     - 66,084, 67,472
     - 66,877, 67,384
   * - IR drop VDD / VSS, power
     - 0.74% / 0.72%, 42.2 mW
     - not measured
   * - ``credits_full_rate`` on the RTL, on the netlists
     - 904, 912 per mille
     - 937, 929 per mille
