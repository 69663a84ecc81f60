Run 028: testbench checks for R23, drops, drains and the lookahead case
=======================================================================

We added six checks to the top's testbench and took idle time out of its runs. Everything was run
on the RTL of ``023e0d3``, which this work does not change. Two of the new checks fail on that RTL,
as the faults that they were written for predict, so ``reset_each`` and ``routing`` now fail beside
``credits_full_rate``.

Port reset with a read on its way (R23)
---------------------------------------

The review of the lane booking policy (case R23) found from the RTL that a read request pending
when a port goes down is still taken, so units of a cell read before the reset can reach the port
after its link is up again, and their ``egr_unit_done`` pulses lift the top's count of landing
places above 20. The bench cannot see the landing count, so the check works from the ports.

Port 6's partner holds ``pipe6_tx_ready`` low, and port 4 sends it one-cell writes (64 bytes). The
egress FIFO and the landing buffer fill, and the rest wait. The writes that were read are counted
from the Posted credits that come back to port 4, since a TLP returns its credits when the read of
its last cell is granted. At first 7 of 16 are read. The next batch is one write longer than that,
so the last write queued is the one whose read waits for places. ``pclk6_rst_n`` is then asserted
for its minimum length, either at once or 6, 12 or 18 cycles after the partner takes beats again,
which lets that read be granted just before the reset. After each reset the link is brought up, and
the same stall is repeated. The run fails when any write queued before the reset reaches the new
link, or when the stalled port takes more reads than the 7 it took before any reset, because the
top then counts places that the partition does not have.

On ``023e0d3`` the check fails in two of the four rounds, from seeds 1, 2 and 3 alike::

    [3168000] ERROR: port 6: TLP 000029 type 60 64 bytes from port 4 (seq 23, route 6, bus 37) reached the link that came up after the port reset, though it was queued before it
    [3418000] ERROR: port 6: 8 writes read while stalled after the reset with the read waiting, 7 before, so the top counts more landing places than the partition has
    [3916000] ERROR: port 6: TLP 000039 type 60 64 bytes from port 4 (seq 39, route 6, bus fc) reached the link that came up after the port reset, though it was queued before it
    [4170000] ERROR: port 6: 8 writes read while stalled after the reset 12 cycles after the partner took beats again, 7 before, so the top counts more landing places than the partition has

The write that arrives is the one whose read waited (seq 23 is the last of that batch), and the
stall after the reset takes one cell more, four places. This is the failing case of R23 as the
review worked it out. The rounds at 6 and 18 cycles pass on this RTL. With the read engine of
``8a7e411`` (run 027, not yet on the main line), which hides the request in port reset, the same
``reset_each`` run passes all four rounds from seeds 1, 2 and 3, so the check does not fail on a
design without the fault.

Drops judged at the router
--------------------------

A TLP is dropped when its destination's link is down at the moment the router takes its header.
The scoreboard judged this at the partner's first send and allowed 150 ns around a link change, but
a Naked flit is routed again from its replay, which can come much later (run 025 saw such a write
delivered to port 3 after a drop had been predicted). The scoreboard now keeps a prediction only
while the router is known to be past the TLP. The router takes one ingress port's TLPs in order, so
a TLP is past it once the TLP itself, or a later TLP from the same port, has been delivered or
answered with a UR completion. A change of the destination's link before that allows both
outcomes. The 150 ns now covers only a TLP sent just after a change, because the router sees a port
reset a few cycles before ``sb_link_up`` falls.

The ``routing`` run has a directed case for this. Port 1's partner holds ``pipe1_tx_ready`` low
and sends a write to port 3 while port 3 is down, with a CRC error in its flit. Port 3 is brought up
200 cycles later, before the switch's Nak can reach the partner, so the write's replay is routed
with the link up and must be delivered. On ``023e0d3`` this case is left out, because the drain
fault below keeps port 1's credits. We ran it in a private build of the bench with the default
allocations in ``routing`` (not committed), where the drain passes, once as committed and once with
the scoreboard keeping every drop predicted while the link was down, which is what the old 150 ns
rule does for a write sent that early::

    [23663000] write to port 3 sent 319 ns before its link came back, delivered 127 ns after
    BENCH PASS

    [23662000] ERROR: port 3: TLP 001370 type 60 48 bytes from port 1 (seq 624, route 3, bus d5) should have been dropped
    BENCH FAIL (1 errors)

The same bookkeeping marks every TLP that the router is known to be past when its destination port
resets. Such a TLP is drained or lost with the link and must never reach the link that comes up
after the reset. The R23 check uses this mark. A first version judged by the time of the reset and
failed in the ``pclk1_rst_n`` round of ``reset_each``, because the old link's last flit ended one
cycle after the reset asserted, so the new link now begins at the partner's data link reset.

Drain while a port is down
--------------------------

While a port is down its queues must be drained without a credit check and their credits returned
to the sources (Scheduler in the specification). In ``routing``, after port 3 goes down in
mid-traffic, the traffic now stops, the bench waits until every other port is idle, and every
source must then have all its credits back while port 3 is still held in INIT1. The bench also
fails if nothing was queued for port 3 when it went down.

With the default allocations 45 TLPs were queued for port 3 and every credit came back, so the
check passed. The ``routing`` run now gives each port 16 Posted and 16 Non-Posted header credits
(see Run time), and with that traffic the check fails on ``023e0d3``::

    [25771000] port 3 down: 53 TLPs queued for it, 1000 cycles until the other ports were idle
    [25771000] ERROR: port 3 down, before its link returns: port 0 class 0 has 15/255 credits after traffic, allocation 16/256
    [25771000] ERROR: port 3 down, before its link returns: port 0 class 1 has 10/6 credits after traffic, allocation 16/8

Every source lacks credits of some class, and the other ports never go idle, because their
partners wait for credits of TLPs that sit in port 3's queues. In a private build that lists them
(not committed), 81 TLPs for port 3 that the switch had acknowledged were still undelivered 1,700
cycles after the link went down, among them Non-Posted requests of every source and Posted writes
of up to 3,020 bytes. The credits come back once port 3's link returns, and the rest of the run
passes. This is the wait that run 025 saw in a trace (no departure at port 3 while its link was
down). The read engine of ``8a7e411`` gives the same figures at the same time. As run 027 says, it
still reads a TLP that was started before the link went down to its end, and that read needs
landing places, which the partition does not give back while its link is down.

The commit model's lookahead case
---------------------------------

The commit model's counterexample (Commit model in Models) needs a descriptor read that the store
holds for about 40 cycles, which the ports cannot arrange. ``ordering`` now runs the rest of it.
Port 6's partner has one Posted credit left, and port 2 sends writes A and B in one flit, so they
are spliced together. A takes the credit and leaves, and B waits at the head with A's cell freed.
C, D and E from ports 3, 4 and 5 are then spliced behind B one at a time. In an otherwise empty
buffer C takes A's old cell, so D's splice writes a link into the cell that the lookahead last
named as its head. When the credits return, B to E must leave in that order. The case passes on
``023e0d3``.

Errors on every port
--------------------

Every byte fix of the ``errors`` run went to egress port 0, so the fix logic of the other egress
ports was never used, and each receive error was injected on one or two ports only. ``errors`` now sends a 128-byte completion with one corrected payload byte from port 0 to
each of ports 1 to 7, each of which must arrive intact, and then a corrected DLP byte (accepted)
and an uncorrectable codeword (Naked) in consecutive flits on every port. Both pass on
``023e0d3``.

Run time
--------

The runs took 45 s in all on ``023e0d3`` against the 40 s that sign-off notes, and the new checks
add about 9 us of simulated time. The changes that take it out again:

* The scoreboard counted its open expectations by walking every pending TLP in every core cycle,
  about a tenth of the simulation time of ``reset_each``. It now counts after a change only.
* The ``reset_each`` buffer fill used to send 889 messages to port 0, which drained one every four
  cycles for 3.9 us. Every port now sends its 127 completions to rotating downstream ports, and
  the drain takes 1.5 us. The fill still holds all 1,024 cells.
* The fillers that use up a partner's credits come from every port that can reach it, not from
  one port whose own credit loop paced them (``ordering``, ``errors``).
* ``apb`` issues its transfers back to back, as APB allows (21 us to 18 us). The other runs keep
  the idle cycle between transfers (see below).
* The fixed waits for credit updates after a port reset end as soon as the credits are back, and
  the stalled port of the R23 check counts as settled after 100 cycles without a credit update
  (a class that alone returns credits is updated at least every 32 cycles).
* In the 16 restarts of ``routing`` the write after each restart is delivered while the next
  round's writes stream.

``routing`` now sets 16 Posted and 16 Non-Posted header credits on every port before the links come
up. This adds 16 APB writes, about 1.3 us, and did not make the route matrix faster, but it is the
traffic in which the drain check finds the fault above, so we kept it.

.. list-table:: Simulated time per run, and wall time of both bench builds run side by side, simulator seed 1
   :header-rows: 1

   * - run
     - simulated, ``023e0d3``
     - simulated, now
     - wall time, ``023e0d3``
     - wall time, now
   * - ``workload``
     - 6 us
     - 6 us
     - 2.23 s
     - 2.67 s
   * - ``latency``
     - 4 us
     - 4 us
     - 1.28 s
     - 1.24 s
   * - ``errors``
     - 10 us
     - 11 us
     - 2.77 s
     - 2.89 s
   * - ``ordering``
     - 15 us
     - 15 us
     - 3.53 s
     - 5.00 s
   * - ``routing``
     - 36 us
     - 38 us
     - 10.19 s
     - 10.12 s
   * - ``reset_each``
     - 17 us
     - 16 us
     - 5.36 s
     - 4.38 s
   * - ``reset_all``
     - 12 us
     - 12 us
     - 2.98 s
     - 3.31 s
   * - ``overload``
     - 6 us
     - 6 us
     - 1.76 s
     - 1.35 s
   * - ``credits_full_rate``
     - 6 us
     - 6 us
     - 1.77 s
     - 1.48 s
   * - ``egress_burst``
     - 6 us
     - 6 us
     - 1.54 s
     - 1.98 s
   * - ``apb``
     - 21 us
     - 18 us
     - 5.08 s
     - 4.27 s
   * - all
     - 139 us
     - 138 us
     - 38.5 s
     - 38.7 s

For the wall times both bench builds, from the sign-off runs of ``023e0d3`` and of this work,
ran at the same time, one run of each at once, so that both saw the same load. The machine is
shared, and its load moves the wall times of one build by up to a quarter between runs: the same
pair of builds one commit earlier gave 38.4 s against 34.3 s, and single runs swing both ways by a
second. The new bench therefore carries the checks above in the old simulated time and about the
old wall time. In the sign-off runs (``signoff run signoff/grasswren.toml --only lock,design,bench
-j 2``) the runs took 45 s in all on ``023e0d3``, and 46 s with this work at a load average of 12.6,
while the bench one commit earlier (without the errors on every port, 0.3 us less) took 36 s at a
load average of 5. The 40 s of sign-off is therefore met only on a lightly loaded machine.
``routing`` is about 3 us longer on ``023e0d3`` than it will be once the drain is fixed, because its
stuck traffic waits 1,000 cycles for idle ports and then for port 3.

With back-to-back APB transfers in every run, ``overload`` failed from simulator seeds 1, 5 and 7
(``ERROR: port 3: a replayed flit was rejected again 1 times``), while the old transfer timing
passes from seeds 1 to 7. The transfers only move the start of the traffic, so a replayed flit of
port 3 is rejected a second time at some phases of the clocks. We kept the old timing in every run
but ``apb`` and did not look into the rejection.

Scratch coverage and mutants
----------------------------

Coverage and mutants need every run to pass. To see early what they will find, we ran them from a
copy of the design file and the sign-off configuration outside the repository, whose bench list
leaves out the three failing runs (``credits_full_rate``, ``reset_each`` and ``routing``), first on
the bench of ``e12b759`` and again on the final bench, with the errors on every port. These are not
sign-off results, and the three runs are missing from them.

.. list-table:: Scratch runs without ``credits_full_rate``, ``reset_each`` and ``routing``
   :header-rows: 1

   * - check
     - ``e12b759``
     - final bench
     - bar
   * - lines
     - 96.7% (3,500 of 3,619)
     - 96.8% (3,502 of 3,619)
     - 90%
   * - branches
     - 94.8% (1,617 of 1,705)
     - 94.9% (1,618 of 1,705)
     - 90%
   * - mutants, all modules
     - 21 of 30 caught
     - 21 of 30 caught
     - 26 of 30
   * - mutants, control logic
     - 13 of 20 caught
     - 13 of 20 caught
     - 14 of 20

Most uncovered lines are the port reset cleanup of the ingress engine and the commit (its walk,
stale and open-TLP states) and the credits of a 1,024-DW TLP, which ``reset_each`` and ``routing``
reach. Of the 16 survivors, four sit where ``routing`` works: a window compare of port 6's router,
the drop flag of port 7's ingress, the discard chain of port 3's read engine and ``egr_ur_done`` of
port 4. Eight are error features in a partition other than the one that the ``errors`` run uses
for them: the byte-fix release of port 0, the FEC failure flag of port 7, a DLP correction of
port 3, the replay bank of port 7, the unit stores of ports 1 and 5, the syndrome of port 5 and the
extractor's rewind of port 1. The fix use of egress port 5 is the ninth. The errors on every port
and the fixed cells through every egress port were written for the FEC failure flag, the DLP
correction and the fix use, and caught none of the three. We did not find out under which
inputs these three show, so they still need better tests. The pool's free, a splice count of the
scheduler and a commit's credit read were not examined.

What was not run
----------------

* The sign-off coverage and mutant checks and the gate-level runs, which need every run to pass.
* The new checks from seeds other than 1 to 3, and ``routing`` from seed 3 on.
* The commit model's lookahead case with a held descriptor read, which the ports cannot arrange.
