Run 032: the credit loop at the measured rate, the credit defaults, and a framed lane policy
============================================================================================

At ``b63af59`` the top testbench passed 10 of its 11 runs. ``credits_full_rate`` carried 64-byte
writes at 909 per mille against 990 (port 0 into the switch, port 1 out of it at 910). Runs 017, 020
and 026 had found two limits, the Posted header credits and the lane arbitration at full load. We
measured the first again with a probe module bound into a private build of the testbench (not
committed). The probe times every Posted header credit of every partner, from the flit that spends
it to the flit in which the partner sees it returned, and counts the flits that wait for credits and
the Naks in the 1,500-cycle window of the 64-byte phase. A private copy of the RTL took its Posted
header default from a plusarg, so that one build could run 24, 28, 32, 40 and 48 credits. Bench
figures below are from ``signoff run signoff/grasswren.toml --only lock,design,bench -j 2``. The
private build runs the same testbench at the sign-off seed unless a traffic seed is named.

The credit loop
---------------

Means per port over the 64-byte window. The spend-to-seen loop is the plan's "partner building to
partner seeing the credit". With 24 credits every partner is held by its credits, so its full loop
(spend to the next spend of the same credit) is 24 over its rate.

.. list-table::
   :header-rows: 1

   * - port
     - 24 credits, spend to seen (cycles)
     - 24 credits, full loop (cycles)
     - 24 credits, flits that wait for credits
     - 32 credits, spend to seen (cycles)
     - 32 credits, flits that wait, Naks
   * - 0
     - 92.0
     - 115.0
     - 22 of 92
     - 111.3
     - 2 of 84, 3
   * - 1
     - 99.0
     - 110.1
     - 17 of 92
     - 109.0
     - 0 of 86, 4
   * - 2
     - 101.8
     - 110.3
     - 23 of 94
     - 106.9
     - 0 of 88, 3
   * - 3
     - 97.7
     - 108.0
     - 21 of 94
     - 104.9
     - 0 of 90, 2
   * - 4
     - 100.1
     - 109.4
     - 21 of 94
     - 109.0
     - 0 of 88, 3
   * - 5
     - 102.7
     - 112.7
     - 20 of 92
     - 107.3
     - 0 of 88, 3
   * - 6
     - 98.3
     - 107.9
     - 20 of 94
     - 105.3
     - 0 of 88, 3
   * - 7
     - 100.0
     - 109.3
     - 19 of 94
     - 104.9
     - 0 of 88, 3

With 24 credits a partner waits for credits at one flit start in five, so the default is a limit.
The plan's rule needs 4 + 0.23 x L credits for a loop of L cycles, 28 for the 103 cycles of port 5
and 30 for the 111 cycles that the loop reaches once no partner waits. 24 covers only 87 cycles.

The figure by Posted header credits (lowest port and direction, with port 0 in and port 1 out):

.. list-table::
   :header-rows: 1

   * - Posted header credits
     - 64-byte writes, lowest
     - port 0 in, port 1 out
     - Naks per port in the window
     - 16-byte messages
   * - 24 (default at ``b63af59``)
     - 909
     - 909, 910
     - 0 to 1
     - 287
   * - 28
     - 910 (port 5 out)
     - 969, 966
     - 0 on port 0, 2 to 4 on the others
     - 315
   * - 32
     - 881 (port 1 out)
     - 894, 881
     - 2 to 4
     - 334
   * - 40 and 48
     - 881, the same as 32 in every figure
     - 894, 881
     - 2 to 4
     - 340, 341

At traffic seeds 3 and 5 the lowest figure is 888 and 909 with 24 credits and 872 and 880 with 32.
Once a partner no longer waits for credits it sends faster than its writer can take the cells: the
writers lose about one try in four to another writer of their quad, the unit store fills, and the
flit is dropped and replayed. So the credit default is a limit, and removing it exposes the lanes
(R26), which give less than the credit wait did.

Defaults from the loop, built and not kept
------------------------------------------

By the plan's rule the Posted header default should be 32: Posted 32 header credits, Non-Posted 6,
Completion 8, data credits unchanged (256, 8 and 64). An allocation costs h + d/4 cells, so the sum
is 96 + 8 + 24 = 128 cells a port and exactly 1,024. Posted data must stay at 256, because a
4,096-byte TLP needs 255, so the two cells would come from the Non-Posted headers, which still carry
one read every 18 cycles or so over the loop. We built this change in the register blocks' reset
values, the specification and the interface specification, with the testbench's and the reference
model's copies of the defaults following in a private copy.

It lowers the 64-byte figure from 909 to 881 and raises the 16-byte messages from 287 to 334, so it
was not merged, and the main line keeps the Posted default of 24. The credit default is therefore
a known shortfall against the plan's own rule (Header credits and the credit loop), which only
matters once the lanes carry the full link. A landing of the change would also have to move the
copies of the defaults in ``tb/bench_pkg.sv``, ``model/gw_model/credits.py``,
``model/tests/test_switch.py`` and ``doc/models.rst``.

With the change and without the testbench constants nine runs fail on the credit and register checks::

    FAIL  bench        14 of 23 items passed, 258 s
            fail run/test=workload: BENCH FAIL (1082 errors), after: [165000] ERROR: port 1: class 0 advertises 32/256 credits against an allocation of 24/256
            fail run/test=overload: BENCH FAIL (4 errors), after: [4975000] ERROR: overload: port 0 class 1 has 6/8 credits after traffic, allocation 8/8
            fail run/test=apb: BENCH FAIL (902 errors), after: [528000] ERROR: APB: 114 reads 00010020, expected 00010018

(and ``latency``, ``errors``, ``ordering``, ``reset_each``, ``reset_all``, ``credits_full_rate`` in the
same way). With only ``DEFAULT_ALLOC_HDR`` and ``DEFAULT_ALLOC_REG`` changed, in a private copy of
the tree, the bench passes the same 22 items as before.

A framed lane policy, modelled and not built
--------------------------------------------

A reader of a four-unit cell holds its lane for four slots whatever SRAM it reaches first, so its
losses come only from where bookings end. If every four-unit stream started on a slot s with
s mod 4 = 0, every lane booked by full cells would end on that frame, and any free lane of the quad
would fit. We tried this in a cycle model of the lane arbiter (Python, private): 16 lanes with the
main line's booking counts, round robins, writer's lane, yield and close rules and landing places,
partners that pack TLPs into flits, and egress links that drain 14.75 bytes a cycle. Readers of a
frame decide in the cycles whose start delay lands on it. A writer still starts six slots after its
grant, so it needs a start delay of up to three slots to reach the frame, which means a delay line
for ``wr_grant`` and a shorter write spacing. Partial cells either stay off the frame as today or
take a whole frame.

The model has no steering of writers, no unit store and no descriptor fetches, and it is optimistic:
the main line gives 937 to 949 per mille there against 881 in the bench with no partner waiting for
credits. Only its differences count. Lowest port and direction over five model seeds:

.. list-table::
   :header-rows: 1

   * - policy
     - 64-byte writes, lowest (mean)
     - workload, lowest (mean)
   * - main line
     - 937 to 949 (944)
     - 869 to 879 (876)
   * - frame, read delay up to 2, write delay up to 3
     - 765 to 790 (777)
     - not run
   * - frame, read delay up to 2, write delay up to 1
     - 893 to 917 (903)
     - 853 to 870 (861), partial cells padded to a frame
   * - frame, read delay up to 3, write delay up to 1
     - 943 to 965 (954)
     - 734 to 746 (739) padded, 677 to 696 (688) off the frame

No form gains on both. A try lost in a frame costs the whole frame, four slots, where the main line
loses one or two, and at 92% lane load contention for a frame is common. Writers decide six to nine
cycles before a frame and readers four to seven, so writers take the frame first unless their delay
is cut, and then they have fewer tries. The one form that gains on the 64-byte writes (10 per mille
in the mean, still far below 990) loses 137 on the workload, and it would need a read start delay
of three, a write grant delay line and a write spacing that the write-spacing logic does not allow
today. No RTL was written.

The lane arbiter itself is unchanged. Its depths in the model of R21 and R27 (a yosys synthesis of
the arbiter alone, timed in OpenSTA at SS with an ideal clock and no wires) at ``b63af59``: 9 cells
and 1,003 ps to a pool's allocate enable, 15 cells and 1,270 ps on the read booking loop, and 15
cells and 1,547 ps to any arbiter register. Run 026 gave 10, 14 and 15 cells for the logic of that
time, and the unsized mapping moves a count by one or two cells.

Results
-------

Before (``b63af59``)::

    OPEN  bench        22 of 23 items passed, 258 s
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3840000] ERROR: 64-byte writes at full rate carry 909 per mille, below 990
    figures: bench_link_utilization_permille=778 bench_queue_latency_cycles=35

After, with the testbench constants following (private copy of the tree)::

    PASS  design       14 of 14 items passed, 26 s
    OPEN  bench        22 of 23 items passed, 243 s
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3840000] ERROR: 64-byte writes at full rate carry 881 per mille, below 990
    figures: bench_link_utilization_permille=778 bench_queue_latency_cycles=35

.. list-table::
   :header-rows: 1

   * - run
     - ``b63af59`` (24 Posted credits)
     - 32 Posted, 6 Non-Posted credits
   * - ``workload``
     - pass, 778
     - pass, 778
   * - ``latency``
     - pass, 35
     - pass, 35
   * - ``overload``, ports 0 to 3 Naked
     - pass, 39, 39, 39, 26 times
     - pass, the same
   * - ``egress_burst``, ports 0 to 7
     - pass, 998 to 1,000
     - pass, the same
   * - ``errors``, ``ordering``, ``routing``, ``reset_each``, ``reset_all``, ``apb``
     - pass
     - pass
   * - ``credits_full_rate``, 64-byte writes, lowest
     - fail, 909 (port 0 in)
     - fail, 881 (port 1 out)
   * - ``credits_full_rate``, 16-byte messages
     - 287
     - 334
   * - runs passing
     - 10 of 11
     - 10 of 11

Nothing here reaches 990. The best figure stays 909 per mille at the old default of 24 credits.

Not run
-------

The changed reset values were not synthesized or placed. Gate-level simulation, coverage and
mutants were not run, and the bench runs other than ``credits_full_rate`` were run at the sign-off
seed only. The framed policy exists only in the private model. ``make four-state`` passes on the
changed defaults::

    50.209 ns: last reset released
    FOUR-STATE PASS: no control output unknown for 200 ns after reset
