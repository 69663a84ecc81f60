Run 027: read engine at port down
=================================

Two faults of the egress read engine when a port goes down, seen in traces of the testbench on
commit ``023e0d3``. We traced them in a private build that binds a probe into every read engine and
scheduler and, for the first fault, asserts ``pclkN_rst_n`` for six cycles at a chosen read (not
committed). Every run below is from simulator seed 1.

Cause
-----

**Read taken in port reset (R23).** The read request ignored the port's reset, so a request that
was waiting when ``port_reset`` rose could still be granted, and its units went out on ``egr_*``
while the port was down. Its TLP departed at the grant, which let ``cfg_port_clean`` rise before
the units had come back. With the reset asserted when port 6 raised the request for a one-unit last
cell, in the ``routing`` run::

    R23STIM t=33788500 port 6 reset asserted at the raise of a last cell (injection 6)
    PROBE g_egress[6] t=33791500 reset rises: rd_req_q=1 places=1 flight=3 desc=0 granted=0 landing=4
    PROBE g_egress[6] t=33792500 read granted in port reset, last=1 units=1
    R23STIM t=33797500 cfg_port_clean rises, 9 cycles after the reset
    R23STIM t=33803500 partition leaves reset 15 cycles after the reset
    PROBE g_egress[6] t=33806500 LANDING count 21 above 20
    [33888000] ERROR: port 6: framing error, type ab at flit byte 0

The partition took the stale unit on its new link, its ``egr_unit_done`` lifted the count of free
landing places to 21, and the partner saw a flit that did not start with a TLP. In 22 resets of
this kind on ports 4, 5 and 6, the last unit that the partition saw in reset reached its input
register 1 to 35 cycles before it left reset, and only one cycle before in 8 of them. The
``reset_each`` run itself drove 35 units on ``egr_*`` while ``port_reset`` was high, on ports 0,
1, 2, 5 and 7.

**Drain held up while the link is down.** While a port's link is down its heads are granted with
discard, but a TLP granted before the link went down was still read. The partition keeps the units
that it holds for the next link and takes no more, so the landing buffer filled, the read waited
for places, and the discarded TLPs behind it waited too. At the restart of port 3 at 31.19 us in the
``routing`` run::

    TRACE [3] t=31208500 start=1 disc=1 req=1 places=0 grant=0 rdv=1 egr=1 done=0 landing=0 desc=2 flight=4 granted=1 dfree=0 depart=1 reset=0
    TRACE [3] t=31220500 start=0 disc=1 req=1 places=0 grant=0 rdv=0 egr=0 done=0 landing=0 desc=3 flight=0 granted=3 dfree=0 depart=0 reset=0
    PROBE [3] t=31256500 link up after 65 cycles: 5 grants, 3 departures (first at 4), 3 returns while down; left P=14 NP=0 C=0 in_flight=6

No TLP departed from 31.208 us until the link was back, and the scheduler had reached its six TLPs
in flight. In the long down period at 22.17 us the drain did run, 72 grants and 74 departures in
1,246 cycles, because no TLP behind the one open at the restart had been read yet.

Change
------

The change is in ``gw_egress_engine``. The scheduler only gains a comment on ``rd_discard``.

* The read request is hidden from the lane arbiter from the first cycle of ``port_reset``. A grant
  decided before that arrives within three cycles, so a request still waiting three cycles later is
  withdrawn once the reads in flight are back. Its cell is freed, its byte-fix entry released, and
  its TLP departs if it was the last cell.
* Reads in flight when ``port_reset`` rises, and those granted in its first cycles, are lost. A
  3-bit count marks them at the head of the flight queue. Their units are read and their cells
  freed, but nothing goes out on ``egr_*``, also when they come back after the port has left reset.
* While the link is down, a TLP whose first cell reaches the head of the cell queue is discarded
  whole. A TLP whose first cell was already requested is read to its end, because the partition
  drops the rest of the open TLP only at its last unit. The engine takes the link state from
  ``rd_discard``, which the scheduler drives in every cycle.
* New assertions: a withdrawn request never meets a grant or a discard, the lost count never
  exceeds the reads in flight, and the count of free landing places never exceeds 20.

Each new assertion was seen to fail once in the port 6 run above. The landing assertion fails on
the engine of ``023e0d3`` at 33.807 us. The withdrawal assertion fails at 33.793 us when the
request is withdrawn in the second cycle of ``port_reset`` instead of the fourth. The lost-count
assertion fails at the first reset (4.142 us) when the count leaves out a read that comes back in
the cycle that sets it.

The review's fix counted a TLP in flight until its last unit was read. We did not take it, because
it would delay every credit return and the scheduler's six-TLP window by the read latency of 11 to
14 cycles in normal operation, where ``credits_full_rate`` already misses its bar.

Results
-------

With the change, the same two cases trace as follows. The read of port 6 is still granted one cycle
after ``port_reset`` rose, from a decision made before, but its unit never leaves the top. At the
restart of port 3 the landing buffer keeps 10 places free and a TLP departs every few cycles::

    PROBE [6] t=33791500 reset rises: rd_req_q=1 places=1 flight=3 desc=0 granted=0 landing=4
    PROBE [6] t=33792500 read granted in port reset, last=1 units=1
    R23STIM t=33803500 partition leaves reset 15 cycles after the reset; last unit at its input 4 cycles after the reset (11 cycles before it leaves)
    TRACE [3] t=31214500 start=1 disc=1 req=0 places=1 grant=0 rdv=0 egr=0 done=0 landing=10 desc=0 flight=0 granted=0 dfree=0 depart=1 reset=0
    TRACE [3] t=31218500 start=0 disc=1 req=0 places=1 grant=0 rdv=0 egr=0 done=0 landing=10 desc=0 flight=0 granted=0 dfree=0 depart=1 reset=0
    PROBE [3] t=31256500 link up after 65 cycles: 12 grants, 14 departures (first at 4), 14 returns while down; left P=7 NP=0 C=0 in_flight=2

.. list-table:: Probe runs, ``023e0d3`` against the change
   :header-rows: 1

   * - run and probe figure
     - ``023e0d3``
     - with the change
   * - ``routing`` with six resets at the raise of port 6's last cells: highest count of free
       landing places, framing errors at the partner
     - 21, 1
     - 20, 0
   * - ``routing`` with 22 resets at the grant or raise of last cells on ports 4 to 6: last unit at
       the partition's input, cycles after the reset
     - 12 to 14
     - 4 at most, in 5 of the resets
   * - ``workload`` with port 3 reset while a read waits for places: requests withdrawn
     - no withdrawal in the design
     - 1, 12 cycles after the reset
   * - ``reset_each``: units driven on ``egr_*`` while ``port_reset`` was high, ports 0 to 7
     - 14, 14, 1, 0, 0, 4, 0, 2
     - 1, 1, 0, 0, 0, 0, 0, 0
   * - ``routing``: departures of port 3 while its link was down, 18 periods
     - 250
     - 266
   * - ``routing``: restart of port 3 at 31.19 us
     - 3 departures, 6 TLPs in flight at link up
     - 14 departures, 2 in flight, one every 4 to 10 cycles

The one unit per port that remains in ``reset_each`` is the output register in the first cycle of
``port_reset``, loaded in the cycle before the reset was seen. The resets injected by the probe are
unknown to the bench, so some of those runs fail on TLPs that it expected at the reset port. They
fail in the same way on both designs (``not quiet``, ``spliced ... delivered``, ``not delivered``),
apart from the framing error, which only ``023e0d3`` shows.

.. list-table:: ``signoff run signoff/grasswren.toml --only lock,design,bench -j 2``
   :header-rows: 1

   * - check
     - ``023e0d3``
     - with the change
   * - ``lock``
     - 2 of 2 items passed
     - 2 of 2 items passed
   * - ``design``
     - 14 of 14 items passed
     - 14 of 14 items passed
   * - ``bench``
     - 22 of 23 items passed, runs 48 s in all
     - 22 of 23 items passed, runs 45 and 49 s in all in two runs
   * - ``credits_full_rate``
     - 892 per mille
     - 892 per mille
   * - ``bench_link_utilization_permille``
     - 789
     - 789
   * - ``bench_queue_latency_cycles``
     - 42
     - 42

``credits_full_rate`` still misses its bar of 990 per mille, as in run 017. ``make four-state``
passes on the change, with no assertion failure after the last reset.

What was not checked
--------------------

* There is no bench test for R23 yet. Its ``reset_each`` case is pending.
* In every trace the lost reads came back before ``port_reset`` fell, so the lost count was never
  seen holding a read after the reset. A copy whose count never counts down after the reset ran the
  port 6 run without a failure.
* A TLP that has started when the link goes down is still read to its end. If the partition holds
  its first units for the next link and its remaining cells do not fit in the free places, the
  drain waits for the link again. None of the traces showed this.
* The runs other than seed 1, the gate-level runs, coverage and mutants.
* Timing and size of the change. It adds a 2-bit and a 3-bit counter, one flag and a multiplexer on
  the discard of the head cell in each of the eight read engines.
