Run 034: a started read when the link restarts
===============================================

The drain check of ``routing`` (run 028) passed from seed 1 after run 029, but its cause had not
been found. We looked for it on ``b63af59`` with a private copy of the testbench (not committed) that
adds one directed case and prints the state of port 3's read engine and of its partition every
cycle. It is built with the flags of the sign-off bench. The case shows the cause, and the change
that follows keeps the drain of a port that is down running (design review R9).

The case
--------

Port 3's partner takes beats on half of its cycles (``lp_ready_gap_permille`` 500), so the landing
buffer stays full and the read runs at about half the link rate. Port 0 sends six 128-byte writes to
port 3 and port 1 a 2,048-byte write (129 units). When the first unit of the long write is read,
ports 2, 4 and 5 each send four rounds of a 256-byte write, a 16-DW read and a 64-byte write to
port 3. The partner then restarts its link at a chosen phase after that first unit and stays in
INIT1. The case passes when every source has all its credits back within 3,000 cycles of
``sb_link_up`` falling, while the link is still down. It was run at 26 phases from 0 to 300
cycles, and once more with ``pclk3_rst_n`` asserted for its minimum length instead of the restart.

On ``b63af59`` the restart fails at five of the 26 phases (240, 252, 276, 288 and 300 cycles), where
the engine has finished the long write and is reading one of port 2's 256-byte writes. At phase 240
the trace shows the packer's data link reset (``drop``) ending the TLP that it had open. The packer
then takes the next TLP for the next link, and the partition's landing buffer (``pp_land``) fills::

    TRACE [3] t=2683000 disc=0 ... req=1 places=0 landing=2 flight=3 granted=0 dep_q=1 | pp_land=12 drop=1 open=0 link=1
    TRACE [3] t=2690000 disc=1 ... req=1 places=1 landing=5 flight=2 granted=2 dep_q=1 | pp_land=10 drop=0 open=0 link=0
    TRACE [3] t=2703000 disc=1 ... req=1 places=0 landing=2 flight=0 granted=2 dep_q=1 | pp_land=16 drop=0 open=0 link=0
    TRACE [3] t=2705000 disc=1 ... req=1 places=0 landing=2 flight=0 granted=2 dep_q=1 | pp_land=18 drop=0 open=0 link=0
    [5690000] PROBE RESULT phase 240 mode 0: credits NOT back 3000 cycles after link 3 fell (link 0)
    [5690000] ERROR: probe: port 3 down: port 2 class 0 has 20/192 credits after traffic, allocation 24/256

The trace shows no change from 2.705 us to its end 400 cycles later. The read request of the
256-byte write waits for places, two TLPs granted with discard wait behind it, and the scheduler's
window holds the rest of port 3's queues.

With ``pclk3_rst_n`` every one of the 26 phases passes, because the engine discards every cell while
it sees ``sts_port_reset`` and ``cfg_port_clean`` waits for the last departure.

The committed ``routing`` run shows the same fault from other seeds. From seeds 2, 3 and 4 it fails
the drain check on ``b63af59``, and from seeds 1 and 5 to 8 it passes. Seed 2 gives::

    [25736000] port 3 down: 53 TLPs queued for it, 1000 cycles until the other ports were idle
    [25736000] ERROR: port 3 down, before its link returns: port 0 class 1 has 10/6 credits after traffic, allocation 16/8
    [25736000] ERROR: port 3 down, before its link returns: port 1 class 0 has 14/246 credits after traffic, allocation 16/256

Cause
-----

At a restart the packer dropped only the rest of the TLP that it had open, and kept every TLP behind
it for the next link. The top sees ``sts_link_up`` fall six to ten cycles after the packer's reset,
and reads to its end a TLP whose first cell it had already requested. When that TLP is not the one
the packer had open, its first units sit behind other kept TLPs in the landing buffer and the FIFO,
which do not move until the link is up, so the rest of its read waits for places that never come
while the link is down.

This cannot be mended in the read engine alone. The partition will send that TLP's first units on
the next link, so the top must send the rest. We tried the obvious change in the engine, which
skips the rest of a started TLP once ``rd_discard`` is high. At phase 240 the credits then come back,
but port 3's link never returns, and at phase 276 the new link gets a cut TLP::

    [2757000] PROBE RESULT phase 240 mode 0: credits back 66 cycles after link 3 fell
    [6758000] ERROR: links 08 not up after 4000 cycles (sb_link_up ff)

    [5809000] ERROR: port 3: framing error, type e1 at flit byte 168
    [5810000] ERROR: port 3: TLP 00000b type 60 272 bytes from port 2 (seq 1, route 3, bus 94) corrupted, byte 128 is 60, expected cc

At phase 240 the flit builder waits for the rest of the open TLP forever. At phase 276 the request
of the started TLP was already raised, so its credits still stay out, and the next TLP's units are
packed into the cut one after the link returns. Parking the started TLP and draining around it would need a
second fetch and departure path in the engine, and its own credits would still not come back while
the link is down.

Change
------

The fix is in the partition's packer. From a data link reset it drops every unit that it takes from
the egress FIFO until the link is UP and the TLP that it is dropping has ended. The FIFO and the
landing buffer keep moving and every unit still returns its place, so a started read finishes at the
rate of the lanes, and no TLP reaches the new link in part. The specification's Link initialisation
already allowed a TLP behind the open one to be dropped with the restart. It now requires it, and the
Scheduler section and the interface specification (Egress) say what becomes of a read in progress.
The top is unchanged.

The change adds one register (``drop_inside``) and a two-input condition on the next value of
``dropping``. Neither is on the FIFO pop path, which still reads ``dropping`` from its register::

    -      dropping <= unit_valid ? !unit_last : tail_open;
    -    end else if (fifo_pop && dropping) begin
    -      unit_valid <= 1'b0;
    -      dropping <= !fifo_last;
    +      dropping <= 1'b1;
    +      drop_inside <= unit_valid ? !unit_last : tail_open;
    +    end else if (dropping) begin
    +      if (fifo_pop) begin
    +        drop_inside <= !fifo_last;
    +      end
    +      dropping <= !(link_up && (fifo_pop ? fifo_last : !drop_inside));

``pp_transmit`` passes ``link_state == 2'd3`` as ``link_up``. The change is on the main line in a
commit of its own after this record. The partition layout of run 036 was built from the RTL before
it, so that layout does not yet hold the packer rule, and the next partition rebuild takes it in.
The sign-off bench of the main line with the change gives the same lines as ``b63af59``::

    OPEN  bench        22 of 23 items passed, 203 s
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3840000] ERROR: 64-byte writes at full rate carry 909 per mille, below 990
    figures: bench_link_utilization_permille=778 bench_queue_latency_cycles=35

Results
-------

With the packer change the same case traces as below. The packer stays in ``drop`` from the reset,
the landing buffer empties, the read of the 256-byte write ends, and the discarded TLPs behind it
depart::

    TRACE [3] t=2690000 disc=1 ... req=1 places=1 landing=5 flight=2 granted=2 dep_q=1 | pp_land=9 drop=1 open=0 link=0
    TRACE [3] t=2702000 disc=1 ... req=1 places=1 landing=5 flight=3 granted=2 dep_q=2 | pp_land=2 drop=1 open=0 link=0
    TRACE [3] t=2707000 disc=1 ... req=0 places=1 landing=5 flight=3 granted=2 dep_q=1 | pp_land=2 drop=1 open=0 link=0 dep=1
    TRACE [3] t=2714000 disc=1 ... req=0 places=1 landing=12 flight=2 granted=1 dep_q=0 | pp_land=2 drop=1 open=0 link=0 dep=1
    [2757000] PROBE RESULT phase 240 mode 0: credits back 66 cycles after link 3 fell
    BENCH PASS

.. list-table:: Private runs, ``b63af59`` against the packer change, simulator seed 1 unless stated
   :header-rows: 1

   * - run
     - ``b63af59``
     - packer change
   * - directed case, restart at 26 phases: phases whose credits stay out
     - 5 (240 to 300)
     - 0
   * - directed case, restart: cycles until every credit is back, passing phases
     - 51 to 192
     - 47 to 192
   * - directed case, ``pclk3_rst_n`` at 26 phases: phases whose credits stay out
     - 0
     - 0
   * - ``routing`` from seeds 2 to 8: seeds that fail the drain check
     - 2, 3, 4
     - none
   * - ``routing`` seed 2: cycles until the other ports were idle
     - 1,000 (the limit)
     - 424
   * - all eleven runs, private build: runs that fail
     - ``credits_full_rate``
     - ``credits_full_rate``

Sign-off bench lines, ``signoff run signoff/grasswren.toml --only lock,design,bench -j 1``. The
packer change was judged from a copy of this tree with the change applied, without ``lock``, since
the lock is found beside the project's checkout.

.. list-table::
   :header-rows: 1

   * - check or figure
     - ``b63af59``
     - packer change
   * - ``lock``
     - 2 of 2 items passed
     - not run
   * - ``design``
     - 14 of 14 items passed
     - 14 of 14 items passed
   * - ``bench``
     - 22 of 23 items passed
     - 22 of 23 items passed
   * - ``credits_full_rate``
     - 909 per mille
     - 909 per mille
   * - ``bench_link_utilization_permille``
     - 778
     - 778
   * - ``bench_queue_latency_cycles``
     - 35
     - 35
   * - ``routing``, seed 1
     - passes, 42 TLPs queued for port 3, other ports idle after 670 cycles
     - the same

``make four-state`` passes on this commit and on the copy with the packer change, with no control
output unknown for 200 ns after the last reset. The sign-off bench of this commit, whose RTL is that
of ``b63af59``, gives the same lines as ``b63af59``.

A bench case for this
---------------------

The directed case above, added to ``routing``, fails on ``b63af59`` and passes with the packer
change. Its timing must put the restart after the read of a TLP has started behind a TLP that the
packer has open, with the landing buffer full. With the partner taking beats on half of its cycles,
four of the six phases from 240 to 300 core cycles after the first unit of the 2,048-byte write is
read do this, so a sweep over that range in steps of 12 cycles finds the fault. The check is the one
of run 028: every source has all its credits back while the port is held in INIT1.

What was not checked
--------------------

* Nothing of the packer change has been synthesised or laid out. Its timing rests on its size only.
* No gate-level run, coverage or mutant run was made with it.
* The directed case ran from seed 1 only, and ``routing`` from seeds 1 to 8.
* A restart whose down time is shorter than the rest of a started read, where the packer drops past
  the point where the link comes up, was reasoned through but not simulated.
