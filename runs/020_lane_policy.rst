Run 020: readers book ahead of the writers, and writers get a second chance
===========================================================================

At ``0656e2a`` the top testbench passed 10 of its 11 runs. ``credits_full_rate`` carried 64-byte
writes at 892 per mille against 990, and the workload figure was 789. Run 017 had found that readers
and writers of one-cell TLPs lose lane tries at 92% lane load. We counted the lane arbiter's
decisions again with a probe module bound into a private build of the testbench (not committed), by
cause, and changed the arbitration where the counts pointed. Bench figures below are from
``signoff run signoff/grasswren.toml --only lock,design,bench``. Seeds 2 to 4 were run in the
private build only.

Where the tries went
--------------------

Means per port over the 1,500-cycle window of the 64-byte writes (``credits_full_rate``) and the
2,000-cycle window of ``workload``, at ``0656e2a``:

.. list-table::
   :header-rows: 1

   * - count
     - 64-byte writes
     - workload
   * - slots of the read stream in use
     - 1,291
     - 1,551
   * - read tries lost to another reader of the quad
     - 97
     - 110
   * - read tries lost to the lane kept for a writer
     - 40
     - 40
   * - read grants that restart an idle stream
     - 67
     - 66
   * - write tries lost to another writer of the quad
     - 112 of 437
     - 164 of 602
   * - slots of the write stream in use
     - 1,292
     - 1,603

Two things stood out. A reader that goes on to its next cell asked for it when its stream ended five
slots ahead, which is exactly where the writers look for a lane to join, so reader and writer wanted
the same lane in the same cycle and the writer kept it. The hint of run 017 only helped where the
quad had a single such lane. And about one write try in four was lost to another writer of the same
quad, although another quad was open and unclaimed in about half of those cycles. Each such loss
costs the writer a cycle, because its start is fixed six slots after the grant. In ``workload`` the
ingress side fell behind, and the ports were Naked 120 times in the run.

What changed
------------

Readers now look further ahead than writers. A reader decides as soon as its stream ends within seven
slots and may start up to eight slots after its decision, so it takes the lane that ends with its
stream (or a slot earlier) while that lane still ends six or seven slots ahead, where no writer looks.
For this the engine must show the next request before the cell has started, so ``rd_grant`` now means
that the request was taken, one cycle after the decision. The cell waits in a five-stage delay line
with its fields, and a separate start pulse drives the read stream three cycles before its first slot.
The engine takes its landing places at ``rd_grant``, up to four cycles earlier than before.

A reader whose stream ends within five slots (late, because its request came late or it lost) takes
the lowest free lane that is not the writer's, else one that ends six or seven slots ahead.

A writer that loses its quad's round robin is granted in the same cycle in the first quad that no
writer claims, searched from quad (port + cycle) mod 4. The search runs beside the round robin and
only its last AND waits for it, but the allocate enable of a pool now follows the round robin, which it
did not before. The loop itself stays single-cycle.

The specification (Shared buffer and lanes, and the place loop in Egress buffer and transmit) and the
interface specification (Requests that meet) state the new rules.

Results
-------

Before (``0656e2a``)::

    fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3840000] ERROR: 64-byte writes at full rate carry 892 per mille, below 990
    figures: bench_link_utilization_permille=789 bench_queue_latency_cycles=42

After (``d6bfa8b``)::

    OPEN  bench        22 of 23 items passed, 218 s
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3840000] ERROR: 64-byte writes at full rate carry 929 per mille, below 990
    figures: bench_link_utilization_permille=894 bench_queue_latency_cycles=42

.. list-table::
   :header-rows: 1

   * - run
     - ``0656e2a``
     - ``d6bfa8b``
   * - ``workload``
     - pass, 789
     - pass, 894
   * - ``workload`` at seeds 2 and 3, private build
     - 800, 784
     - 871, 880
   * - ``latency``
     - pass, 42 (single TLPs 16)
     - pass, 42 (single TLPs 16)
   * - ``errors``, ``ordering``, ``routing``, ``reset_each``, ``reset_all``, ``apb``
     - pass
     - pass
   * - ``overload``, ports 0 to 3 Naked
     - pass, 50, 50, 50, 28 times
     - pass, 50, 50, 50, 27
   * - ``credits_full_rate``, 64-byte writes, lowest
     - fail, 892 (port 1 out, port 0 in 899)
     - fail, 929 (port 0 in, port 1 out 930)
   * - ``credits_full_rate``, other ports in and out
     - 933 to 954
     - 962 to 985
   * - ``credits_full_rate``, 16-byte messages
     - 272
     - 273
   * - ``egress_burst``, ports 0 to 7
     - pass, 1000, 1000, 1000, 1000, 998, 1000, 1000, 1000
     - pass, 1000, 1000, 1000, 1000, 1000, 1000, 992, 1000
   * - ``egress_burst`` at seeds 2 to 4, private build, lowest port
     - 998, 998, 998
     - 997, 997, 992
   * - runs passing
     - 10 of 11
     - 10 of 11

The probe counts after the change, as in the first table:

.. list-table::
   :header-rows: 1

   * - count
     - 64-byte writes
     - workload
   * - slots of the read stream in use
     - 1,340
     - 1,755
   * - read grants that restart an idle stream
     - 10
     - 12
   * - write tries lost to another writer of the quad
     - 33 of 369
     - 83 of 550
   * - slots of the write stream in use
     - 1,341
     - 1,717
   * - Naks in the run, all ports
     - 0 (3 before)
     - 38 (120 before)

A reader that looks ahead and finds no lane ending with its stream now waits a cycle, which the probe
counts as a lost try although it costs no slot, so lost read tries are no longer a measure of loss.
Stream gaps of two or more slots, which did not occur before, now follow about one read grant in ten,
when no lane fits and the reader becomes late.

Why ``credits_full_rate`` still fails
-------------------------------------

Every port but port 0 now carries 962 to 985 per mille in both directions. Port 0 is bound by its
Posted header credits: its partner takes each flow-control update just after its own flit has
started (run 017), so a credit of port 0 stays away 13 cycles longer than on the other ports. From
the loop terms of run 017 (Header credits and the credit loop in the specification), 24 credits
carry port 0 at 990 per mille only if queue to departure takes at most about 11 cycles. We measured
17 cycles for port 0's TLPs after the change (21 before), from the splice to the read of the cell:
10 from the splice to the scheduler's start and 6 from there until the request is taken. The TLPs
of a flit are spliced together and depart one every four cycles, so we estimate a floor of about 14
cycles for that wait, and port 0 stays near 93%. Port 1's egress only carries what port 0 brings in.

With 48 Posted credits (a private bench copy, as a measurement) the ingress sides carry 973 to 999
and the egress sides 931 to 962 per mille. So the read lanes are also still short of 990 when every
egress queue is backlogged, and with 24 credits that is hidden behind the credit loop.

Tried and not kept
------------------

All in the private build, at the signoff seed unless stated.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - every writer kept to the quad of its last cell, no striping
     - 64-byte writes 894, workload 808, ``egress_burst`` 897 to 960
   * - second chance for writers alone, readers as before
     - 64-byte writes 901, workload 837, ``egress_burst`` passes
   * - the writer's lane chosen after the readers' decision in the same cycle
     - 64-byte writes 910, workload 816
   * - readers booking ahead, without the second chance for writers (six variants)
     - 64-byte writes 899 to 932, workload 809 to 845, ``egress_burst`` 981 to 989
   * - the same with a second chance only for the last claimant, from registered starts
     - 64-byte writes 928, workload 886, ``egress_burst`` 979 to 987 at seeds 1 to 4
   * - readers booking up to slot a+7 instead of a+8
     - 64-byte writes 905 to 923, workload 826 to 889, ``egress_burst`` 969 to 989
   * - without the writers' yield to a reader whose request was just taken
     - 64-byte writes 899 to 922, workload 839 to 934, ``egress_burst`` 986 to 989
   * - the request taken only when the stream is within two cycles of the next decision
     - 64-byte writes 909 to 919, ``egress_burst`` unchanged
   * - partial cells on lanes that reach their first unit as the stream goes on, readers as before
     - 64-byte writes 892, workload 784
   * - the change, with late readers first in their quad's round robin and partial cells as above
     - 64-byte writes 905, workload 860, ``egress_burst`` passes

Not run
-------

No synthesis, placement or timing run was made of the changed arbiter. The delay line adds about 720
flip-flops, and the allocate enable of each pool now follows the write round robin and the search
for an unclaimed quad, which run 016's placement never saw. Gate-level simulation, coverage and
mutants were not run. ``make four-state`` failed to compile ``d6bfa8b``, because Icarus needs a
signal declared before its first use, and the second-chance signals were declared below it. With
them declared among the others (``511ca36``, bench unchanged) it passes::

    50.209 ns: last reset released
    FOUR-STATE PASS: no control output unknown for 200 ns after reset

Review and revert
-----------------

The change alters the lane rules of the specification, so it was reviewed like the plan, by a
review that had no part in it and worked cases through the RTL and the documents. It found
three serious faults, listed as R21 to R23 in the review table (``doc/design_review.rst``), and two
minor ones (R24, R25):

* The allocate loop grows by six gates. A synthesis of the arbiter with its four pools, timed in
  OpenSTA at SS with an ideal clock and no wires, gave 16 gates and 1,928 ps into the pools' state
  registers against 10 gates and 1,127 ps at ``0656e2a``: the write round robin, the search for an
  unclaimed quad and an 8-way pick now lie ahead of every pool's allocate enable, so the loop
  cannot be single-cycle at 1.0 GHz in this form.
* Landing places are now taken up to four cycles before the stream starts (3.4 on average in a
  random simulation of the arbiter at full load), so a place is held about 22.4 cycles and 20
  places carry about 0.89 units a cycle against the 0.92 a full link needs.
* A read request pending when a port goes down is still taken, and its units can reach the
  partition after the link is up again. This existed before the change with a margin of up to four
  cycles, which the start delay now widens.

The change was therefore reverted on the main line, with this record kept. The testbench figures
there are again those before the change, and the booking policy waits for an allocate path that
takes no arbitration result.
