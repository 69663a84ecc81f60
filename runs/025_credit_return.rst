Run 025: data credits of the longest TLPs
=========================================

The ``routing`` run of the top's testbench failed from simulator seed 2 (``+verilator+seed+2``) on
commit ``5bc061c``, on the RTL as on both partition netlists (run 021)::

    [32038000] ERROR: port 3 down and up: not quiet after 8000 cycles, 0 expectations open
    [32038000]   port 2: state 3, 4 queued, 0 unacknowledged, switch credits 24/0 8/8 8/64

Cause
-----

The failure does not come from port 3's going down. With ``+trace=2`` port 2's partner shows that
it has spent every Posted data credit it was given, while 23 of its 24 header credits are free::

    [21809000] port 2 partner: TLP 001296 type 60 308 bytes from port 2 (seq 0, route -1, bus 36) waits for class 0 credits (limit 177/400, used 154/400, valid 1)

We counted the receive credits of port 2 in a private build of the testbench that prints the
credit returns (not committed). At 20 us the Posted TLPs spliced from port 2 carried 127 data
credits and those dropped 17, every one of them had been returned, and nothing was in use. The
switch had therefore returned 144 data credits, exactly what the limit shows (400 minus the 256 of
the allocation), while the partner had spent 400. The 256 missing credits belonged to one write
that port 3's scheduler granted at 21.86 us with no data credits, although it took 65 cells. It
was discarded when port 3 went down and departed at 22.13 us, again with no data credits. Its
header credit is the last one that port 2 got back (header limit 177 to 178 at 22.18 us).

The router rounded the data credits up as ``(Length + 3) >> 2`` in the width of the 10-bit Length
field. For a Length of 1,021 to 1,023 DW the sum wraps to 0, so such a write (4,084 to 4,092 bytes)
or completion was counted as no data credits. The specification gives a TLP ceil(data bytes / 16)
data credits (TLPs, units and cells), which is 256 for these lengths. The partner spends all 256
data credits of the default Posted allocation on one such write and never gets them back. No
partner sends such a TLP in the traffic of seed 1, and in seed 2 port 2's partner does.

The port-down drain is not the cause, and its returns carry their data credits. In the same run a
write of port 1 with 159 data credits, granted at port 3 just before its link went down, and a
Non-Posted request of port 5 with one data credit, granted with discard at 22.14 us, returned all
of theirs. Both departed only at 23.53 us, once port 3's link was back, since port 3's read engine
made no departure while the link was down. We did not look into that wait.

Fix
---

The router now counts Length / 4 plus one when either low bit is set, and 256 for a Length of 0,
in 9 bits. This holds for every Length from 0 to 1,023, which we checked against ceil(4 * Length /
16) for all of them in a short Icarus run.

The ``routing`` run ends with a write and a completion of each Length from 1,021 to 1,024 DW, from
ports 2 and 4, with port 4's Completion allocation raised to 256 data credits. Each needs every data
credit of its class, and the credits of both ports are checked after each pair. On the old router
the run now fails from seed 1::

    [33700000] ERROR: write and completion of 1021 DW: port 2 class 0 has 24/0 credits after traffic, allocation 24/256
    [33700000] ERROR: write and completion of 1021 DW: port 4 class 2 has 8/0 credits after traffic, allocation 8/256

Results
-------

.. list-table:: ``routing`` run, RTL testbench built as the sign-off bench builds it
   :header-rows: 1

   * - seed
     - ``5bc061c``
     - with the fix
   * - 1
     - pass (33 us)
     - pass (36 us)
   * - 2
     - not quiet after port 3 down and up, at 32.0 us
     - pass
   * - 3 to 6
     - not run
     - pass

.. list-table:: ``signoff run signoff/grasswren.toml --only lock,design,bench -j 2``
   :header-rows: 1

   * - check
     - ``5bc061c``
     - with the fix
   * - ``lock``
     - nothing to compare
     - 2 of 2 items passed
   * - ``design``
     - 14 of 14 items passed
     - 14 of 14 items passed
   * - ``bench``
     - 22 of 23 items passed, runs 42 s in all
     - 22 of 23 items passed, runs 46 s in all
   * - ``routing`` wall time
     - 9.9 s
     - 11.0 s

``credits_full_rate`` still misses its bar with 892 per mille against 990, as in run 017. The four
added TLP pairs make the ``routing`` run 3 us and about 1 s longer. The other ten runs took 2.7 s
more in all, with no change to them, because the machine was busier (``apb`` alone took 1.3 s
more). The 40 s that sign-off notes was already exceeded before the fix. ``make four-state`` passes with no assertion
failure.

What was not run
----------------

* The gate-level runs of the partition (``gatesim``), coverage and mutants.
* The runs other than ``routing`` from seeds 2 to 6.
* A private build with extra print statements runs differently from seed 2 and fails ``routing``
  the same way on ``5bc061c`` and with the fix: a write from port 2 that the scoreboard expected
  to be dropped is delivered to port 3. The partner sent it while port 3 was down, the flit was
  Naked, and its replay reached the router after port 3's link was back, so the switch
  routed it as the specification asks. The scoreboard judges a drop from the first transmission
  and allows 150 ns, which a replay can exceed. The bench was not changed for this.
