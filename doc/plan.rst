==========================
Grasswren-SW specification
==========================

Grasswren-SW is the switching core of an eight-port PCIe 6.0 fan-out switch, built in ASAP7 for a
1.0 GHz core clock. Each port is an x2 link at 64 GT/s, so its PIPE interface carries one 128-bit beat
per PIPE clock cycle in each direction. Eight identical hardened port partitions run the link layer on
their own PIPE clocks. The top level holds a shared buffer of 1,024 cells of 64 bytes with its buffer
manager, 24 egress queues and the credit scheduler, all on the core clock. Registers are reached over
APB3 on a clock of their own.

This document is the specification that the RTL, the reference model and the testbench are checked
against. The port-level view (ports, boundary protocols, registers and the outcome of colliding
requests) is in the interface specification (Grasswren-SW interface). Where this document and the
architecture plan (Grasswren-SW architecture) differ, this document holds, because it carries the
fixes of the second review (S1 to S6 below) on top of the plan.

Data flow
=========

A flit arrives on the PIPE receive port of partition N, one beat a cycle. The partition checks and
corrects it with the FEC code, checks its CRC-64, takes the sequence number, acknowledgements and flow
control updates from the data link payload, and extracts the TLPs into units of 16 bytes as the beats
arrive. Units pass through the unit store and the ingress crossing FIFO into the core clock, where an
assembly buffer collects each cell of a TLP. A complete cell is announced to the top, which grants it
a lane into one quad of the shared buffer. At the end of the flit the partition sends its verdict
behind the units. A good verdict commits the TLPs that ended in the flit as one list per egress queue.
Each list is one splice, and each egress port takes its lists Posted first, then Non-Posted, then
Completion, so the flit's Non-Posted and Completion TLPs for a port count behind its last Posted TLP
for that port. A bad verdict makes the partition Nak the flit, and both sides rewind to the last good flit
boundary.

On the egress side the scheduler of each port checks the head TLP of each class against the link
partner's credits, picks a class and reads the TLP's cells out of the buffer into the partition's
landing buffer. The partition applies any byte fixes, crosses the units into its PIPE clock through the
egress FIFO, and the flit builder packs them into flits with the data link payload, the CRC-64 and the
FEC check bytes. The last 32 payload flits are kept for replay.

Levels and clocks
=================

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 12 22 8

   * - Level
     - Module and instances
     - Planned cells
     - Macros
     - Signal layers
     - IR share
   * - Partition
     - ``port_partition``, ``u_port0`` to ``u_port7``, all R0
     - 30,000
     - 2 x ``fakeram_256x128`` (replay)
     - M1 to M6
     - 1.0%
   * - Top
     - ``grasswren``
     - 45,000 own
     - 16 x ``fakeram_256x128`` (buffer), 8 x ``fakeregfile_128x64`` (descriptors)
     - M1 to M7
     - 2.0%

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 36

   * - Clock
     - Source
     - Frequency
     - Domain
   * - ``core_clk``
     - north-west corner pin, from the PLL
     - 1.0 GHz
     - top, core side of every partition and of every crossing FIFO
   * - ``pclk0`` to ``pclk7``
     - south edge of partition N, from its PHY
     - 1.0 GHz, +/-300 ppm
     - link layer of partition N
   * - ``apb_clk``
     - north-west corner pin
     - 100 MHz
     - APB3 register block

All clocks are asynchronous to each other. Uncertainty is 30 ps for setup and 8 ps for hold. In the
``shift`` mode every clock pin carries the 100 MHz shift clock. Inside a partition the clocks are named
``pclk`` and ``core_clk``.

Every crossing between clocks is one of three kinds, each behind a wrapper: an asynchronous FIFO with
Gray pointers (``gw_async_fifo``), a request and acknowledge toggle handshake that carries a held
bundle (``gw_bundle_sync``), or a two-flop synchroniser on a level (``gw_sync``). The synchronisers
have no reset. ASAP7 scan flops have no reset pin either, so every reset input drives a reset
synchroniser in each domain that it clears (``gw_reset_sync``), which asserts at once and releases on
the second rising edge after the input rises. Everything behind it is reset synchronously, and each
clock must run while its reset is asserted.

The top's ``core_clk`` resets (``core_rst_n`` and the ``apb_rst_n`` copy that the core end of the
register crossing uses) do not reach their registers straight from the synchroniser, because one net
cannot cross the 912 um die and fan out to every register in one cycle. They pass two levels of
registered copies (``gw_reset_pipe``): one copy per unit (the shared buffer, the cell engine and the
control block) and, inside each unit, one copy per group of registers that sit together (each port's
engines, scheduler and credits, each quad's bank columns, each pool, the arbiters). Every
``core_clk`` register of the top therefore enters and leaves reset two cycles after its synchroniser
output, all on the same edge. Each partition takes its ``core_rst_n`` pin from a copy of its own,
also two registers after the synchroniser (one copy for each half of the partition row, then one
beside each partition). The partition synchronises the pin again, so it enters reset with the top and
leaves it two cycles after the top, while its ``sts_port_reset`` still holds the port down, so no
boundary transfer falls between the two. In shift, ``scan_mode`` holds these copies inactive.
``sts_port_reset`` and ``sts_link_up`` are registered at the top in several parallel copies, one for
each group of loads (the port's engines, its scheduler and the arbiters), so no copy drives a net
across the die.

Link layer
==========

Flit layout
-----------

A flit is 256 bytes sent as 16 beats. Byte j is in beat j/16, bits [8*(j mod 16)+7 : 8*(j mod 16)].
Multi-byte fields are little-endian unless stated.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Content
   * - 0 to 235
     - TLP bytes: TLPs and 4-byte NOPs back to back. A TLP may continue into the next payload flit.
   * - 236 to 241
     - data link payload (DLP), 48 bits, bit b in byte 236 + b/8
   * - 242 to 249
     - CRC-64, byte 242 = CRC[63:56] through byte 249 = CRC[7:0]
   * - 250 to 255
     - FEC check bytes of the three codewords

CRC-64
------

The CRC uses the ECMA-182 polynomial 0x42F0E1EBA9EA3693 in normal form. It is computed over bytes 0 to
241 in order, each byte most significant bit first, with the register set to all ones, no reflection
and no final XOR. As a check value, the nine ASCII bytes ``123456789`` give 0x9D13A61C0E5B0FF5.

FEC
---

Three interleaved Reed-Solomon codewords over GF(2^8) protect all 256 bytes. The field polynomial is
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha is 0x02. Codeword k (k = 0, 1, 2) holds the flit bytes j
with j mod 3 = k, at position i = floor(j/3), so codeword 0 has 86 bytes and codewords 1 and 2 have
85. The check bytes of each codeword are its two highest positions: bytes 252 and 255 for codeword 0,
250 and 253 for codeword 1, 251 and 254 for codeword 2. The generator is (x + 1)(x + alpha), so the
syndromes are S0 = XOR of all bytes c_i and S1 = XOR of c_i * alpha^i. The encoder picks the two check
bytes that make both syndromes zero, after the CRC has been placed.

The decoder takes each codeword alone:

* S0 = 0 and S1 = 0: the codeword is clean.
* S0 and S1 both non-zero, and S1/S0 = alpha^i for a position i that exists in the codeword: one byte
  is wrong, at flit byte j = 3i + k, and S0 is XORed into it.
* Anything else: the codeword is uncorrectable and the flit is bad.

For example, an error of 0x5A at flit byte 100 falls in codeword 1 at position 33. Then S0 = 0x5A,
S1 = 0x5A * alpha^33 = 0x14, and S1/S0 = 0x27 = alpha^33 points back to byte 100.

A clean flit is judged by the raw CRC. For a corrected flit the CRC of the corrected data is the raw
CRC plus the CRC of the error pattern, so no second pass over the flit is needed.

Data link payload
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [9:0]
     - sequence number of this flit (payload flits only)
   * - [10]
     - payload flit: 1 for a flit that carries TLP bytes, is sequenced and kept for replay, 0 for an
       idle flit (NOPs only, not sequenced, not kept)
   * - [11]
     - init: a link initialisation flit, always an idle flit
   * - [12]
     - seen: in an init flit, the sender has received a good init flit from us
   * - [13]
     - ack valid
   * - [14]
     - nak, with ack valid
   * - [24:15]
     - ack sequence number: the last payload flit received good and in order
   * - [25]
     - FC update valid
   * - [27:26]
     - FC class (0 Posted, 1 Non-Posted, 2 Completion)
   * - [35:28]
     - FC header credit limit, cumulative, modulo 256
   * - [47:36]
     - FC data credit limit, cumulative, modulo 4096, one credit = 16 bytes

Only the DLP of a good flit is used.

Link initialisation
-------------------

The link layer has four states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Behaviour
   * - DOWN
     - ``pipe_tx_valid`` is low and received beats are ignored. Left for INIT1 once the ``pclk`` reset
       has ended and the core side has signalled ``cfg_port_clean`` (see Port reset cleanup).
   * - INIT1
     - Sends idle init flits with seen = 0. A good init flit from the partner moves to INIT2, or straight
       to UP if that flit has seen = 1. A payload flit gets a bad verdict without a Nak and is counted in
       ``BAD_FLIT_COUNT``.
   * - INIT2
     - Sends idle init flits with seen = 1. A good init flit with seen = 1, or any good non-init flit,
       moves to UP. A non-init payload flit that does so is then processed as a normal flit.
   * - UP
     - Normal flits. A good init flit with seen = 0 means that the partner has restarted. The data link
       is reset and the state returns to INIT1, where the partner's next good init flit moves it on.
       A good init flit with seen = 1 is ignored.

Entering INIT1 resets the data link: the next transmit sequence is 0, the replay buffer is empty, the
expected receive sequence is 0 and the partner's FC limits are invalid. ``sts_link_up`` is the state
UP.

A restart from UP also ends a TLP that was open, because the partner counts it as lost. The extractor
starts from an empty state, the core side drops its partial cell when the first unit of the next TLP
arrives, and the top frees the open TLP's cells when the first cell of the next TLP arrives. A TLP
never starts while another is open in any other case.

On the transmit side the restart ends the TLP being sent in the same way. The flit under way is
finished with NOPs and takes no more units. From the restart on, the packer drops every unit that it
takes from the egress FIFO until the link is UP again and the TLP that it is dropping has ended. So
every TLP that the partition holds at the restart, or receives while its link is down, is dropped
whole, and the first payload flit after the restart begins with a TLP start. The landing buffer and
the FIFO keep moving while the link is down, and each unit still returns its landing place, so the
top can finish a TLP that it had started (Scheduler).

Ack, Nak and replay
-------------------

Payload flits carry sequence numbers 0, 1, 2 and on, modulo 1024. At most 32 may be unacknowledged, and
the transmitter sends idle flits while 32 are outstanding or it has nothing to send. Each payload flit
is stored, all 16 beats with the CRC and FEC bytes left zero, in the replay SRAMs at slot = seq mod 32.
``u_replay0`` holds slots 0 to 15 and ``u_replay1`` slots 16 to 31, at row (slot mod 16) * 16 + beat.

The outstanding window runs from one before the oldest unacknowledged flit to the newest flit sent.
A good partner flit with ack valid and an ack sequence a inside that window acknowledges every
payload flit up to a. An ack sequence outside the window is ignored. With nak set the partner also
asks for a replay: we resend in order every unacknowledged flit after a, before any new payload flit
and with no idle flit in between. A Nak with a equal to the newest flit sent names nothing and does
nothing.

A replayed flit keeps its TLP bytes, its sequence number and its payload bit. Its Ack, Nak and FC
fields are those of the moment it is sent, like those of a new flit, and its CRC and FEC are computed
again. The stored fields must not be sent again, because an old Ack can fall inside the partner's
window once the sequence numbers have wrapped and acknowledge a flit that the partner never received,
and an old FC limit would move the partner's credit limit backwards. The Murphi replay model found
the first case (Replay model in Models).

The partner keeps nak set in every flit until it receives a good in-order flit. Every good partner flit
with nak set whose ack sequence names outstanding flits starts the replay again from the oldest
unacknowledged flit, also while a replay is under way. The Naks that the partner sent before it saw
the replay therefore make us send the oldest flit a few more times (about four, one for each partner
flit in the round trip), and the partner discards the copies as duplicates. In return, a
replayed flit that is lost again is sent once more at the partner's next Nak, without waiting for
the replay timer. The replay model shows that this converges.

Replay timer. While flits are unacknowledged, a counter of ``pclk`` cycles runs. A payload flit counts
as unacknowledged from the start of its build, also while ``pipe_tx_ready`` holds it back. It restarts when the
acknowledged sequence advances and when a replay starts. At 4,096 cycles every unacknowledged flit is
replayed.

Every flit we send carries ack valid = 1 with the last good in-order sequence, once one has been
received since INIT1, and ack valid = 0 before that. Nak is set from a receive error until the next
good in-order payload flit.

On the receive side a payload flit in UP with seq equal to the expected sequence is in order. A good
payload flit with (expected - seq) mod 1024 between 1 and 512 is a duplicate and is discarded without
a Nak. Any other sequence is ahead of the expected one and raises a Nak.

Flow control updates
--------------------

Every flit we send carries an FC update for one class, chosen when the flit is built. The first and
the fifth flit of every nine take the class that was sent longest ago (Posted first on a tie), and so
does any flit before which that class has been left out of eight flits in a row. Without that rule two
classes that tie as oldest at a fixed turn leave one of them out for nine flits. The other flits take, in round robin from the class sent last, a class whose header limit differs from the
value last sent for it, or the class sent longest ago if none does. A class that is the only one
returning credits is therefore updated in seven flits of nine (at least every 32 cycles), and every
class is sent at least once every nine flits (144 cycles), which also repeats an update that the
partner lost with a bad flit. For example, with only Posted credits moving, every nine flits carry
NP, P, P, P, C, P, P, P, P. A replayed flit takes its turn like a new one. The fields carry our
receive limits from ``cfg_fc_*``, the header limit within the receive header cap (Receive credits).
FC update valid is 0 in every flit built while ``cfg_fc_valid`` is low, also after it has been high.
After a data link reset it is also 0 until the ``pclk`` side has seen ``cfg_fc_valid`` low, because
the limits that it holds until then belong to the old link, whose consumed counts the partner has
just cleared. The top lowers ``cfg_fc_valid`` while ``sts_link_up``
is low and raises it with the new link's limits (Receive credits).
The partner's limits from good flits are passed to the top on ``sts_fc_*``. The partner
may send a TLP of class c that needs h header and d data credits when (limit - consumed - needed)
modulo 2^n is below 2^(n-1) for both counters (n = 8 for headers, 12 for data), and our scheduler
applies the same rule to the partner's limits.

Receive path
============

Verdict
-------

Each flit whose first beat is taken (see Unit store) gets exactly one verdict. ``pipe_rx_start`` marks
beat 0 and ``pipe_rx_valid`` qualifies every beat. A start that arrives before 16 beats have been
counted ends the interrupted flit as bad. A flit is good when all of these hold:

* Every codeword is clean or corrected, and the CRC matches after correction.
* No correction falls on a byte of a TLP header or of a NOP. A correction in bytes 236 to 255 is
  applied inside the partition and never makes a flit bad.
* No cell needs more than three fixes, and the partition has a free byte-fix entry for every cell
  that needs one (at most two cells a flit).
* There is no framing error (a type byte at a TLP start that is not in the TLP type table).
* For a payload flit in UP, seq equals the expected sequence.

The partition decides the verdict before it Acks the flit. A good idle flit is accepted, and its Ack
and FC fields are used. A bad flit and a flit ahead of the expected sequence raise a Nak. A duplicate
gets a bad verdict with no Nak, so that its units are discarded.

Byte fixes
----------

A correction of a TLP data byte is not written back into the unit, because the unit may already have
left. It travels instead as a byte fix: a cell offset (6 bits, unit = offset[5:4] and byte =
offset[3:0]) and an XOR value (8 bits). The top keeps a byte-fix table of 16 entries of three fixes.
Entries 2p and 2p+1 are owned by port p. A good verdict names up to two fixed cells, each with the
entry it uses and its fixes, and the top writes them into the table and the entry index into the
cell's descriptor. When the cell is read out, the fixes travel with its first unit on ``egr_*`` and
the partition XORs them in before the egress FIFO. The entry is returned with ``cfg_fix_release`` when
the cell is freed, but never before a good verdict covers the cell. A cell of a dropped TLP is freed as
it is taken, so its entry goes back with that verdict.

The receive path marks an entry in use when a good verdict names it and frees it on the release. When
one cell spans two flits and both carry corrections in it, the later verdict names the same entry again
and carries all of the cell's fixes (at most three in total, or the later flit is bad).

Checkpoint and rewind
---------------------

At every flit boundary the extractor checkpoints its state: the position in the open TLP, the bytes
still to come and the cell sequence number. If the open TLP has a partial cell at the boundary, the
complete units of that cell (at most three) are kept in the checkpoint as well.

After a bad verdict the extractor returns to the checkpoint of the bad flit's start and drops every
flit until the partner's replay of the bad flit arrives (or, after a duplicate, until the next good
flit with the expected sequence). When it resumes, it first sends the kept units again, marked resent,
so that the open cell is written afresh. On the core side the bad verdict discards any incomplete
cell in the assembly buffer. The top frees the per-flit lists of both flit tags and the open TLP's
cells allocated after the checkpoint, and returns its write position to the checkpoint. A TLP that
began in an earlier good flit thus continues when the replay arrives.

For example, a 528-byte write whose cell 3 has units 12 to 14 in flit k and unit 15 in flit k+1 keeps
units 12 to 14 at the k to k+1 boundary. If flit k+1 is bad, the replay of k+1 is preceded by units 12
to 14 marked resent, and cell 3 is written whole from them and the replayed unit 15.

A corrected flit is judged when the decoder is done, a few cycles into the next flit, which runs
meanwhile from a snapshot of the state at the corrected flit's end. If the verdict is bad, the next
flit is discarded as well. Between a Nak and the replay every payload flit is out of sequence, and
the flit right after a bad one is tainted. A corrected one of these, judged late, would spoil the
flit behind it, and on a link where every flit carries a correctable error the replay would never be
taken. A corrected flit that is bad whatever the decoder finds is therefore judged when it ends,
like a clean one. That is a payload flit in UP whose sequence is not the expected one, and any flit
that is dropped, misframed or tainted. Bytes 236 and 237 carry the sequence number and the payload
and init bits, and a correction of either (S0 of its codeword, when the syndromes place the error
there) is applied to them for this decision. Such a flit gets a Nak when it is ahead and none when
it is a duplicate, and its Ack and FC fields are not used. For example, after a bad flit 20 the
partner sends flit 21 with one corrected byte and then the replay of 20. Flit 21 is judged bad when
it ends, the replay of 20 starts from the checkpoint and is accepted, and flit 20 costs one Nak. If
instead the bad flit 20 was itself corrected, the flit after it is tainted and judged bad when it
ends, so the flit after that starts clean.

The verdict entry of a corrected flit goes into the unit store as the flit ends, and its late verdict
takes its place as it leaves the store. A backlog in the store can keep that entry there past the end
of the next flit, so the partition holds the late verdicts of two flits. A corrected flit that ends
while two are held is judged bad at once and Naked, like a flit that the store refuses. That needs a
verdict entry held in the store for more than two flit times (32 cycles).

The unit store rewinds as well. It keeps the place of each flit's first unit, and a flit that closes
bad whatever its CRC says (dropped, misframed, tainted, or out of sequence) loses the units that are
still in the store. Its verdict entry takes their place. After a late bad verdict the units that the
next flit wrote from the snapshot are removed in the same way, before the head reaches them. The
flits that arrive between a Nak and the replay thus leave the store no fuller than they found it,
and the replay finds the room that the bad flit had.

The top orders cells and verdicts by flit tag. The cells of the next flit may be granted before the
verdict of this flit arrives, so the top counts the cells granted since the last verdict for each tag.
A verdict is taken after the cells of its own tag, and cells of the other tag wait until it has
arrived. The partition holds one verdict at a time, so at most two flits are mixed. A verdict whose
flit has no cells, no fixes and no restart mark changes nothing on the top. It is counted in
``BAD_FLIT_COUNT`` when bad but not queued, which bounds the verdict queue: every queued verdict but
the oldest waits for cells that the top granted, and the top grants no cell while two verdicts wait.

A verdict can name a fixed cell that was still open at the end of its flit and has not been granted.
The top holds that fix and writes it with the descriptor of the cell of that number when it is taken.
The entry belongs to the cell only once a good verdict covers the cell. A bad one frees the cell, and
the rebuilt cell takes the same fix. A restart ends the open cell for good, and the first cell of the
next TLP takes its number. The verdict of the init flit that restarts the link therefore carries the
restart mark, and when the top takes that verdict it drops the held fix and returns its entry.

Unit store
----------

The unit store sits in front of the ingress FIFO on ``pclk``. It holds 30 entries in the ingress FIFO
entry format, in three banks of ten chosen by entry address modulo 3, so that the up to three
entries written in one cycle (two units and a verdict, or the kept units of a rewind) always land in
different banks. It is read into the crossing FIFO at one entry a cycle, in order, through an output
register.

Units are admitted as they come, and the store keeps three entries free for verdicts. A write of one
or two units is taken only when it leaves three entries free, judged from a flag that assumes the
largest write of the cycle before and no read, so that the decision comes straight from a flop. The
first unit that the store refuses drops its flit: the flit's later units are refused too, its verdict
is bad and it is Naked. The store then cuts back to the flit's first unit, so the units of the flit
that are still in the store go and its verdict entry takes their place. Units of the flit that have
already left are undone by the top's rewind at the bad verdict, because nothing of a flit is
committed before its good verdict. The kept units of a rewind (at most three) are resent between
flits only when all of them fit, and until then each flit that starts is dropped at its first beat.

One accepted flit can add up to 30 entries before the next flit is checked:

* 24 units of its own bytes. The worst case is a 20-byte TLP that began at byte 232 of the previous
  flit and completes both its units in the first 16 bytes, followed by eleven 20-byte TLPs of two units
  each.
* 3 kept units when the flit is a replay after a rewind (a 68-byte TLP with 52 bytes before the
  boundary gives 3 kept units and 2 more units in the first 16 bytes, then 22 as above, 27 in all).
* Its own verdict, the verdict of the previous flit (written about five cycles into this flit), and
  the bad verdict of a dropped successor.

The store holds fewer than that because the crossing FIFO drains it while the flit arrives. A flit
that finds the store and the FIFO empty fills the FIFO's eight entries first, so with the core side
taking a unit at least every other cycle it never meets a full store. Over many flits, short TLPs
can arrive faster than the one unit a cycle that the core side takes, and the receive header cap
(Receive credits) keeps the partner from sending more of them than the store can hold. When the core
side is slower than its own rate for a whole flit (for example one-unit cells of a port whose quad is
busy with the writes of three other ports), a flit can still be refused part way through, and so can
a replay that arrives soon after. The partner replays it again at the next Nak, and no TLP is lost.

Every flit that closes writes its verdict entry, a dropped flit and the flits that follow a bad
verdict until the replay arrives included.

Ingress FIFO entries
--------------------

The ingress FIFO entry is 141 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Bits
     - Unit entry (kind = 0)
     - Verdict entry (kind = 1)
   * - [140]
     - kind
     - kind
   * - [139:12]
     - data[127:0]
     - verdict word in [117:12], zero above
   * - [11]
     - tlp_first: unit 0 of a TLP
     - 0
   * - [10]
     - tlp_last: last unit of the TLP
     - 0
   * - [9:8]
     - dwords: valid DWs in the unit minus 1
     - 0
   * - [7:3]
     - cell_seq: cell number modulo 32
     - 0
   * - [2]
     - ckpt: first unit that holds bytes of a new flit
     - 0
   * - [1]
     - flit tag: parity of the flit whose bytes the unit holds last
     - 0
   * - [0]
     - resent: a kept unit sent again after a rewind
     - 0

Cells are numbered by cell_seq in the order in which the receive path starts them, modulo 32. The
first cell after a reset of the port or of the core is cell 0, and the numbering restarts from the
checkpoint after a rewind. A cell ends at its fourth unit or at tlp_last.

Verdict word (106 bits, also carried on ``ing_verdict_word``):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [0]
     - good
   * - [1]
     - flit tag
   * - [3:2]
     - fix_cell_valid[1:0]
   * - [8:4]
     - cell_seq of fixed cell 0
   * - [13:9]
     - cell_seq of fixed cell 1
   * - [14]
     - byte-fix entry (0 or 1 of this port) used by fixed cell 0, or without fixed cell 0 the
       restart mark: the flit restarted the link
   * - [15]
     - byte-fix entry used by fixed cell 1
   * - [105:16]
     - six fixes, fix n = 3 * fixed cell + k at [16 + 15n +: 15] = {value[7:0], offset[5:0], valid}

Assembly buffer
---------------

The ingress FIFO (``FIFO_DEPTH`` entries, 8 by default, 6 to 12 allowed) feeds an assembly buffer on
``core_clk``, a ring of eight units with five cell slots. A cell asks for a lane only when it is
complete, so its units reach the SRAMs on consecutive cycles even when a flit boundary falls inside
it. The announce and grant protocol is in the interface specification.

The ring holds two four-unit cells, so for four-unit cells to run at one unit a cycle the loop from a
cell's announcement to the drive of the cell two places behind it must close in eight cycles. Three
rules keep it there:

* A unit enters a full buffer in the cycle that drives a unit out, into the place being read.
* A cell behind a held verdict is announced at once. Only the verdict waits for the cells ahead of it.
* The top asks for a lane from its input register when no request is raised and no cell is queued.

The loop is then five cycles from the announcement to the partition's grant register and three more
for the units of the cell two places ahead to enter.

Short cells need the slots instead of the ring. A flit can end fourteen one-unit TLPs, which arrive
at one a cycle. When the top grants them on successive cycles, a slot is busy for six cycles, from the
completion of its cell to the drive, so five slots let one-unit cells cross at five in every six
cycles, where two slots let them cross at two every five cycles. The top takes up to five announced
cells in its own queue.

TLPs, units and cells
=====================

Every TLP has a 16-byte header followed by its data, and its length is a multiple of 4 bytes. The
largest TLP is 16 + 4,096 bytes (65 cells).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Header byte
     - Content
   * - 0
     - type (table below)
   * - 1
     - reserved, 0
   * - 2 to 3
     - Length in DW, 10 bits: byte 2 = Length[7:0], byte 3[1:0] = Length[9:8]. 0 means 1,024 for types
       with data, and is 0 for types without.
   * - 4 to 5
     - requester ID: byte 4 = bus, byte 5 = device and function
   * - 6
     - tag
   * - 7
     - byte enables, or for a completion its status (0 success, 1 Unsupported Request)
   * - 8 to 15
     - address-routed: 64-bit address, byte 8 = addr[7:0]. ID-routed: byte 8 = target bus, byte 9 =
       target device and function, and for a completion byte 10 = completer bus, byte 11 =
       completer device and function, the rest 0.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 44

   * - Type
     - Name
     - Class
     - Routing
     - Data bytes
   * - 0x00
     - NOP
     - none
     - none
     - a 4-byte filler with no header
   * - 0x20
     - MRd
     - NP
     - address
     - 0
   * - 0x60
     - MWr
     - P
     - address
     - 4 * Length
   * - 0x04
     - CfgRd
     - NP
     - ID
     - 0
   * - 0x44
     - CfgWr
     - NP
     - ID
     - 4
   * - 0x0A
     - Cpl
     - C
     - ID
     - 0
   * - 0x4A
     - CplD
     - C
     - ID
     - 4 * Length
   * - 0x30
     - Msg
     - P
     - to upstream
     - 0

Any other type byte at a TLP start is a framing error. A TLP takes one header credit and
ceil(data bytes / 16) data credits.

A TLP starts a new unit and a new cell. Unit u holds TLP bytes 16u to 16u+15, the last unit may be
partial, and unit 0 is exactly the header. Cell n holds units 4n to 4n+3. A 16-byte TLP is one unit in
one cell, a 20-byte TLP two units in one cell, and a 4,112-byte write 257 units in 65 cells.

Shared buffer and lanes
=======================

Sixteen single-port 256 x 128 SRAMs form eight banks of two, and two banks form a quad. Quad g holds
cells g*256 to g*256+255, one per row, with one unit in each of its four SRAMs (``u_quad<g>_sram<k>``).
Each quad has four lanes. Lane i of quad g addresses SRAM (i + t) mod 4 of that quad in core cycle t,
so every SRAM is served by exactly one lane in every cycle and two accesses never meet on one SRAM.

A stream (one write stream per ingress port, one read stream per egress port) holds one lane for the
units of one cell on consecutive cycles. Unit u of a cell written from cycle t0 on lane i lands in SRAM
(i + t0 + u) mod 4, and the descriptor keeps that rotation r. A reader is given the lane that reaches
SRAM r in the cycle it starts, so the units come back in order and a partial cell costs only its own
units. Readers come before writers in a quad. Written data can be read by a read granted 8 or more
cycles after the cell's write grant.

Each quad grants at most one reader and one writer a cycle. A writer starts six slots after its
grant, so it takes the first lane whose booking ends five slots ahead (else four, else any free
lane), and that lane is kept from the readers of the quad, so that neither decision waits for the
other. A reader that goes on to its next cell asks for it one cycle after its grant, and its stream
then also ends five slots ahead, so it needs the same kind of lane. When the quad of that next cell
has only one such lane, the quad takes no writer in that cycle and the lane goes to the reader. The
egress engine names its next cell's quad a cycle ahead for this, from a register, unless more than 14
of its 20 landing places are taken, since its link then has over 15 cycles of units on the way and
the writers need the lanes more. A quad also takes no writer in the cycle after one of its readers
has waited. For example, with the bookings of the
lanes of quad 2 ending seven, eight, five and six slots ahead and reader 6 going on to a cell in quad
2, lane 2 is the only one that ends with its stream. Without the rule the writer keeps it, and reader
6 starts a slot or two late or waits, which its egress link sees as a gap.

A reader whose request holds a later cell of a TLP is urgent while no more than 16 of its landing
places are taken, because its partition cannot pause the link inside the TLP. An urgent reader that
goes on to its next cell (under the rule for naming that quad above), or one that has waited, holds
its quad for the next cycle. A held quad takes no writer, whatever its lanes, and no reader that is
not urgent. Both flags are registered, so the reader round robin gains one AND term per request and
the allocate loop none. A reader that asks late takes a lane that ends no later than its own stream
when there is one, so that it still starts in time.

On the way back, each egress port selects its word from the 16 bank output registers into an arrival
register, which the placer can put between the bank columns and the port. A unit whose turn has come
leaves from there, and any other waits in one of the port's three reorder entries, which are filled
from the arrival register. ``rd_data`` is driven from these registers through one AND-OR level, so
the arrival register costs no cycle of read latency.

Pace inside a TLP
-----------------

A port reads at most one unit a cycle, so a TLP keeps up with its link only if each of its cells
starts in the slot after the one before it ends. A reader asks for its next cell one cycle after
its grant and can be decided in that cycle or in the two after it without losing a slot, provided
its quad has a lane that ends by then. The urgent rule leaves it only two ways to lose a slot, and
no arbitration of the lane scheme avoids either.

* A quad grants one reader a cycle. When k urgent readers ask in one quad in one cycle, the last is
  decided k - 1 cycles late and loses slots from k = 4 on.
* A quad has four lanes, so it carries at most four units a cycle. While n ports with TLPs in progress
  read cells of one quad, each gets at most 4/n of the link rate, half of it when all eight do.
  Striping moves every TLP on to the next quad with each cell, so this lasts only as long as their
  cells line up quad by quad.

A reader also asks late when its landing count does not cover the cell, and at 92% lane load the
only lane left may then end one or two slots after its stream. In the workload run of the
testbench, each egress port loses 40 to 65 slots inside TLPs to waits for landing places, 65 to 100
to such late lanes, up to 14 to the round robin and up to 7 to writers, in about 5,400 cycles. A
lost slot puts the top a cycle further behind the bound of the egress protocol (Egress in the
interface specification), and the link pauses when the partition's units in hand run out.

Outside the lanes, a cell whose descriptor comes back late is asked for late. Just after a grant the
fetch of the new TLP is only a cell or two ahead of its reads, so any wait of the fetch reaches the
link. The read engine avoids two such waits. The descriptor store holds reads of a file behind queued
link and count writes (Buffer manager and descriptors), but a fetch of a later cell reads nothing that
those writes change and passes them. The cell fetch and the three lookaheads share one read register.
A read that a lookahead issues in the cycle it learns the cell, as it hands back a head or finds the
first descriptor of a head that missed it, goes first. The fetch of a TLP's first cell at its grant
comes next, then a lookahead read that the scheduler waits for, then the fetch of later cells, and
last a lookahead reading ahead, which still goes before a fetch with three cells queued. A lookahead
read that waits for its file gives the register to the fetch of a later cell while fewer than two
cells are queued. Putting the fetch ahead of the lookaheads in every case would make the scheduler
wait for its next head, and the workload run would carry about 10 per mille less.

The egress pace monitor (``make bench-egress-pace``) measures how late the top is against that
bound. With the start gate of four units in hand, the top is up to 12 slots late in ``workload``, 6
in ``reset_all`` and 7 in ``egress_burst``, above the 3 that the bound allows. The bound is only
sufficient: the link spends one beat in sixteen on the DLP, CRC and FEC bytes, and a TLP rarely
starts at the first dword of a beat, so the units in hand last longer than the bound assumes. Random TLPs of every type from all eight ports at
the credit limit are harder. There the top is up to 12 slots late, and no link paused inside a TLP in
40 runs of 30 us with every ``pclk`` 300 ppm fast or slow. With port resets one after another, link
restarts of every port at once, corrected data bytes in 40% to all of the partners' flits and 15% of
the TLPs dropped, the top is up to 13 slots late at the end of long TLPs and at most 4 within the
first 16 units of a TLP, and no link pauses. That rests on the same slack, not on a bound that the
top keeps. A quad that many ports read at once still breaks it. In the workload run of the testbench
(256 to 1,024-byte writes, at the sign-off seed and bench seeds 4 and 5), seven other ports read
cells of quad 0 in the same few cycles, the quad had
one lane free a cycle, and port 3 waited six decisions for its cell, so its link went a cycle without
a unit. Putting readers that have waited ahead of new ones in the round robin made such pauses more
frequent and cost ``egress_burst`` 22 per mille, so it is not used.

Byte fixes cost no slot. The read engine starts the lookup of a fixed cell as soon as its descriptor
is queued and holds up to two fixes, counting those still being looked up. Each value leaves with
unit 0 of its cell. A lookup takes seven cycles from the descriptor's return when the shared lookup
port is free, and up to 14 when all eight engines use it, while a later cell's descriptor comes back
only two to six cycles before the cell is asked for when the engine fetches three cells ahead. A
fixed third cell would then be asked for late, and the lanes turn a late request into more lost
slots, because its quad is no longer held for it and every lane that it can take is booked past its
stream. So while a TLP's ingress port holds a byte-fix entry, the engine fetches five cells ahead
instead of three, and it asks for the TLP's first cell only once the descriptors of the next three
cells (or of the rest of the TLP) have come back and every lookup among them has been answered, also
one that waits for a slot still held by a value of a granted cell. Each later descriptor then comes
back at least ten cycles before its cell is asked for, and 18 once the fetch is five cells ahead.
The two values always fit, because a TLP has at most two fixed cells: its ingress port owns two
entries, and every cell keeps its entry until it is read. The wait costs such a TLP about six cycles
at its start, which the link fills with NOPs. A TLP whose port holds no entry has no fixed cell, and
its read runs three cells ahead with no wait.

Quad striping
-------------

Successive cells of one TLP go to successive quads. The first cell goes to the quad with the most free
cells (the lowest index on a tie), and cell n+1 goes to the quad after the one that took cell n. If
that quad has no free cell, the cell goes to the quad with the most free cells and the striping
continues from there. A lane is granted per cell, and a reader always reads in the quad of its next
cell. A long TLP therefore uses each quad for one cell in four, in both directions.

Buffer manager and descriptors
==============================

Each quad has a free-cell pool, a 256-bit map. An allocation finds and marks the first free cell of
256 in one cycle, one allocation per pool per cycle, and a pool takes at least two frees a cycle.
The marking needs no decoded row: the first free row is the only free row with no free row below it,
so the map after an allocation keeps each free row whose "free row below" flag is set. Those flags are
ORs of the same four-way tree that finds the row, and the late allocate enters one gate before the
frees.

Descriptors live in eight two-port 128 x 64 register files (``u_desc0`` to ``u_desc7``), cell a in
file a mod 8 at row a / 8. Link and count writes use the write mask. The next field of a list's tail
is read only after another TLP has been linked behind it, so a one-cell TLP may be written with the
cell behind it in the cell queue as its next cell before its list is known (Latency budget).

The link and count writes of each egress port wait in two queues in the descriptor store and go ahead
of the ingress writes to their file. While any of them waits for its file, the store raises a
backlog flag and the queue control takes no splice. The store lies far from the splice decisions, so
each egress port registers the flag again beside its own decision, and a decision sees a waiting
write two cycles late. A splice taken in cycle t sends its writes in cycle t + 2. While every write
is made in its cycle, a queue holds at most one. A write that first waits in cycle s can then be
followed by the writes of the splices taken in cycles s - 2 to s + 1, which arrive in cycles s to
s + 3, so each queue holds five writes. A push into a full queue fires an assertion.

Reads of a file wait while a link or count write to it is queued or staged, and reads of every file
wait while any queue holds two writes, so that a read sees every such write sent two cycles before
it. A read engine's fetch of a TLP's later cells does not wait. It follows only the next field of a
cell that is not the TLP's last, which no link write touches, and takes the rotation, units, last flag
and byte-fix index, which are never written again. A row read in the cycle that it is written returns
its old word, so a fetch of a last cell that is being linked only sees an old next field, which it
does not use.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [9:0]
     - next cell
   * - [11:10]
     - rotation
   * - [13:12]
     - units in the cell minus 1
   * - [14]
     - last cell of the TLP
   * - [19:15]
     - byte-fix index: valid and a 4-bit entry
   * - [22:20]
     - ingress port (first cell of a TLP only)
   * - [31:23]
     - data credits (first cell only)
   * - [33:32]
     - class (first cell only)
   * - [41:34]
     - behind_np (first cell of a Posted TLP only, see Ordering)
   * - [49:42]
     - behind_c (first cell of a Posted TLP only)

As TLPs are extracted, the TLPs of one flit are linked into one list per destination queue, with two
flit tags in use at a time. A flit therefore has at most one list for each queue of the other seven
ports, and a list holds up to 20 TLPs (a flit ends at most 20 TLPs of 12 bytes). The ingress engine
keeps the tail of each list for its link writes, and the queue control keeps a copy of each list (head,
tail, TLP count and the head's credits) beside the egress port that it goes to. A flit's good verdict
releases the tag's lists once their descriptor writes have been made, and every egress port then
splices its own lists with one tail link each, one a cycle, the Posted list first, then the
Non-Posted list, then the Completion list. The lists for different egress ports are spliced in the
same cycle, so with no contention every list of a verdict is in its queue at most three cycles after
the release, whatever mix of queues the flit's TLPs go to. When the commit engine is still busy with
the other tag, the verdict parks its lists, which stay frozen until the engine takes them, and the top
goes on taking cells. Dropped TLPs are linked into a chain of their own, which the commit engine
walks once the lists are spliced.

Routing
=======

Any port can be the upstream port (``CONTROL.upstream``, default 0). All other ports are downstream.

* Address-routed TLPs (MRd, MWr) go to the first downstream port d, lowest index first, whose
  window holds the address. Windows are set in 1 MB granules, as the memory base and limit
  registers of a PCI-to-PCI bridge are, so only address bits 63 to 20 are compared:
  base_d[63:20] <= address[63:20] <= limit_d[63:20]. A window therefore runs from base_d with
  bits 19 to 0 cleared up to limit_d with bits 19 to 0 set. A window with base_d[63:20] above
  limit_d[63:20] is off.
* ID-routed TLPs (CfgRd, CfgWr, Cpl, CplD) go to the first downstream port d with secondary_d <= target
  bus <= subordinate_d.
* Msg goes to the upstream port.
* A TLP that matches nothing goes to the upstream port when it came from a downstream port, and is
  dropped when it came from the upstream port.

A TLP is also dropped when its destination is its own ingress port, or when the destination's link is
not up or in port reset. Each TLP is routed from its header unit with one consistent set of
configuration values (see the interface specification for a configuration write during traffic).

Drops and Unsupported Request completions
-----------------------------------------

A dropped TLP is counted in ``DROP_COUNT`` of its ingress port, its cells are freed and its credits go
straight back. The top frees every cell after the first as it takes it. The first cell is written as
the TLP's only cell and carries the drop report to the commit, so a dropped TLP costs the commit engine
one descriptor read whatever its length. A dropped Non-Posted request is answered with an Unsupported Request completion from its
ingress port's transmitter, counted in ``UR_COUNT``. The completion is a 16-byte Cpl (type 0x0A,
Length 0) with status 1 in byte 7 and the request's tag in byte 6. The request's requester ID is
copied byte for byte into bytes 4 to 5 and again, as the target ID, into bytes 8 to 9, so its bus
stays in bytes 4 and 8. Every ID field puts the bus first, as in a PCIe header, and the completer ID
names bus p, device and function 0: byte 10 = p and byte 11 = 0. For example, a CfgRd from port 6
with requester bus 0x12, device and function 0x34 and tag 0x56 is answered on port 6 with the header
bytes 0A 00 00 00 12 34 56 01 12 34 06 00 00 00 00 00. The completion needs no partner credit and is
sent between TLPs. There is no multicast.

Receive credits
===============

Each (port, class) has an allocation of header and data credits (``ALLOC_P``, ``ALLOC_NP`` and
``ALLOC_C``). The top keeps, per (port, class), the credits in use (TLPs received good and not yet
gone) and the credits granted (advertised and not yet used). When the link comes up, the limits
start at allocation minus in use, and the partition advertises them within its receive header cap
(below). Each TLP that leaves the switch, with its last cell read or
on a drop, returns its credits to its ingress port and class. Whenever in use plus granted is below
the allocation, the limit is raised by the difference, so a raised allocation is advertised at once
and returned credits beyond the allocation are absorbed. A lowered allocation therefore takes effect
as cells are freed, and nothing advertised is taken back.

Every TLP takes at most one cell for its header plus one cell for every four data credits, so an
allocation costs at most h + d/4 cells. The defaults (Posted 28 and 256, Non-Posted 8 and 8,
Completion 8 and 64) cost 92 + 10 + 24 = 126 cells a port and 1,008 for eight ports, within the 1,024
cells. Software must keep the sum within 1,024, each header allocation at most 127 and each data
allocation at most 2,047 (half the counter range). It must also keep the sum over ports of the
Non-Posted header allocations, and that of the Completion header allocations, at most 255, so that the
ordering counts below cannot overflow. A lowered allocation counts at its old value in these two sums
until the port's credits of that class in use and granted have fallen to the new value.

Receive header cap
------------------

The core side of a partition takes at most one unit a cycle, while short TLPs at the full link bring
more (1.48 units a cycle for 20-byte TLPs, 1.23 for 36-byte ones, see Sustained rates). An allocation
alone does not stop a partner from spending all its credits at the line rate, so each partition also
limits the header credits that it advertises ahead of the TLPs that have left its unit store. For
each class the header limit that goes out in the DLP is the lower of the top's limit
(``cfg_fc_hdr_limit``) and the cap limit. The cap limit is the count of the class's TLPs gone from the
store plus 24 minus the entries now in the store. It only moves forward, since an advertised limit
cannot be taken back, and it starts from zero at each data link reset, as the partner's count does.
Data credits are not capped, because TLPs longer than about 140 bytes never need more than one unit a
cycle.

A TLP counts as gone once its header unit and the good verdict of the flit that holds that unit have
entered the ingress FIFO. The partition counts header units per flit tag as they leave the store and
adds a flit's counts to the class totals when its good verdict leaves. A bad verdict drops the
counts, so a flit that is replayed is counted once, and verdicts that leave before the link is up
again after a reset are not counted.

A short TLP that arrives at the line rate adds at most one entry to the store beyond what the core
side takes in the meantime (a 52-byte TLP brings four units in 3.5 cycles, of which the core side
takes more than three). A cap limit set while the store holds s entries lets at most 24 - s more TLPs arrive,
so the store never holds more than 24 entries and the verdicts, within its 30. For example, a port
with 48 free Posted headers and an empty store lets its partner have 24 writes of 36 bytes on their
way. Once the store holds ten entries, the partner gets no limit more than 14 ahead of the writes
that have left.

When a port is idle, its partner sees min(header allocation, 24) free headers in each class and the
whole data allocation, so 24 of the 28 Posted headers at the default allocations. The other four
Posted credits cover TLPs that are past the store, in the shared buffer or on their way out. The loop
of the cap runs from the partner's flit to the store's output and back in the DLP, about 55 cycles, much
shorter than the loop of the allocation, so the cap does not lower the sustained rates. It applies to
each class on its own. When short TLPs of all three classes arrive at the line rate at once (at most
24 Posted, 8 Non-Posted and 8 Completion at the default allocations), the store holds the burst only
while the core side keeps its rate, and otherwise a flit can be refused, Naked and replayed.

Header credits and the credit loop
----------------------------------

A short TLP is one cell, and a port carries at most one cell every four cycles when every port is
busy. The header credits of a class must cover its credit loop at that rate, from the partner spending
a credit to the partner seeing it again. The partner takes credits when it builds a flit, for every
TLP that starts in it, so at the start of each flit it needs the credits of up to four 64-byte TLPs
(236 / 64 = 3.69 on average) on top of those in the loop. The loop of a TLP, in core cycles:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Worst
     - Typical
     - Measured
   * - partner builds the flit until the TLP is in its queue (flit time and latency bound)
     - 40
     - 36
     - 48
   * - queue to departure (read of the last cell granted), one TLP every four cycles
     - 20
     - 14
     - 26
   * - departure to ``cfg_fc_*`` at the partition
     - 3
     - 3
     - 3
   * - bundle handshake into ``pclk``
     - 9
     - 6
     - 6
   * - wait for the next flit that updates the class
     - 32
     - 11
     - 12
   * - update placed in a flit until the partner has it
     - 9
     - 9
     - 8
   * - total, partner building to partner seeing the credit
     - 113
     - 79
     - 104
   * - wait for the partner's next flit
     - 16
     - 8
     - 8

The measured column is the mean over the Posted credits of port 0 in the 64-byte phase of the
``credits_full_rate`` run, where the total ranges from 79 to 143 cycles. The receive path takes 12
cycles more than planned, partly because a TLP that ends in the next flit waits for that flit's
verdict and partly because the receive path does not yet meet its latency bound (Latency budget).
Queue to departure takes 12 more, because the egress link is as busy as the ingress link, so a TLP
waits behind the earlier TLPs of its flit and behind a full landing buffer.

Measured on every port, from the partner's flit to its next use of the credit, the loop is 110 to
112 cycles (118 on port 0, whose partner takes each update just after its own flit has started): 44
to 48 to the queue, 23 to 29 to departure, 3 to the limit at the partition, 6 through the handshake,
20 until the partner has the update and 8 to 9 until its next flit (21 on port 0). The credits are
not what holds the rate, though. With 48 Posted credits instead of 24 the run carries the same 896
per mille and its flits start to be dropped. The lanes are 92% loaded by one-cell 64-byte TLPs, and
a reader loses about two tries in five to other streams and a writer one in five, so each starts a
cell every 4.6 cycles on average against the 4.34 that a full link needs. The queue-to-departure and
receive steps grow with those losses, and the egress links pad 4% to 7% of their TLP bytes with
NOPs while they wait.

36-byte writes are the tightest case for the default credits. They need one TLP every four cycles
for their 61%, so 24 credits cover a loop of at most 96 cycles and 28 one of 112. We measured the loop
of every credit with 24 Posted credits, for one source writing to one destination, over 3,000 cycles,
with the partner's flits starting one and twelve cycles after it has our update. That alignment is
set when the link comes up, and the two cases are the fastest and one of the slowest that we
measured.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step (mean, core cycles)
     - Partner's flit 1 cycle later
     - Partner's flit 12 cycles later
   * - partner builds the flit until the TLP departs
     - 64.7
     - 61.2
   * - departure to the limit at the top
     - 1
     - 1
   * - top to ``pclk`` (boundary registers and handshake)
     - 6.0
     - 6.0
   * - wait for beat 14 of a flit that updates the class
     - 10.9
     - 11.5
   * - update placed in a flit until the partner has it
     - 9
     - 9
   * - wait for the partner's next flit
     - 1.7
     - 12.9
   * - total
     - 93.3
     - 101.6
   * - share of the link (per mille)
     - 628
     - 576

At the slow alignment 24 credits come back one every 101.6 / 24 = 4.2 cycles, so a cell takes more
than four cycles on average, and the slowest alignment measured makes the loop 104 cycles. The
Posted default is therefore 28 headers. The partner's alignment is not ours to choose, so the switch's own part of
the loop would have to stay within about 81 cycles, against 89 measured. The largest step runs from
the partner's flit to the departure. The TLPs of one flit reach their queue together 33 to 45 cycles
after the flit starts, because the verdict follows the flit's units through the unit store and the
assembly buffer. The queued one-cell TLPs then leave one every 3.8 cycles on average (three cycles
in 37% of cases, four in 50%, five or more in 13%), where the read engine's lookaheads allow three
(Scheduler).

A flit's TLPs reach their queue together, because one verdict splices them. A one-cell 64-byte TLP
holds its read stream for four cycles, so the TLPs of a flit depart one every four cycles, and the
n-th comes back 4(n - 1) cycles after the first. At the line rate 64-byte TLPs need 3.69 credits every
16 cycles, 0.23 a cycle. With 28 Posted credits and four of them needed at each flit start, 24 may be
in the loop, so 64-byte TLPs fill the link while the loop stays within 24 / 0.23 = 104 cycles. The
typical terms give 79 cycles, and the worst terms do not fit. The measured loop of 104 cycles and 8
more for the partner's flit let the 28 credits carry 28 / 112 = 0.25 TLP a cycle, above the 0.23 that
the link needs, so the 920 per mille that the run shows is held by the lanes (R26). Non-Posted and
Completion at 8 credits carry one TLP every 11 to 14 cycles each when they stream alone, so a port
carries any mix at one TLP every four cycles as long as Non-Posted and Completion each stay below one
TLP in 14 cycles.

Credits set only how much the partner may have in flight, not how fast it sends. A class that gets
many credits back at once is spent in a burst at the line rate, and the unit store takes that burst
(Unit store). A flit that ends many short TLPs reaches its queue within the latency bound (Latency
budget) only because the top takes its TLPs at one a cycle, and the rate above holds only while the
receive path meets that bound for the flits that the partner sends.

Data credits are not tight for short TLPs. At the line rate (14.75 bytes a cycle) a 129-cycle loop
holds 1,903 bytes, 119 data credits, against 256 for Posted.

Egress queues and ordering
==========================

There are 24 queues, one per egress port and class, each a linked list with head, tail and TLP count.
Cells are freed as their last unit is read, and the credits and cells go back to the ingress port
named in the first descriptor.

Ordering
--------

Per egress port, a Non-Posted or Completion TLP must not pass a Posted TLP committed before it. A
Posted TLP may pass both, and Non-Posted and Completion TLPs may pass each other. We enforce this by
counting, with no order numbers. Each egress port keeps two release counters, rel_np and rel_c (11
bits), and, for its newest queued Posted TLP, the counts behind_np and behind_c (8 bits).

* A Non-Posted (Completion) commit increments rel_np (rel_c) when the port has no Posted TLP queued,
  counting a granted TLP as gone, and otherwise increments behind_np (behind_c) of the newest Posted
  TLP.
* A Posted commit freezes the counts of the previous newest Posted TLP into its first descriptor, and
  the new TLP starts at zero.
* A Posted grant adds its counts to rel_np and rel_c.
* A Non-Posted (Completion) head is eligible only while rel_np (rel_c) is above zero, and its grant
  decrements the counter.

The lists that one verdict releases for one egress port are spliced Posted first, so every Non-Posted
and Completion TLP of the flit is counted behind the flit's last Posted TLP for that port, even one
extracted after it. For example, with the extraction order P1, N1, P2, N2, C1 for one port, the
splices are P1 P2, then N1 N2, then C1, and N1, N2 and C1 all wait for the grant of P2. N1 waits
longer than the rules ask, but no TLP passes an older Posted TLP, and a Posted TLP never waits for a
Non-Posted or Completion TLP. The counts of the newest Posted TLP have 8 bits and never wrap, because
every TLP that they count waits in its queue with a header credit of its source, and the Non-Posted
and the Completion header allocations each add up to 255 at most (Receive credits). No list waits
for them.

Scheduler
---------

For each egress port the scheduler checks the head TLP of each class against the partner's header and
data limits from ``sts_fc_*`` (a class without a valid limit is blocked), round-robins among the
eligible classes and deducts the credits, in one cycle. The read engine reads the TLP's cells in
order, sends the units on ``egr_*`` against its count of free places in the landing buffer, and
reports the departure when the read of the last cell is granted by the lane arbiter. While a port's
link is down its heads are taken without a credit check and their cells discarded, which frees them
and returns their credits to their sources. These discards are not counted in ``DROP_COUNT``.

A TLP that was granted before the link went down is discarded in the same way when its first cell
reaches the read engine while the link is down. The engine takes the link state for this from
``rd_discard``, which the scheduler drives in every cycle.

A TLP whose read has started when the port goes down is finished in one of two ways.

* After a port reset the partition has lost every unit that it held. While the engine sees
  ``sts_port_reset`` high it discards every cell at its head, the rest of a started TLP included, and
  that TLP departs with its last cell before ``cfg_port_clean`` rises (Port reset cleanup). None of
  its units reaches the new link.
* After a restart without a reset the top sees ``sts_link_up`` fall six to ten cycles after the
  partition, and it may have started another TLP in that time. A TLP whose first cell was already
  requested is read to its end and its units are sent, because the partition may hold its first
  units and drops the TLP only as a whole (Link initialisation). The partition drops those units and
  returns their landing places, so the read goes on at the rate of the lanes and never waits for the
  link. The TLPs behind it are discarded as their first cells come up.

For example, port 3 restarts while the top is reading a 2,048-byte write (129 units) to it at half
the link rate, with short writes and reads from three other ports queued behind it. Every source has
all its credits back 47 to 192 cycles after ``sb_link_up`` falls, however far the read had got. If
the partition kept the TLPs behind its open one for the next link instead, a restart while the top
reads a 256-byte write behind the long one would leave that write's first units behind a full
landing buffer and FIFO, so its read, and every TLP behind it, would wait until the link came back
(run 034).

A grant needs the next head of its class, whose cell and credits come from that TLP's first
descriptor, so a queue is a chain of descriptor reads. The read engine therefore keeps a lookahead for
each class, the first descriptor of the TLP behind that class's head. When the head is granted, the
engine hands that TLP back, with its class, as the class's new head in the cycle after the grant and
at once reads the descriptor of the TLP behind it. One class can thus be granted a one-cell TLP every
three cycles. The other classes are granted while one class waits for its next head, so a port whose
queues hold two or three classes can grant a one-cell TLP every two cycles. The engine hands back one
head a cycle, and a head that is ready in the same cycle as another follows one cycle later. For each
class the engine keeps the first descriptor of the head it handed back, and when that TLP is granted
with no other TLP waiting for its cells, its first cell is taken from there without a second read. A
one-cell TLP from a lookahead therefore costs one descriptor read, not two. Up to six TLPs may be
granted and not yet have their credits back. The engine passes the ingress port, class and credits of
each granted TLP from its first descriptor to the scheduler, which keeps them in one queue of six
until the credits are returned. A departure marks the oldest entry as gone, since TLPs depart in grant
order, and gone entries return their credits, one per ingress port a cycle. A lookahead may read a
descriptor before the link or count write that the queue control sends for it, so the engine snoops
those writes of its own port: a link write to the head's last cell replaces the TLP behind it, and a
count write to that TLP replaces its counts. A head that came with a splice has no lookahead behind
it, so its grant reads the chain afresh, and the next head of that class comes back about six cycles
after the grant when the fetch is idle, otherwise once the fetch reaches that head.

Egress buffer and transmit
--------------------------

Each partition has a landing buffer of five cells (20 units) on ``core_clk`` between its boundary
registers and the egress FIFO. The top reads a cell for a port only against its own count of free
places, so this loop stays in ``core_clk`` and the egress FIFO only covers its pointer loop. A unit
that finds the landing buffer empty goes straight on into the egress FIFO. The read engine shows a
read request to the lane arbiter only while the count covers the cell, and takes the places when the
read is granted. The flit builder packs TLPs into the TLP bytes, adds the DLP, the CRC and the FEC
bytes, and sends a beat on each cycle that ``pipe_tx_ready`` is high. A Nak replays from the named
sequence before any new flit.

A flit cannot pause inside a TLP, so the packer starts a TLP only when the rest of it, or the four
units after its header, are in hand, and pads the flit with NOPs until then. It counts the rest from
the header's type and Length, so a TLP of up to five units starts only when whole. The units in hand
are those that ``pclk`` sees in the egress FIFO, plus those in the landing buffer beyond the first
three. The landing count crosses as a Gray code beside the FIFO's pointers, and its first three
units are left out because a unit there reaches the packer about three cycles after one in the FIFO.
The landing buffer has to be counted because the FIFO's pointer crossing hides the units of the
last two or three cycles. While the top streams a port at its link rate, the packer sees about five
of the eight entries, so a gate on the FIFO alone waits at every TLP start even while a cell waits in
the landing buffer. For 128-byte writes from one port to one port that wait cost 3% of the link
(964 per mille), and counting the landing buffer gives 999 to 1,000 at four clock phases. The units in
hand cover three slots that the top loses before the TLP ends (Egress in the interface specification).
A larger threshold would cover more, but it holds units in the landing buffer, whose places the top
needs to keep up with the link (the loop of a place below). Where the top reads a port no faster than
its link, as in ``egress_burst``, each TLP start then waits and the link loses that time. There the
slowest port carried 980 per mille with five units and 904 with eight, against 1,000 with four. A
TLP that starts whole costs 64-byte writes at full rate 10 per mille, since they wait for their
second cell.

The landing buffer must hold every unit that is on its way while the egress FIFO is full, so its size
is the rate times the loop of a place. A place is taken in the cycle g in which the read is granted
and its stream starts. Unit u leaves the read rotator at g + 9 + u, passes the top's output register
and the partition's input register, and goes straight on into the egress FIFO when the buffer is
empty, or into the buffer otherwise. Its ``egr_unit_done`` pulse passes two more registers, so the
top sees the place free at g + 13 + u at the earliest, and the next request can be decided from a
registered flag one cycle later. A four-unit cell therefore has all its places back for a decision
at g + 17 at the earliest, and at g + 18 to g + 20 when its units wait behind others in the buffer.
The new stream starts up to two cycles after its decision, so with the wait for a lane a place is
held about 19 cycles. At that loop 12 places carry about 0.63 unit a cycle, 16 places 0.84 and 20
places 1.05, against the 0.92 that a full link needs. Twelve places would be enough only for a loop
of about 12 cycles, without the read pipeline of the shared buffer and the registers on both sides
of the boundary.

We measured the loop in the testbench's ``egress_burst`` run, where every egress port drains a full
queue of 512-byte writes: the top sees the place of unit u free 13 + u to 16 + u cycles after the
grant, and for unit 3 up to 19 cycles. The same run, and the 64-byte writes of
``credits_full_rate``, with three sizes of the buffer:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Places
     - ``egress_burst``, per egress port (per mille)
     - ``credits_full_rate``, 64-byte writes, lowest port (per mille)
   * - 16
     - 874 to 913
     - 823
   * - 18
     - 935 to 981
     - 884
   * - 20
     - 978 to 997
     - 920

The buffer holds 20 places, five cells. Each place is a 131-bit register, so the buffer has about
1,050 flip-flops more than 12 places would need. Most of the shortfall at 20 places came from readers
that go on to their next cell and found the one lane that ends with their stream kept for a writer.
With that lane given to them (Shared buffer and lanes), 20 places carry 998 to 1,000 per mille in
``egress_burst``.

Sustained rates
===============

A full link carries 236 TLP bytes every 16 cycles, 14.75 bytes a cycle. Every TLP starts a new unit,
so the units a cycle that a port must move at the full link are ceil(B/16) * 14.75 / B for a TLP of B
bytes (header included). Each port moves at most one unit a core cycle in each direction. The credits
at their defaults (Posted class, no contention) set a second limit, from the loop above for short TLPs
and from the data credits for long ones.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 16 18 20 20

   * - TLP bytes
     - Units
     - Cells
     - Units a cycle at the full link
     - Limit of one unit a cycle
     - Limit of the default credits
     - Sustained share of the link
   * - 16
     - 1
     - 1
     - 0.92
     - 100%
     - 27%
     - 27%
   * - 20
     - 2
     - 1
     - 1.48
     - 68%
     - 34%
     - 34%
   * - 32
     - 2
     - 1
     - 0.92
     - 100%
     - 54%
     - 54%
   * - 36
     - 3
     - 1
     - 1.23
     - 81%
     - 61%
     - 61% to 68% measured (below)
   * - 64
     - 4
     - 1
     - 0.92
     - 100%
     - 100%
     - 100%
   * - 128
     - 8
     - 2
     - 0.92
     - 100%
     - 100%
     - 100%
   * - 256
     - 16
     - 4
     - 0.92
     - 100%
     - 100%
     - 100%
   * - 512
     - 32
     - 8
     - 0.92
     - 100%
     - 100%
     - 100%
   * - 4,096
     - 256
     - 64
     - 0.92
     - 100%
     - 45%
     - 45%

36-byte TLPs need the whole loop of the Posted credits, 93 to 104 cycles depending on how the
partner's flits line up with ours, which 28 credits cover at one cell every four cycles (Header
credits and the credit loop). One source writing to one destination at the default allocations
carries 622 to 684 per mille of its link over the alignments measured, and the bench's
``credits_full_rate`` run reads 646 to 648 on every port at its seed, with no Nak. With 48 Posted
credits the same writes carry 610 to 674 per mille with no Nak, held by the loop of the receive
header cap and by the egress port's pace.

The short TLPs run at one TLP every four cycles (27% of the link for 16 bytes). 64-byte TLPs fill the
link when their loop stays within 104 cycles (Header credits and the credit loop), which the typical
terms give. With every term at its worst the loop is 113 cycles and the rate falls to about
24 / (113 x 0.23) = 92%. A 4,096-byte TLP needs 255 data credits, so only one fits the Posted default of 256. Its
loop is about 620 cycles (278 to arrive, 24 to its queue, 256 to read it out at the egress link rate
behind the 448 bytes of landing buffer and egress FIFO, and about 60 to return the credits), and the
port carries one every 620 cycles. Such traffic needs larger allocations on fewer ports, because two 4
KB TLPs in flight on each of eight ports would take the whole buffer (8 x 2 x 64 = 1,024 cells).

These rates hold only if the core keeps up. The top must be able to grant a port's next cell at
g + units (four-unit cells back to back give 1.0 unit a cycle against 0.92 needed, while a spacing of
units + 1 would give 0.8), and each egress port must start a one-cell TLP every four cycles, which the
lookaheads of its read engine allow in any mix of classes (Scheduler). A reader keeps that spacing
only if it gets a lane in time for every cell. Its read engine moves the next cell into its request
register in the cycle of the read grant, so the lane arbiter sees the next request one cycle later,
and a one-cell TLP handed back by a lookahead is requested without a second descriptor read.

Above the sustained rate the partner waits for credits, and nothing is lost. Where the unit rate
binds (for example 20-byte TLPs under allocations larger than the defaults, or a burst of spent
credits), the receive header cap holds the partner back before the unit store fills (Receive
credits). Only when the core side falls below its own rate, because other ports take the lanes of a
quad, can the store refuse a unit. Its flit is then dropped and Naked and the partner replays it, at
the cost of a replay round trip, but no TLP is lost and no FIFO ever overflows.

Resets
======

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Clears
     - Leaves
   * - ``core_rst_n``
     - The whole top: buffer manager, pools, queues, scheduler, credit manager, counters and the
       configuration registers. The core side of every partition. The ``pclk`` side of every
       partition, which it holds in DOWN (it is synchronised into every ``pclk``). The APB register
       block, whose written flags and copy of ``CONTROL`` and ``IRQ_ENABLE`` clear with the core's
       registers, so that software reads the defaults that are in use.
     - SRAM and register file contents, which are never read before they are written.
   * - ``pclkN_rst_n``
     - The ``pclk`` side of partition N (link state, replay, receive and transmit paths, unit store).
       The core side of partition N (both FIFO ends, the assembly and landing buffers, the UR queue
       and the bundle handshakes), which sees the reset through its own synchroniser. The top then
       cleans up the port (see Port reset cleanup).
     - The top, the other partitions and the APB block. Credits in use by TLPs from port N that are
       already committed stay counted until those TLPs leave.
   * - ``apb_rst_n``
     - The APB register block and the core end of the APB crossing handshake. The block's written
       flags clear, so the windows, bus ranges and allocations read their reset values until
       software writes them again, and its copy of ``CONTROL`` and ``IRQ_ENABLE`` returns to its
       defaults (APB registers in the interface specification).
     - The configuration registers in the core, which keep routing and credits unchanged until the
       next write, and every counter and status bit.

Both ends of every crossing are reset by the same resets: the ends inside partition N by
``pclkN_rst_n`` or ``core_rst_n``, and the two ends of the APB crossing by ``apb_rst_n`` or
``core_rst_n``. No port accepts a transfer while the logic behind it is in reset. The PIPE receive
beats are ignored in DOWN and ``pipe_tx_valid`` is low. The partition ignores ``egr_*`` and drives no
``ing_*`` while ``sts_port_reset`` is high, and the top ignores ``ing_*`` from that port. APB transfers
are refused with ``pslverr`` while the APB block is in reset, and the block is always the last domain
to leave reset, because it runs at 100 MHz. The outcome of an access in the first cycle after each
reset is in the interface specification.

Minimum lengths
---------------

Synchronous resets clear every pipeline stage on one edge, and the reset synchroniser holds a domain
in reset for at least one of its periods after the input rises, so pipelines set no length. The
synchronisers inside the crossings do. When a reset clears both ends of a crossing from source S to
destination D, the source register clears on its first edge, at most T_S after the reset asserts. Its
cleared value is safe in the second synchroniser flop three D edges later, because one edge may be
lost to metastability. The destination must still be in reset then, and it is held for at least
L + T_D. So L + T_D >= T_S + 3 T_D, that is L >= T_S + 2 T_D, in both directions of every FIFO and
bundle handshake.

* Partition crossings (``pclkN`` and ``core_clk``, FIFO pointers and bundle toggles): with the slowest
  ``pclk`` period of 1.0003 ns, L >= 1.0 + 2 * 1.0003 = 3.0006 ns.
* APB crossing (``apb_clk`` and ``core_clk``): the core end sits behind two registered reset copies
  (Clocks), so it clears at most three ``core_clk`` edges after the reset asserts, and T_S = 3 ns
  from that side. L >= max(10 + 2 * 1, 3 + 2 * 10) = 23 ns.

The copies also delay the point where the core end enters reset. A cleared toggle from the APB end can
be acted on at the third ``core_clk`` edge after the assertion at the earliest, which is the edge that
resets the core end, so no more than two copies may stand between a ``core_clk`` synchroniser and the
registers of a crossing.

The port-clean handshake sets no length. It is a level handshake held by ``sts_port_reset``, and the
link stays in DOWN until the top has finished, however short the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 16 18

   * - Reset
     - Needed
     - ``core_clk`` cycles
     - ``pclkN`` cycles
     - ``apb_clk`` cycles
     - Set by
   * - ``core_rst_n``
     - 23 ns
     - 30
     - 30
     - 3
     - APB crossing
   * - ``pclkN_rst_n``
     - 3.0006 ns
     - 4
     - 4
     - not cleared
     - partition crossings
   * - ``apb_rst_n``
     - 23 ns
     - 30
     - not cleared
     - 3
     - APB crossing

Each number is the smallest whole count of that clock's cycles that covers the need at the clock's
fastest rate (4 cycles of a ``pclk`` 300 ppm fast are 3.9988 ns). For ``core_rst_n`` and ``apb_rst_n``
the binding clock is ``apb_clk``, and 3 of its cycles (30 ns) are also 30 cycles of the 1 GHz clocks.
A reset must meet every number in its row.

Port reset cleanup
------------------

When ``pclkN_rst_n`` asserts, the partition's core side resets at once and drives ``sts_port_reset``
high (its reset value). The ``pclk`` side holds the link in DOWN from the reset until it sees
``cfg_port_clean``, and ``sts_port_reset`` follows that state. While the top sees ``sts_port_reset``
high for port N, it does the following.

* It grants no lane to port N and sends nothing on its ``egr_*``. The read engine hides its read
  request from the lane arbiter from the first cycle in which it sees ``sts_port_reset`` high. A grant
  that the arbiter decided before that still arrives within three cycles, so a request that is still
  waiting three cycles later is withdrawn and its cell freed as if discarded. Reads granted up to
  then are lost: their units are read and their cells freed as usual, but none is sent on ``egr_*``,
  even when they come back after the port has left reset. The top also resets its count of free
  landing places to 20 and its UR count to 4, and clears its cell info queue.
* It frees every uncommitted cell of port N (the open TLP's cells and the per-flit lists of both tags)
  and the port's uncommitted byte-fix entries, and clears its write position.
* It drains port N's egress queues, freeing the cells and returning the credits to their sources.
* It drops new TLPs routed to port N, counted at their ingress port, and answers Non-Posted requests
  among them with an Unsupported Request completion.

The top raises ``cfg_port_clean`` when no uncommitted cell of port N remains, both of port N's
byte-fix entries are free (a committed cell that holds one keeps it until that cell is freed, since
the partition forgets its marks in the reset), port N's egress queues are empty and every TLP granted
for port N has departed and returned its credits. A TLP departs when the read of its last cell is
granted, discarded or withdrawn, so lost reads can still be on their way when ``cfg_port_clean``
rises. For example, when ``pclkN_rst_n`` asserts as the request for a TLP's last cell is raised,
``cfg_port_clean`` can rise 9 cycles later and the partition can take ``egr_*`` again 15 cycles after
the reset, while the cell's last unit comes back 13 or 14 cycles after it. Such units are dropped
at the top, so the new link never sees them and the count of free landing places never goes above
20. The top lowers
``cfg_port_clean`` whenever ``sts_port_reset`` is low. A stale
``cfg_port_clean`` from an earlier reset falls about 10 cycles after the link leaves DOWN, while
traffic can only enter after the link has exchanged init and payload flits with the partner (more
than 32 cycles). A reset that arrives while the link is still in INIT therefore finds nothing to
clean, even if it sees the stale value.

When the link comes up again, the advertised limits are the allocation minus the credits that TLPs
from port N still hold in other queues.

Sizes and margins
=================

Partition outline
-----------------

A partition holds 30,000 cells at 0.09 to 0.15 um2 each, 2,700 to 4,500 um2, and two
``fakeram_256x128`` of 16.72 x 84.0 um = 1,404.48 um2, 2,809 um2 together. At the upper cell size the
contents are 7,309 um2, and at 54% utilisation they need 7,309 / 0.54 = 13,535 um2. Eight partitions
side by side along a die of about 3 to 1 set the width: a 114 um pitch with a 10 um channel leaves
104 um, so the height is 13,535 / 104 = 130 um. The outline is 104 x 130 um = 13,520 um2, at 54.1% with the
upper cell size and 40.7% with the lower.

The transmit half is 52 um wide and holds the two replay SRAMs facing each other across a 12 um
channel, 16.72 + 12 + 16.72 = 45.4 um. The north edge carries 596 core-side pins (ing 250, egr 206,
cfg 64, sts 65, clocks and resets 2, ``port_id`` 3, scan 6) on M5, which has 104 / 0.048 = 2,166
tracks there, so 28% of them. The south edge carries 263 PIPE pins, 12% of its tracks.

Die outline
-----------

Eight partitions of 104 um at a 114 um pitch span 7 * 114 + 104 = 902 um, and the die is 912 um wide
with 5 um at each end, leaving 10 um channels between partitions. The height is the partition row
(130 um), a 12 um channel, the SRAM row (90 um, for 84 um macros) and the 64 um logic band: 296 um. The
die is 912 x 296 um = 269,952 um2, 3.1 to 1.

The top's own area is the die less the partitions, 269,952 - 108,160 = 161,792 um2. Its 45,000 cells
take 4,050 to 6,750 um2 and its macros 16 x 1,404.48 + 8 x 280.90 = 24,719 um2, 18% to 19% in all.
The top is sized by its wires, not its cells. The eight bank columns are 12 x 84 um each, 8,064 um2
together. They hold the lane multiplexers (about 24,000 cells) and the SRAM input and output
registers (266 flops per SRAM, 4,256 in all), 2,543 to 4,238 um2, so 32% to 53%, within 54%.

Tracks across the centre line
-----------------------------

Every port bus (about 280 wires, mainly 128 bits each way) must reach every quad, so all eight cross
the centre line, 2,240 wires. They climb from the partitions on M5 and M7 and run east and west on M4
and M6. The ASAP7 kit's technology LEF gives a track pitch of 0.048 um on M4 and 0.064 um on M6. The
SRAMs block M1 to M4, so only M6 crosses the SRAM row, where the top keeps its straps off M6.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Region
     - Tracks at 100%
     - Tracks at 70%
   * - logic band, M4, 64 / 0.048
     - 1,333
     - 933
   * - logic band, M6, 64 / 0.064
     - 1,000
     - 700
   * - SRAM row, M6, 84 / 0.064
     - 1,312
     - 919
   * - total
     - 3,645
     - 2,552

The buses take 2,240 of the 2,552 tracks at 70%, 88% of them and 61% of all the tracks. Ports whose
far quad is more than about 400 um away need one more register stage in the band. That stage makes
every write reach its SRAM one slot later, so writers book their lanes one slot later too. With the
present booking, the slots of a lane in front of a writer's booking are lost whenever a writer takes
an idle lane, and one more of them lowers the lowest port's utilisation in the workload run. The stage
is not yet in the RTL, and it waits for a booking in which a reader can use those slots (design
review case R20).

Latency budget
--------------

The bound is 24 core cycles from the last beat of a TLP's last flit at the PIPE pins to the TLP's
pulse on ``sb_enq_*``, with no contention. The last TLP byte of a flit is byte 235 in beat 14, one
cycle before the last beat, and the longest path of a lone TLP is that of a four-unit last cell ending
there. Its verdict follows its units through the FIFO and is driven after them.

The table gives the planned cycle of each step for that cell and what the ``latency`` run of the
top's testbench measures. Cycle 0 is the ``core_clk`` edge that follows the ``pclk`` edge sampling
the last beat, so ``pclk`` events are rounded up to the next core edge. The
20-byte write (port 3) is a lone two-unit TLP whose cell is granted before the last beat, so only its
verdict counts. The fourteenth read is the last TLP of the flit that ends fourteen 16-byte reads, the
worst case of the run.

.. list-table::
   :header-rows: 1
   :widths: 46 9 11 17 17

   * - Step
     - Cycles
     - Cycle reached
     - 20-byte write
     - fourteenth read
   * - last TLP unit in beat 14, one beat ahead of the last beat
     - -1
     - -1
     - \-
     - beat 13
   * - PIPE input register
     - 1
     - 0
     - 0
     - 0
   * - extractor
     - 1
     - 1
     - \-
     - \-
   * - unit store
     - 1
     - 2
     - verdict 2
     - \-
   * - ingress FIFO write
     - 1
     - 3
     - verdict 4
     - unit 3
   * - synchroniser, two flops and up to one cycle of phase
     - 3
     - 6
     - \-
     - \-
   * - FIFO read into the assembly buffer
     - 1
     - 7
     - verdict 6
     - unit 7
   * - ``ing_cell_valid`` register in the partition
     - 1
     - 8
     - before the last beat
     - 8
   * - top input register, grant decided (cycle g)
     - 1
     - 9
     - before the last beat
     - 11
   * - grant to the last unit in the top input register (g + 4 + units - 1)
     - 7
     - 16
     - 1
     - 15
   * - verdict behind the last unit, in the top input register
     - 1
     - 17
     - 9
     - 16
   * - splice (descriptor writes, release of the lists, queue update)
     - 4 to 6
     - 21 to 23
     - 12
     - 21
   * - ``sb_enq_*`` output register
     - 1
     - 22 to 24
     - 13
     - 22

A lone TLP meets the bound with eleven cycles to spare. Its verdict is in the unit store two cycles
after the last beat, reaches the top's input register at cycle 9, is handed to the commit engine at
10, which releases the lists at 11, and the splice takes effect at 12.

A flit that ends many short TLPs is the hard case, because its fourteen one-cell reads arrive at one
a cycle and all wait for one verdict. The top takes them at that rate:

* The ingress engine shows the lane arbiter the cell behind its request as well (``wr_next``). In the
  cycle after a one-unit cell is granted, the request still names that cell, so the arbiter takes the
  next cell from ``wr_next`` and a port's one-unit cells are granted on successive cycles. The engine
  offers ``wr_next`` only for the first cell of a TLP, which every cell behind a one-unit cell is. It
  keeps that request raised even when a hold comes up in the meantime, because the arbiter may already
  have granted it.
* The in-order stage appends every one-cell TLP to its per-flit list in the cycle that takes the
  cell. Its descriptor is written with its next field already pointing at the cell behind it in the
  cell queue, so a TLP that joins the list whose tail was taken just before it needs no other write.
  A TLP that joins any other list sends the link to that list's tail through a second write queue,
  which the descriptor store serves beside the first. A link waits while the write that gave its
  cell a guessed next field is still queued. Longer TLPs take a second cycle for their link write.
* When no route is queued, the router's output register serves a first cell directly, so the cell is
  taken six cycles after its grant instead of seven.
* The cell queue holds ten cells. At one cell a cycle five or six of them wait for their routes, and
  ``wr_next`` is offered only while the queue also has room for the cell in the grant stage, the one
  just granted, the request and the cell behind it.

The partition pauses twice in the fourteen reads, because a cell slot is busy for six cycles, from
the completion of its cell to the drive that the top's grant starts, and there are five slots
(Assembly buffer). The last read is announced at 8, granted at 11 and taken at 17, and its verdict is
handed over at 18. The commit engine waits a cycle for the last descriptor write and releases the
lists at 20. Every egress port takes its first list at once, its scheduler applies it at 21 and
``sb_enq_*`` shows it at 22. The lists are per queue, so the fourteen TLPs make at most three lists
for one egress port, which follow at 23 and 24 (Posted, Non-Posted, Completion), whatever mix of the
queues they go to. A sixth slot would remove both pauses, and a private build with six slots and six
announced cells in the top shows the read at 21 (run 033).

FIFO pointer loops
------------------

A crossing FIFO carries a rate r if its depth covers r times its pointer loop. A write updates the
Gray write pointer, which is safe in the reader's second synchroniser flop after two read edges and up
to one more for phase. The reader pops on the next edge and updates its pointer, which returns the
same way. The loop is therefore at most 6 cycles, provided that the full and empty flags are decoded
from the synchronised pointers without a further register. A full link moves 0.922 units a cycle,
0.9224 with a ``pclk`` 600 ppm faster than ``core_clk``, so 6 * 0.9224 = 5.53 entries are in flight and
6 entries carry it. The default of 8 leaves 2.5 entries for stalls of the read side. The egress FIFO
has the same loop and the same margin, and the landing buffer takes up the top's read latency.

Lane budget
-----------

The 16 lanes move 16 units a cycle. With all eight ports busy in both directions, each of the 16
streams needs 236/256 = 0.922 units a cycle, 14.75 units a cycle in all, so the lanes are 92.2% loaded.
The remaining 1.25 lane-cycles a cycle cover arbitration. A partial cell costs only its own units, so
this budget holds for every TLP length that the unit rate allows.

SRAM clock offset
-----------------

Every SRAM and register file is clocked about 60 ps before its own input and output registers. At FF
the SRAM needs 50 ps of hold, 55 ps with the 10% derate on the typical-only model, plus 8 ps of
uncertainty, 63 ps in all. A register clocked 60 ps after the SRAM launches its data at 60 ps plus at
least 34 ps of clock-to-output (``DFFHQNx1`` at FF), 94 ps, so the hold is met with about 31 ps to spare
and no hold buffers. Clocked at the same time, the same pins would need about 29 ps more on each of the
2,208 address and write inputs of the buffer SRAMs.

At SS the address and write paths keep 1,000 - 60 (offset) - 55 (setup with derate) - 30
(uncertainty) - 90 (clock-to-output) = 765 ps for the bank multiplexer and wire. The read path gains
the 60 ps: 1,000 + 60 - 240 (218 ps access with derate) - 30 - 25 (setup) = 765 ps. These figures rest
on the typical-only SRAM models and are estimates.

IR drop
-------

The limit is 3% per rail for a cell anywhere on the die. The drops of the two levels add, because a
cell in a partition sees the top's drop to the partition's M6 supply pins plus the partition's own. We
give the top 2.0% and the partition 1.0% (14 mV and 7 mV of the 0.70 V nominal supply), because the
top grid carries the current of the whole die over about 900 um, while a partition grid carries only
its own over 130 um. The SRAMs are taken as 5 mW for each active 256 x 128 and 3 mW for each 128 x 64,
104 mW at the top and 10 mW in each partition.

Floorplan
=========

The die is 912 x 296 um. The eight partitions (104 x 130 um each, all R0) stand in a row along the
south edge at a 114 um pitch, partition N at x = 5 + 114N, with 10 um channels between them. Each has
its PIPE pins on its own south edge, receive bits in the west half and transmit bits in the east half,
in ascending bit order from west to east. Inside a partition the receive path runs up the west half
and the transmit path down the east half. The two replay SRAMs face each other across a channel of at
most 12 um on the transmit side, and the FIFOs, the unit store and the assembly and landing buffers
line the north edge under the core-side pins.

A 12 um channel runs along the top of the partition row. Above it stands the SRAM row, 90 um tall,
about 420 um wide and centred on the die (x = 246 to 666). It holds four quads, each of four SRAMs
whose pin edges face two bank logic columns of at most 12 um. A bank is an SRAM mirrored in x, a
column and an SRAM in R0, so each quad is 4 * 16.72 + 2 * 12 = 90.9 um wide. The eight descriptor
register files stand in two rows of four (33.4 x 67.2 um) between quads 1 and 2, over the centre line.
The quads and the descriptors take 397 um, and the remaining 23 um are halos between the groups.

North of the row a 64 um logic band runs the full width. It holds the boundary registers of each port
above its partition, the cell engine, the manager, the queues and the schedulers towards the centre,
and the APB block in the north-west corner beside the ``core_clk``, APB, sideband and scan pins on the
north edge. Pin placement, macro placement and blockages are scripted from these rules by query, and
every size here is derived again from the first synthesis.

The placed top does not fit this floorplan. The band above the partitions was sized for the 2,240
wires of the eight port buses, but the placed top of run 018 has 7,742 nets across the centre line
and up to 8,025 across a cut through the SRAM row, where only M6 is free over each SRAM. That is up
to 176% of the horizontal tracks, so no global route without overflow exists (design review, R2).
Most of the extra crossings are the ingress write data, which crosses the row about twice on its
way from the port registers through the engines to the quads, and combinational logic of the
engines and the lane arbiter. Either the band must grow by about 100 um, which takes the outline
to about 2.4:1, or about half of the nets that cross the row must go. Carrying each write-data bit
along the row as one buffered trunk would remove only about 960 of them.

Clock plan
==========

``core_clk`` enters at its north-west corner pin and runs as a trunk along the logic band to the
centre of the die (x = 456 um). A three-level H-tree in the band branches at x = 228 and 684, then 114,
342, 570 and 798, and its eight leaves sit at x = 57 + 114N, above the centres of the partitions. Each
leaf drops about 134 um to its partition's ``core_clk`` pin on the north edge, so the farthest sink is
about 456 + 399 + 134 = 989 um of wire from the pin. The trunk and the H-tree use LVT buffers on M6 and
M7. Local trees for the bank columns and the top logic tap the H-tree in the band.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Budget
     - ``core_clk``
     - ``pclk``
   * - pin to partition pin
     - 450 ps
     - none
   * - inside a partition
     - 120 ps
     - 350 ps
   * - margin
     - 30 ps
     - none
   * - insertion limit to any flop or macro pin
     - 600 ps
     - 350 ps
   * - skew, measured from the scheduled arrivals
     - 100 ps across the hierarchy
     - 80 ps inside each partition

Each ``pclk`` tree stays inside its partition. Every scheduled offset lies within 150 ps of the
balanced arrival. Hold buffers stay under 8% of the cell area in a partition and 10% at the top, and
SLVT cells under 35%.

Offset table
------------

Every deliberate clock offset is listed here with the path that it serves. The balanced arrival at SS
is 570 ps for ``core_clk`` (450 + 120) and 300 ps for ``pclk``. The achieved arrivals come from the
routed layouts at SS and FF, with the offset from that layout's own balanced arrival in parentheses.
The top has no routed layout yet, so its rows are not yet measured (its tree estimate is in run 014).

.. list-table::
   :header-rows: 1
   :widths: 24 28 12 12 12 12

   * - Clock pins
     - Path served
     - Offset
     - Scheduled at SS
     - Achieved at SS
     - Achieved at FF
   * - buffer SRAMs ``u_quad*_sram*``
     - hold at the SRAM inputs, read path
     - -60 ps
     - 510 ps
     - not yet measured
     - not yet measured
   * - descriptor files ``u_desc*``
     - hold at the register file inputs, read path
     - -60 ps
     - 510 ps
     - not yet measured
     - not yet measured
   * - replay SRAMs ``u_replay0``, ``u_replay1`` in each partition
     - hold at the SRAM inputs, read path
     - -60 ps
     - 240 ps
     - 212 ps (-67 from the partition's balanced 278.7 ps, run 043)
     - 157 ps (-30, run 043)
   * - PIPE transmit output registers
     - ``pipe_tx_*`` due 400 ps before the edge at the pin
     - -40 ps
     - 260 ps
     - 238 ps (-41, run 043)
     - 163 ps (-25, run 043)
   * - PIPE receive input registers
     - hold of ``pipe_rx_*`` with 0 ps minimum delay at the pin, with delay cells for the rest
     - -120 ps
     - 180 ps
     - 144 ps (-135, run 043)
     - 81 ps (-107, run 043)

Second review
=============

A second reading of the plan found six more faults. Each is closed by a rule stated above.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Case
     - Topic
     - Rule now stated
   * - S1
     - quad striping
     - Successive cells of a TLP go to successive quads, a lane is granted per cell, and a reader reads
       in the quad of its next cell (Quad striping).
   * - S2
     - ordering
     - Order numbers are replaced by release counters and behind counts, which cannot wrap
       (Ordering).
   * - S3
     - unit store
     - A flit whose unit the store refuses is dropped whole: its units still in the store are cut
       and the top rewinds those that have left (Unit store).
   * - S4
     - partial cell at a rewind
     - The complete units of the open cell at each flit boundary are kept and resent before the replay
       (Checkpoint and rewind).
   * - S5
     - header credits
     - Each class has its own allocation, and the Posted default of 28 covers the measured loop of up
       to 104 cycles at one TLP every four cycles (Header credits and the credit loop). The partition caps
       the header credits ahead of its unit store's output instead of those in flight through the
       switch, which keeps a burst within the store over a loop of about 55 cycles (Receive
       credits).
   * - S6
     - port reset cleanup
     - The top frees the port's uncommitted cells and byte-fix entries, clears its write position and
       drains its queues before it raises ``cfg_port_clean`` (Port reset cleanup).
