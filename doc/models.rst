Models
======

We keep four models next to the RTL. The Python reference model is the executable form of the
flit, TLP, routing, ordering and credit rules, and it writes the known-answer vectors that the
testbench checks the RTL against. A cycle model of the shared buffer's lanes checks that the lane
scheme carries full link rate. Two Murphi models check the flit replay protocol and the commit
pipeline with the egress engine, at the smallest sizes at which their requests collide.

Reference model
---------------

``model/gw_model`` uses the Python standard library only. It covers GF(2^8) arithmetic, the
three interleaved FEC codewords (encoding, syndromes and single-byte correction), the flit CRC-64,
the data link payload, TLP headers, routing with its drop and UR rules, the ordering counts and the
receive credit accounting. The receive path is modelled at flit granularity: each flit gets a
verdict, TLP bytes are packed into ingress FIFO unit entries, and corrected payload bytes become
byte fixes in the verdict entry. A small model of the top's commit side assembles the units back
into TLPs, so a test can send a TLP stream over a link that corrupts, duplicates and idles, and
compare what commits with what was sent.

The self-test runs in about two seconds::

    cd model && python3 -m unittest

Among its 41 tests, several feed a wrong input and expect it to be caught: a flit whose CRC has a
flipped bit and freshly encoded FEC, double errors in one codeword (some of which the decoder
takes for a single error, so only the CRC rejects the flit), a grant of an NP head that is held,
an ordering count that overflows its field, a partner that overruns its credits, and a receive
path that forgets to resend its kept units after a rewind.

``model/gen_cases.py`` writes the vectors in ``tests/cases`` from a fixed seed, and
``gen_cases.py --check`` fails when a committed file no longer matches. Their layout is given in
``tests/cases/README.rst``. The testbench has its own encoders, written from the specification, so
the vectors serve as known answers and not as a shared implementation.

Lane model
----------

``model/lane_model.py`` runs the shared buffer's 16 lanes cycle by cycle with all eight ports at
full load and finishes in under a minute. Lane i of quad g reaches SRAM (i + t) mod 4 in cycle t.
Writers take any free lane of their cell's quad, with the cells of a TLP striped over successive
quads from the quad with most free cells. A reader must take the lane that reaches its cell's
first SRAM in the cycle it starts, and readers are served before writers. Each egress port has a
landing buffer drained at 236/256 unit a cycle, and the top reads a cell only against its own count
of free places there. The latencies follow the interface timing: read data lands 9 cycles after
the read grant (``rd_data`` at g+6, then the top's output register and the partition's input
register), and a free place is seen by the top 3 cycles after the unit leaves.

Utilisation is the units carried per link unit slot over a steady window, for the lowest port in
either direction. An ideal run with the same traffic and no lane limits sets the reference for
random traffic, whose egress load varies from port to port. Random 4 KB traffic runs with a
1,024-cell allocation per port, because the default Posted allocation of 256 data credits holds one
4 KB write per port and limits such traffic to about half rate whatever the lanes do.

=============================  ================  ==================  =====================
pattern                        specified rules,  changed rules,      no lane limits,
                               12 units          20 units, ahead 2   20 units
=============================  ================  ==================  =====================
pairs p to p+1, 512 B          0.734             0.997               1.000
pairs p to p+4, 64 B           0.682             1.000               1.000
uniform random, 64 B           0.667             0.926               0.947
uniform random, 256 B          0.708             0.870               0.871
uniform random, 512 B          0.631             0.875               0.860
uniform random, 4096 B         0.346             0.414               0.419
all to one, then release       0.873             1.000               1.000
=============================  ================  ==================  =====================

The lane scheme as specified does not reach full rate, for three reasons:

- The landing buffer loop is about 12 cycles plus the wait for a whole cell's places, so 12 places
  carry at most about 0.85 unit a cycle even with no lane conflicts. At least 16 places are needed.
- A reader needs one particular lane in its start cycle. At 92% lane load it waits about one cycle
  a cell for it, and a port then reads about 0.8 unit a cycle. Deeper landing buffers do not help,
  and booking the lane ahead only moves the loss to the writers.
- Write grants spaced g + units + 1 give at most 0.8 unit a cycle per port (0.852 and 0.775 of link
  rate in the two fixed patterns). The spacing must be g + units.

The changes that reach full rate on the fixed patterns and on the release burst are these:

- A reader takes any free lane of its cell's quad and reads the cell starting at whatever SRAM
  that lane reaches. The units come back rotated, so they carry their unit index and land in the
  landing buffer by index, which needs a 2-bit unit index on the egress boundary.
- A writer whose striped quad has no free lane falls back to the quad with most free cells.
- The landing buffer holds 20 to 24 units, and a reader may book its next cell's lane 2 cycles
  before its current cell ends.
- The transmit path starts a TLP once its first cell has landed.

With these changes, 64-byte TLPs to random destinations still reach only 0.926 against 0.947 for
the ideal run, and landing buffers still run dry in the middle of a TLP now and then (136 unit slots
in about 220,000 over all patterns, and 62 with 24 units). The release case of S1 (port 0 holds one 512-byte TLP for each other port, then
all credits return at once) is not a problem: each of the seven TLPs leaves at full rate 13 cycles
after the release. The model leaves out descriptor reads, the credit scheduler and the crossing
FIFOs, and it treats every cell write as taking its lane on consecutive cycles from its grant.

Replay model
------------

``murphi/replay.m`` holds both ends of one link as processes with a two-flit channel in each
direction, and any flit in a channel can be corrupted. A flit that is corrected on a header byte
is judged bad, so the corruption rule covers it. Both sides start in INIT1 and go through the init
handshake with the seen bit. Payload flits carry sequence numbers modulo 4 with at most 2
unacknowledged, a flit 1 or 2 behind the expected number is a duplicate, and the replay timer may
expire at any time while flits are unacknowledged. Side 0 sends three payload flits carrying four
TLPs, and side 1 sends two carrying two. The receiver extracts each payload flit from its
checkpoint, keeps the result only for a good in-order flit, and otherwise returns to the
checkpoint, where a TLP left open stands for the kept units of its cell.

The model checks that TLPs come out complete, once and in order, that no flit is acknowledged
before its partner received it, that no state receives a flit it does not expect, that the model
never deadlocks, and that every TLP is eventually delivered from every reachable state. It explores
3,906,580 states in about 120 seconds with two threads.

It leaves out link restarts from UP, the transmitter's 32-flit limit at full size, flow-control
updates, idle flits sent while the channel holds flits (they only carry Ack and Nak), and what
happens within a flit.

Commit model
------------

``murphi/commit.m`` runs the top's commit pipeline and the egress side of one egress port, cycle by
cycle, with the registers and queues of the egress scheduler and the egress engine. Two ingress
ports extract one-cell Posted and Non-Posted TLPs into per-flit lists (at most two of a class in a
flit) from a pool of four cells, five TLPs a run, so one cell is used twice. A good verdict offers
the lists as splices, one splice a cycle into the egress port with the lower ingress port first,
and a bad verdict frees them.

The scheduler keeps the heads, tails and counts of the queues, the ordering counters (whose grant
effect arrives a cycle late, as in the RTL), the in-flight count with its return queue, and the link
and count writes in its output registers. The RTL allows six TLPs in flight and the model four, which
a run of five TLPs already fills. Any eligible head may be granted in any cycle, which stands for
every pattern of partner credits. The engine keeps the queue of granted TLPs, the cell fetch (which
issues the next read in the cycle that the last one returns), the three fetched cells waiting for
their buffer read, the read request register that the oldest of them enters as soon as it is free,
the departure records, the descriptor read register that the fetch and the two lookaheads share,
and for each class a lookahead slot with its snoops of this port's link and count writes and the
kept first descriptor of the last next head it handed back, which a grant of that head uses instead
of a fetch. The engine hands back one next head a cycle, with its class, and the scheduler grants
one class while the other waits for its next head. A descriptor
read is answered in the cycle it is presented or held for up to three cycles, and it returns every
write presented in an earlier cycle. The buffer read grant and the credit return may come in any
cycle. A TLP departs with its read grant, and its cell is freed in the next cycle and may be
extracted again at once. The RTL frees the cell about eight cycles later, so the model is the worst
case for reuse.

The model checks the following:

- every cell goes through extraction, commit, grant and free in that order, no cell is linked twice,
  and no register names a free cell except the lookaheads' heads;
- each next head that the engine hands back is the TLP behind the granted one of its class, and its
  counts have been written;
- TLPs leave their queues and depart in order, and an NP TLP never passes an older Posted TLP;
- no lookahead is ever stale, that is a full slot holds exactly what a descriptor read would give
  now, or, while its delivery waits a cycle behind the other class's and its granted head has
  already been freed, the queued head of its class;
- only a head that came with a splice misses its class's lookahead, which is then idle, and such a
  grant never names the kept descriptor, so the slot always learns its new head's link from a fetch
  (the RTL asserts both);
- the model never deadlocks.

Cells are a scalarset, so rumur merges states that differ only in the names of cells. That is sound
only while free cells are interchangeable, which the check on register names covers, and the free
cells that may still be named (the lookaheads' heads) are the first to be extracted again. For
deadlock we rely on rumur's own check. A TLP that can never leave ends in a state where no rule
changes anything, because extraction, grants and the environment each run out, and rumur reports
that state. The liveness property of the earlier model is no longer used, because rumur's final
liveness pass would run for hours at this size.

Thirteen cover points must each be reached, or the run fails. They are a link write that retargets
a slot, a count write to the full Posted slot, a snoop that makes a lookahead read stale, a next
head from a full slot and one from a fresh read, two next heads ready in one cycle, a grant of one
class while the other waits for its next head, a grant of a head that came with a splice, both
lookaheads asking for the shared read register in one cycle, a lookahead read that waits for it, a
grant held back by the in-flight limit, the reuse of a cell that a slot still names, and a grant
that takes the kept descriptor. Five TLPs a run is the
smallest size at which a count write that matters meets the slot: the slot must hold a Posted TLP
with an NP TLP behind it when a later Posted commit freezes its count. With four TLPs the frozen
count is always 0, the value written at extraction, and the model passes with the count snoop
removed.

A slot that waits for its head's first descriptor takes no link write, as in the RTL, and an
assertion checks that no link write names that head meanwhile. It held in every run above; unlike
the other checks it has not yet been seen to fail on a model with a fault, since letting a grant
follow a link write at once trips the check of a link to a cell that is not queued first.

We made sure that each check can fail. Removing the count snoop, the snoop of the head's link or the
stale flag fails the stale check. Taking the engine's counts over the frozen ones
(``FREEZE_BYPASS`` false) ends in a deadlock, letting a grant follow a link write at once gives a
link write to a cell that is no longer queued, and taking link writes to the head while a next head
is owed (``OWED_HEAD_SNOOP`` true) hands back a wrong next head, as below.

.. list-table::
   :header-rows: 1
   :widths: 44 14 12 30

   * - Run (two threads)
     - States
     - Time
     - Result
   * - as the RTL, head link ignored while a next head is owed (``OWED_HEAD_SNOOP`` false)
     - 517,533
     - 117 s
     - no error
   * - head link taken while a next head is owed (``OWED_HEAD_SNOOP`` true)
     - about 275,000
     - 55 s
     - next head is not the TLP behind the granted one

The second run stops at its first counterexample, so its count depends on the order in which the
two threads explore. A counterexample runs like this, with A granted at cycle 0 (the cycle numbers
vary from run to run):

1. One ingress port has spliced two Posted TLPs A and B as one list. A is granted with B behind
   it, so the Posted lookahead takes A as its head, reads A's first descriptor through the fetch and
   starts to read B's. The store holds that read for two cycles.
2. A's buffer read is granted at cycle 5 and A departs. Its cell is freed at cycle 6 and a new
   TLP D is extracted into it at once.
3. At cycle 7 C is spliced behind B. The link write to B makes the lookahead's read of B stale, and
   it reads B again.
4. D is spliced behind C at cycle 9, and at cycle 10 E is spliced behind D. That link write names
   D's cell, which is A's old cell and still the lookahead's head, so the slot takes E as the TLP
   behind its head and drops the read of B.
5. At cycle 14 the engine hands back E as the next Posted head, and B, C and D would be skipped.

The lookahead therefore ignores link writes to its head's last cell while a next head is owed. A head
granted with a TLP behind it already has its link written, because a grant never follows a link
write by one cycle, so such a write can only come from a new TLP in the freed cell. The first run
shows the model passes with this rule, which the RTL has.

The testbench cannot drive this case from the ports. In the RTL the freed cell must also be taken
by a new TLP, whose flit must be judged and spliced, and a second TLP must then be spliced behind it,
all while the lookahead's read of B is unanswered. That is at least about 40 cycles: A's read and
the return of its last unit take about 15, the new TLP's flit and its splice at least 20 more. The
lookahead reads B again a few cycles after each of the at most two snoops that make the read stale
(one link write and one count write to B), and the descriptor store holds a read only while a
control write to its file is queued or any control queue holds more than one write. The partners
have no way to arrange that for 40 cycles on one file, but nothing in the RTL bounds it either, so
the rule is needed.

The model leaves out Completions (they follow the NP rules with their own counter), multi-cell TLPs
(so the slot's read of a last cell, and its snoop of the head's link during the first fetch, which a
probe run showed never fires with one-cell TLPs), byte fixes, routing drops, the discard drain of a
port whose link is down, the landing buffer places (folded into the buffer read grant), and the round
robin. A next field that nothing has written reads as undefined, so any use of it is an error, but
the model does not try the stale cell numbers that such a field holds in the RTL against the snoops.

Running the Murphi models
-------------------------

``make model`` builds both verifiers with rumur (``apt-get install rumur``) and gcc ``-O2
-mcx16`` into ``build/murphi`` and runs each with a limit of five minutes. It fails on any model
error, cover point not reached or time-out. With two threads the replay model takes about 120
seconds and the commit model about 120. It is not part of CI.

Rules the models fixed
----------------------

These are the rules that the interface left open or that the models showed to be wrong. They are
to be carried into the interface specification.

Receive path and byte fixes:

- The extractor starts each flit from the state that its predecessor's verdict selects, so it runs
  behind the PIPE input by the verdict latency. A flit's verdict entry comes after its last unit and
  before the next flit's first unit. If extraction overlapped the previous verdict, a discarded
  duplicate would spoil the next flit, and after a Nak the first replayed flit would always follow
  an out-of-sequence flit and be spoiled as well, which never ends.
- Every received flit gets one verdict entry, and the flit tag toggles at every received flit.
  Checks are applied in this order: FEC and CRC, sequence number (duplicate or gap), idle flit,
  framing, byte fixes. A duplicate is therefore discarded whatever it holds.
- A good idle flit that arrives while a TLP is open, or that holds anything but NOPs, is
  discarded like a duplicate: verdict good = 0, no Nak, its Ack and FC fields used.
- The ckpt bit marks the first unit completed in a flit. After a verdict that is not good, the kept
  units are sent again, marked resent, at the start of every flit until a good one.
- A verdict names the cells fixed by its flit in extraction order, each with its full list of
  fixes. A cell left open at a flit boundary keeps its byte-fix entry into the next flit and across
  a rewind, and its earlier fixes come first. New entries are taken lowest first. A verdict can name
  a cell none of whose units has been sent yet, when the corrected byte sits in the unfinished unit
  at the end of the flit, so the top must hold that fix for the port's next cell.
- Corrections in bytes 236 to 255 need no fix. A correction on a NOP byte makes the flit bad.

Link layer:

- A replayed flit carries the current Ack, Nak and FC fields, and its CRC and FEC are computed
  again. Resending the stored flit unchanged fails (``REPLAY_AS_STORED`` true, sequence numbers
  modulo 2, one unacknowledged flit, side 0 sending two flits and side 1 three): a flit's stale Ack
  aliases into the partner's window and acknowledges a flit that was never received, which then
  leaves the partner's replay buffer. With 1,024
  sequence numbers this needs the partner to send about 992 flits while one of ours stays
  unacknowledged, which repeated replay failures allow. A stale FC field would also move the
  partner's credit limit backwards.
- Every good flit with nak set whose Ack names outstanding flits restarts the replay from the oldest
  unacknowledged flit. The replay model shows this converges.

Commit pipeline and ordering:

- Within a core cycle, the egress scheduler decides its grant before it applies a splice, never
  grants the class that it splices into, and never grants in the cycle that presents a link write.
  Without the last rule the old tail can be granted while its link write is still on its way, and
  the model reports a link write to a cell that is no longer queued.
- A verdict's Posted list is spliced before its NP and C lists, which then count behind the newest
  Posted TLP. They may wait for Posted TLPs extracted after them, which is allowed.
- When a Posted TLP is granted and the next Posted TLP is the newest, gw_control keeps that TLP's
  counts in a register if a later Posted commit freezes them before ``next_valid``, and uses the
  register in place of ``next_behind_np`` and ``next_behind_c``. Without it the engine can read the
  counts before they are written, and the NP TLPs behind that Posted TLP wait forever.
- Each lookahead must take this port's link writes to its head and to the TLP behind it, and count
  writes to the TLP behind it. A snoop that lands while a read of the slot is on its way, or in the
  cycle it returns, must make that read stale.
- A link write to a lookahead's head must be ignored while its next head is owed, because the head
  may by then be a freed and reused cell (Commit model above). That holds also for a full slot whose
  delivery waits a cycle behind the other class's.
- A grant of the next head that a lookahead handed back may take that head's first descriptor from
  the copy that the lookahead keeps and skip the fetch. A grant that retargets a lookahead never
  names that copy, so the slot always learns its new head's link from a fetch.
- The count fields and release counters must hold the largest number of NP (or C) TLPs that can
  wait for one egress port. With 8-bit fields the NP and C header allocations, summed over the
  ports, must stay at or below 255. A count field one smaller than the model's cell pool wraps.

Registers:

- ALLOC_P resets to 0x0001_001C (28 header credits, 256 data credits with data at [19:8]).
- A returned credit raises the advertised limit only as far as the credits the partner still holds
  plus the credits in use stay within the allocation. The rest is absorbed.
- A UR completion has Length 0, status 1 in byte 7, the request's requester ID in bytes 4 and 5
  and again as the target in bytes 8 and 9, and the completer ID with the port number as its bus
  in byte 10 and device and function 0 in byte 11.
