Run 026: lane arbitration within the allocate and place loops
=============================================================

At ``023e0d3`` the top testbench passed 10 of its 11 runs. ``credits_full_rate`` carried 64-byte
writes at 892 per mille against 990, and the workload figure was 789. The lane booking of run 020
had been reverted because of R21 and R22, so we looked for a lane policy that feeds no arbitration
result into a pool's allocate enable and takes no landing place earlier than before. We counted the
lane arbiter's decisions by cause with a probe module bound into a private build of the testbench
(not committed), as in runs 017 and 020, and timed the TLPs of port 0 from their splice to their
departure at egress port 1. Bench figures below are from ``signoff run signoff/grasswren.toml
--only lock,design,bench -j 2``. The private build runs the same testbench, and "five traffic seeds"
means ``+seed=1,3,5,6,7`` there.

Where the tries go
------------------

Means per port at ``023e0d3``, over the 1,500-cycle window of the 64-byte writes and the 2,000-cycle
window of ``workload``. A read slot counts as lost when a reader that wants a lane is not granted
while its stream has no further slot booked, or when it is granted a lane that ends after its stream.

.. list-table::
   :header-rows: 1

   * - count
     - 64-byte writes
     - workload
   * - read tries, granted
     - 470, 323
     - 562, 403
   * - read tries lost to another reader of the quad
     - 97
     - 110
   * - read tries lost to the writer's lane
     - 40
     - 40
   * - read tries with no lane at all
     - 10
     - 10
   * - read slots lost, of which to a lane that ends late
     - 157, 123
     - 139, 115
   * - cycles with an idle read stream and no request
     - 51
     - 300
   * - write tries, lost to another writer of the quad
     - 437, 112
     - 603, 164

Most read slots are lost after the first try. In the 64-byte writes, 2,068 read tries of all ports
came while the stream still had two slots booked, and 1,439 of them were granted at once. The
others were lost, 429 of them to another reader of the quad, and the reader tried again with one
slot or none left. Only lanes that end one or two slots later were then free, so 689 later grants
started one or two slots late, which cost 982 slots. Writers lose one try in four to another writer
of their quad. TLPs of port 0 wait 11.3 cycles from the splice to the scheduler's start at egress
port 1 and 9.5 more until their departure.

What limits ``credits_full_rate``
---------------------------------

Two things hold the run below 990, and only the second is the lane arbiter's.

* Port 0 is bound by its Posted header credits, because its partner takes each flow-control update
  just after its own flit has started (runs 017 and 020). At 24 credits port 0 carries 899 per mille
  into the switch while the other ports carry 933 to 954, and port 1's egress carries what port 0
  brings in. With 24 credits, 990 per mille needs a credit loop of at most about 105 cycles, and
  port 0's was 118 in run 017. The specification (Sustained rates) promises the full link to 64-byte
  TLPs only while the loop keeps its typical terms, and this partner's phase is not typical.
* With 48 Posted credits, so that no port waits for credits (a private copy of the RTL default, as a
  measurement, with the testbench's credit checks failing as expected), the main line's lanes carry
  888 to 958 per mille per port and direction. The lanes alone therefore fall short of 990 by up to
  10%, because each stream has only 7.8% of its slots to spare at 92% lane load and the readers lose
  about 10% of theirs.

Tried and not kept
------------------

Each line is one change in the private build. The depth column counts cells on the read booking loop
(the lane bookings, a reader's lane choice, the quad's round robin and the new booking) in a model
like that of R21, a yosys synthesis of the lane arbiter alone, timed in OpenSTA at SS with an ideal
clock and no wires. On the main line that
loop has 13 cells (1,282 ps) and a pool's allocate enable 10 (1,020 ps). The unsized mapping moves a
count by one or two cells between runs of the same logic.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 14 10

   * - change
     - 64-byte writes
     - workload
     - ``egress_burst``, lowest port
     - booking loop (cells)
   * - main line (``023e0d3``)
     - 892 (mean of five seeds 890)
     - 789 (796)
     - 998
     - 13
   * - a second reader a quad, the last claimant in round-robin order on the highest lane of its
       choice, granted when that lane is not the first reader's, and a reader without a lane that
       ends with its stream takes the one ending a slot before it (``570107d``)
     - 896 (897)
     - 797 (796)
     - 1,000
     - 16
   * - the second reader on the quad's top free lane when that lane ends no later than its stream,
       the first reader on the other lanes (``5c51b50``)
     - 896 (894)
     - 808 (807)
     - 1,000
     - 17
   * - the same, with the first reader below the top lane whenever two lanes are free
     - 898 (897)
     - 792 (793)
     - 1,000
     - 16
   * - the same, with the last claimant that fits the top lane, checked against the pick
     - 897 (897)
     - 792 (799)
     - 996
     - 18
   * - the lane choice of ``570107d`` alone, without a second reader
     - 897
     - 790
     - 998
     - not measured
   * - readers decide one slot ahead while the engine has its units plus four landing places free,
       with the grant and the places taken a cycle after the decision
     - 864
     - 848
     - 978, fails
     - not measured
   * - the same with units plus eight places
     - 858
     - 868
     - 965, fails
     - not measured
   * - the same gated by the existing hint (six places free)
     - 866
     - 860
     - 962, fails
     - not measured
   * - a quad that no expected writer prefers closed to writers for a cycle, its writer's lane
       given to readers
     - 759
     - 711
     - not run
     - not measured

The second reader is what the lanes need. It nearly halves the tries lost to another reader (97 to
59 per port in the 64-byte writes, 110 to 60 in ``workload``, in the form of ``5c51b50``), and with
48 Posted credits the form of ``570107d`` lifts the lowest port from 888 to 930 per mille (900 for
``5c51b50``). Under the bench's 24 credits it gains only 4 to 7 per mille in ``credits_full_rate``,
which port 0's credit loop holds, and up to 19 in ``workload``. In every form we tried it adds three
to six cells to the read booking loop and 250 to 560 ps to the arbiter's longest path, because either
its lane or the first reader's lane depends on the claims of the other readers. That loop is already
deeper than the allocate enable in the same model (R27), so the second reader is not kept until the
loop itself is restructured.

Booking one slot ahead lifts ``workload`` to 848 to 868, as in run 020, but the places are then
taken a cycle after the decision, up to three cycles earlier than before, and ``egress_burst`` falls
to 962 to 978.
This is R22 again: 20 places do not cover a longer place loop, even when booking ahead waits for spare
places. Closing quads to writers that are not expected starves the writers, because most write
requests in these runs come from cells that have just been assembled.

What changed
------------

Only a restructuring that keeps every decision as it was. The two registered conditions that close a
quad to writers for a cycle (a reader that goes on and needs the quad's only lane that ends with its
stream, and a reader of the quad that has waited) are now ORed before one register instead of after
two. A pool's allocate enable and the readers' lane mask each lose one input, and the assertion that a
closed quad allocates no cell is stated on the merged flag. It fires at 1,577 ns in
``credits_full_rate`` on a copy whose quad-open AND ignores the flag.

Gate depth in the model above, before and after:

.. list-table::
   :header-rows: 1

   * - path
     - ``023e0d3``
     - this change
   * - inputs and arbiter registers to a pool's allocate enable
     - 10 cells, 1,020 ps
     - 10 cells, 1,063 ps
   * - read booking loop
     - 13 cells, 1,282 ps
     - 14 cells, 1,363 ps (same logic, mapped differently)
   * - any arbiter register
     - 15 cells, 1,590 ps
     - 15 cells, 1,518 ps

Results
-------

The sign-off bench gives the same lines before (``023e0d3``) and after this change::

    OPEN  bench        22 of 23 items passed, 198 s
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3840000] ERROR: 64-byte writes at full rate carry 892 per mille, below 990
    figures: bench_link_utilization_permille=789 bench_queue_latency_cycles=42

.. list-table::
   :header-rows: 1

   * - run
     - ``023e0d3``
     - ``570107d``
     - this change
   * - ``workload``
     - pass, 789
     - pass, 797
     - pass, 789
   * - ``latency``
     - pass, 42
     - pass, 42
     - pass, 42
   * - ``errors``, ``ordering``, ``routing``, ``reset_each``, ``reset_all``, ``overload``, ``apb``
     - pass
     - pass
     - pass
   * - ``credits_full_rate``, 64-byte writes, lowest
     - fail, 892
     - fail, 896
     - fail, 892
   * - ``credits_full_rate``, 16-byte messages
     - 272
     - 273
     - 272
   * - ``egress_burst``, ports 0 to 7
     - pass, 998 to 1,000
     - pass, 1,000
     - pass, 998 to 1,000
   * - runs passing
     - 10 of 11
     - 10 of 11
     - 10 of 11

``make four-state`` passes on ``570107d`` and on this change::

    50.209 ns: last reset released
    FOUR-STATE PASS: no control output unknown for 200 ns after reset

Not run
-------

No placement or timing run of the top was made. The depths above come from an unsized synthesis
with ideal wires and stand only for comparison. Gate-level simulation, coverage and mutants were not
run, and the other ten bench runs were run at the sign-off seed only.
