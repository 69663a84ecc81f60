Run 029: queue latency of a flit of short TLPs
==============================================

At ``023e0d3`` the ``latency`` run of the top testbench printed ``FIGURE queue_latency_cycles 42``
against the bound of 24 (design review case R12). Its lone TLPs took 16 cycles and a write across a
flit boundary 22. The 42 came from the flit that ends fourteen 16-byte reads from port 3, all for
queue (0, NP). We followed that flit through the partition and the top with a probe module bound into
a private build of the testbench (not committed), built with the flags of the sign-off bench and run
from simulator seed 1. Cycle 0 below is the ``core_clk`` edge after the ``pclk`` edge that samples
the flit's last beat, as the testbench counts it.

Where the cycles went
---------------------

.. list-table:: The fourteenth read, cycle reached at each step
   :header-rows: 1

   * - step
     - planned
     - ``023e0d3``
     - after
   * - last unit written into the ingress FIFO
     - 3
     - 7
     - 3
   * - last unit read into the assembly buffer
     - 7
     - 24
     - 13
   * - last cell announced (``ing_cell_valid``)
     - 8
     - 25
     - 14
   * - last lane grant (g)
     - 9
     - 27
     - 21
   * - last unit in the top input register
     - g + 4
     - 31
     - 25
   * - verdict in the top input register
     - one after the last unit
     - 32
     - 26
   * - last cell taken by the in-order stage
     - \-
     - 34
     - 28
   * - verdict handed to the commit engine
     - \-
     - 37
     - 30
   * - splice offered to the queue control
     - \-
     - 39
     - 32
   * - ``sb_enq_valid``
     - 21 to 23
     - 42
     - 35

.. list-table:: The 20-byte write from port 3 (a lone TLP), cycle reached
   :header-rows: 1

   * - step
     - planned
     - ``023e0d3``
     - after
   * - verdict in the unit store
     - 3
     - 2
     - 2
   * - verdict written into the ingress FIFO
     - 4
     - 4
     - 4
   * - verdict read on the core side
     - 7
     - 6
     - 6
   * - verdict in the top input register
     - 9
     - 9
     - 9
   * - verdict handed to the commit engine
     - \-
     - 11
     - 10
   * - splice offered to the queue control
     - \-
     - 13
     - 11
   * - ``sb_enq_valid``
     - 16 to 18
     - 16
     - 14

The receive path of the partition keeps to its plan. The verdict is in the unit store two cycles after
the last beat and on the core side at cycle 6.

The fourteen reads arrive at one a cycle, but at ``023e0d3`` they crossed to the top at two every five
cycles. The partition had two cell slots, and a slot stays busy for five cycles from its announcement
until the registered ``ing_grant`` starts its drive. The ingress FIFO then filled, the unit store held
the last read until cycle 7, and the flit's verdict, which follows its units, reached the FIFO only at
cycle 10 and the core side at 25. The grants of port 3 came at 2, 3, 2, 3 cycles apart::

    PROBE 3425500 C top_wr_grant
    PROBE 3427500 C top_wr_grant
    PROBE 3430500 C top_wr_grant
    PROBE 3432500 C top_wr_grant
    PROBE 3435500 C top_wr_grant

The top's own share was the last ten cycles, from the verdict in its input register to
``sb_enq_valid``. The in-order stage of the ingress engine took the last read at 34, two cycles after
the verdict, because it takes a one-cell TLP in two cycles. The good verdict then spent one cycle in
the EVENT step and one in HANDOVER, the commit engine one in WAIT before its first offer, and the
queue control three to the sideband register.

What changed
------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - 14 reads
     - lone TLPs
   * - ``596b0ce``
     - The top's announced-cell queue holds five cells instead of two, and its queue of cells ahead of
       the in-order stage six instead of four. The request for the cell behind a grant comes from the
       second entry of the queue instead of a copy of the last cell pushed.
     - 42
     - 16
   * - ``242d868``
     - A good verdict without fixes is handed over in the EVENT step. The commit engine offers its first
       list in the cycle after the start when every descriptor write is already made, and passes
       through WAIT otherwise.
     - 41
     - 14
   * - ``051f253``
     - partition: five cell slots in the core-side ingress instead of two, so that one-unit cells
       cross at up to one a cycle.
     - 35
     - 14
   * - ``f616db6``
     - The first offer is enabled from registered write counts, and the idle commit engine sees the
       lists of the tag it would start on. An assertion fails if a handover pushes a descriptor
       write. A private copy in which the handover pushes one stops at 960 ns on that assertion.
     - 35
     - 14

The write across a flit boundary went from 22 to 20 cycles and the 4 KB write from 16 to 14.

In the 14-read flit the top's queue never holds more than three announced cells, since up to two
grants are on their way to the partition. Five cover a top that stops granting while the partition
fills its slots. A private copy with room for three announced cells and two cells ahead of the
in-order stage stops at 3,414 ns in that flit on the queue's overflow assertion.

With six cells ahead of the in-order stage the top grants port 3's one-unit cells every two cycles.
Four cells were too few: the first cell of a TLP is taken seven cycles after its grant, once its
header unit has passed the router, and with four the grants paused for four cycles after every four.
With five slots the partition announces every read by cycle 14, so the boundary no longer sets the
pace. Only ``051f253`` changes the partition, and it gains 6 cycles on the 14-read flit and none on a
lone TLP.

We also tried sending a verdict from the partition in the cycle that takes it from the FIFO when no
cell is ahead of it, which saves a cycle on every lone TLP. It lowered ``credits_full_rate`` from 906
to 891 per mille at seed 1 (egress port 1), below the 892 of ``023e0d3``, so it was dropped. Taking
the route of a first cell from the router's output register when the route queue is empty, a cycle
before the queue shows it, brought the 14-read flit to 34 cycles but ``credits_full_rate`` again to
891 at seed 1 (900 at seeds 2 and 3), and it was dropped as well.

Gate depth
----------

No synthesis or timing run was made for these changes. The estimates count simple gates from a
register to a register.

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - partition: slot registers to the ``ing_cell_*`` output registers (lowest waiting slot of five and
       its 12-bit info)
     - about 4
     - about 7
   * - partition: ``ing_grant`` input register to the slot registers (drive start, shift, append)
     - about 5
     - about 7
   * - top: info queue to the request register (second entry, read index plus one modulo five)
     - 2 (a flop)
     - about 8
   * - top: cell queue head into the in-order stage (six entries instead of four)
     - n
     - n + 1
   * - top: verdict queue to ``commit_start`` (the EVENT handover adds the verdict-behind check)
     - about 6
     - about 11
   * - top: ``commit_start`` to the splice registers of the first offer, with fan-out
     - about 4 (into WAIT)
     - about 15

The free-cell allocate loop and the credit check are unchanged. No new signal enters the lane
arbiter, and ``wr_req`` is formed as before.

Results
-------

The ``023e0d3`` column comes from the private build, which compiles the bench with the sign-off
command line and the probe added, and ``f616db6`` from the sign-off run itself.

.. list-table:: ``signoff run signoff/grasswren.toml --only lock,design,bench --out build/so_bench -j 2``
   :header-rows: 1

   * - check or run
     - ``023e0d3``
     - ``f616db6``
   * - ``lock``
     - not run
     - 2 of 2 items passed
   * - ``design``
     - not run
     - 14 of 14 items passed
   * - ``bench``
     - 10 of 11 runs pass
     - 22 of 23 items passed, runs 46 s in all
   * - ``latency``
     - pass, 42 cycles
     - pass, 35 cycles
   * - ``credits_full_rate``
     - fails, 892 per mille
     - fails, 909 per mille
   * - ``workload``
     - pass, 789 per mille
     - pass, 778 per mille
   * - other eight runs
     - pass
     - pass

The sign-off report of ``f616db6``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    OPEN  bench        22 of 23 items passed, 225 s
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3840000] ERROR: 64-byte writes at full rate carry 909 per mille, below 990; ...
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_link_utilization_permille=778 bench_queue_latency_cycles=35

The ``workload`` figure is lower. Over simulator seeds 1 to 8 (``+seed=N`` with the same Verilator
seed) ``023e0d3`` gives 784 to 801 per mille, mean 794, and ``f616db6`` 778 to 793, mean 786, while
the lowest port of ``credits_full_rate`` goes from 888 or 892 to 888 or 909. The commit path changes
alone give a similar spread, and the queue depths of ``596b0ce`` alone change neither figure. The
splice comes earlier, which moves the egress reads against the lane arbitration, and we did not look
further into it. The bench's wall time follows the load of the machine, 43 to 48 s in three sign-off
runs during this work.

``make four-state`` passes on ``f616db6`` with no assertion failure after the last reset::

    FOUR-STATE PASS: no control output unknown for 200 ns after reset

The ordering run of run 028
---------------------------

The testbench of run 028 ends the ``ordering`` run with the commit model's lookahead case, and with
these changes that run fails from simulator seed 1::

    [15545000] ERROR: ordering: port 5 class 0 has 23/255 credits after traffic, allocation 24/256
    BENCH FAIL (1 errors)

No credit is lost. In a private build with a probe in the control block we added up every splice,
drop and departure of port 5 over the run. Port 5 spliced 605 Posted TLPs with 1,281 data credits,
and the same 605 TLPs and 1,281 credits came back as departures. The other two classes balance as
well. The last of them is write E of the lookahead case, which left queue (6, P) at 15,510 ns, and
its credit reached the receive credits of port 5 at 15,512 ns. E reached port 6's partner and the
bench read the partners' credits at 15,545 ns, while port 5's partner saw 24/256 only at 15,554 ns.
A copy of the bench that keeps watching after the check shows the change::

    PROBE             15545000 TBCHECK avail5=23/255
    PROBE             15554000 TBAVAIL5 24/256

The lookahead case ends on ``wait_delivered`` of E and ``check_credits`` follows at once, whereas
every earlier check of the run comes after ``wait_quiet`` and its 40 quiet cycles. E needs about 35
cycles from its queue to its partner, and the credit about 44 to port 5's partner, because it waits
for the FC update of a later flit (at least every 32 cycles with only Posted credits moving, under
Flow control updates in the specification). The check therefore passes or fails by the phase of
port 5's flits, and the main line without these changes fails the same way at another seed.

.. list-table:: ``ordering`` run by simulator seed (``+verilator+seed+N``), credits of port 5 class 0 at the check
   :header-rows: 1

   * - seed
     - ``9256e41`` (without the changes)
     - ``7c60199`` (with them)
   * - 1
     - 24/256, pass
     - 23/255, fails
   * - 2, 3, 4, 6, 7
     - 24/256, pass
     - 24/256, pass
   * - 5
     - 23/255, fails
     - 24/256, pass
   * - 8
     - 24/256, pass
     - 23/255, fails

The table comes from the copy with the probe, which prints the credits at the moment of the check.
Seeds 1, 5 and 8 of ``9256e41`` and seed 1 of ``7c60199`` were also run on the bench as committed,
with the same results. In every failing case the partner sees 24/256 nine cycles later.

The RTL was not changed. The check needs ``wait_quiet`` after the lookahead case, before
``check_splice_totals`` and ``check_credits``. A private build of ``7c60199`` with that one line added
to the bench passes ``ordering`` at seeds 1 to 8. Its other ten runs at seed 1 pass and fail as in
the sign-off run of ``f616db6`` above (``credits_full_rate`` at 909 per mille, ``workload`` at 778,
latency 35 cycles). The sign-off run of ``7c60199``, with the bench as it then stood, failed
``ordering``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 34 s
    FAIL  bench        21 of 23 items passed, 244 s
            fail run/test=ordering: BENCH FAIL (1 errors), after: [15545000] ERROR: ordering: port 5 class 0 has 23/255 credits after traffic, allocation 24/256; ...
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3840000] ERROR: 64-byte writes at full rate carry 909 per mille, below 990; ...
    figures: bench_link_utilization_permille=778 bench_queue_latency_cycles=35

The changes were taken off the main line for this failure (``9256e41``) and merged again once the
bench waited for quiet links before the check (``6742945``).

What was not checked
--------------------

* The bound is still missed by 11 cycles on the 14-read flit. The top grants a port's one-unit cells
  two cycles apart, since the engine refreshes the request for the cell behind only in the cycle
  after ``wr_grant``, and the in-order stage takes a one-cell TLP in two cycles, one descriptor write
  for the cell and one for the link into its list. Both must reach one TLP a cycle (Latency budget in
  the specification). The first needs the engine to show the lane arbiter the cell behind the one it
  requests. The second needs one descriptor write per one-cell TLP, with the tail descriptor of each
  per-flit list held until the next TLP of that list or the handover. Neither was tried.
* The partition was not rebuilt, and neither level was synthesized or timed with these changes.
* Gate-level runs, coverage and mutants were not run, and the Murphi commit model was not run again.
  The model offers a good verdict's lists with no fixed delay, so the shorter handover is within it.
* Only seed 1 of the ``latency`` run was measured with the probe. All eleven runs were also run from
  seeds 2 and 3 in the private build. They pass and fail as on ``023e0d3`` (``credits_full_rate`` at
  888 per mille on both), and the latency figure is 35 at both seeds.
* The ``ordering`` run was compared over simulator seeds 1 to 8 only, and the change of the bench
  was tried only in a private build.
