======================
Grasswren-SW interface
======================

This is what the switching core shows at its ports and registers: the pins of ``grasswren`` and of
its hardened partition ``port_partition``, the protocols across the partition boundary, the APB
register map and the sideband outputs. Formats (flits, TLPs, the verdict word) and the rules behind
them are given once in the specification (Grasswren-SW specification), and this document refers to
its sections by title. The last sections give the outcome wherever two requests can meet on one
address or resource, and what an access sees in the first cycle after each reset.

Top ports
=========

``grasswren`` has the ports below. N runs from 0 to 7. An asynchronous reset may assert at any time
and is released through a synchroniser in every domain that it clears.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low (see Resets in the specification)
   * - ``apb_clk``
     - 1
     - in
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_clk``
     - byte address, bits [1:0] ignored
   * - ``apb_psel``
     - 1
     - in
     - ``apb_clk``
     - select
   * - ``apb_penable``
     - 1
     - in
     - ``apb_clk``
     - access phase
   * - ``apb_pwrite``
     - 1
     - in
     - ``apb_clk``
     - 1 for a write
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_clk``
     - read data, valid with ``apb_pready`` in the access phase
   * - ``apb_pready``
     - 1
     - out
     - ``apb_clk``
     - transfer completes
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_clk``
     - transfer refused (reset only)
   * - ``sb_irq``
     - 1
     - out
     - ``core_clk``
     - interrupt, OR of ``IRQ_STATUS & IRQ_ENABLE``
   * - ``sb_link_up``
     - 8
     - out
     - ``core_clk``
     - bit p: link of port p is up
   * - ``sb_enq_valid``
     - 8
     - out
     - ``core_clk``
     - bit p: a splice into a queue of egress port p
   * - ``sb_enq_class``
     - 16
     - out
     - ``core_clk``
     - [2p+1:2p]: class of that splice
   * - ``sb_enq_count``
     - 32
     - out
     - ``core_clk``
     - [4p+3:4p]: TLPs in that splice, 1 to 15
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode: holds reset synchronisers and clock gates
   * - ``scan_in``
     - 20
     - in
     - shift
     - chain inputs: 0 to 7 ``pclk`` chain of partition N, 8 to 15 ``core_clk`` chain through
       partition N and a top segment, 16 to 18 top ``core_clk``, 19 ``apb_clk``
   * - ``scan_out``
     - 20
     - out
     - shift
     - chain outputs, same order (tied low in RTL, stitched after synthesis)
   * - ``pclkN``
     - 1
     - in
     -
     - PIPE clock of port N, 1.0 GHz +/-300 ppm
   * - ``pclkN_rst_n``
     - 1
     - in
     - async
     - reset of port N's link layer, active low
   * - ``pipeN_rx_data``
     - 128
     - in
     - ``pclkN``
     - receive beat, flit bytes in the order of the flit layout
   * - ``pipeN_rx_valid``
     - 1
     - in
     - ``pclkN``
     - the beat is valid
   * - ``pipeN_rx_start``
     - 1
     - in
     - ``pclkN``
     - the beat is beat 0 of a flit (with valid)
   * - ``pipeN_tx_data``
     - 128
     - out
     - ``pclkN``
     - transmit beat
   * - ``pipeN_tx_valid``
     - 1
     - out
     - ``pclkN``
     - the beat is valid
   * - ``pipeN_tx_start``
     - 1
     - out
     - ``pclkN``
     - the beat is beat 0 of a flit
   * - ``pipeN_tx_ready``
     - 1
     - in
     - ``pclkN``
     - the PHY takes the beat

PIPE receive. A flit is the 16 valid beats that begin with a beat with ``pipe_rx_start`` high. Cycles
with ``pipe_rx_valid`` low may fall between beats. A start before 16 beats ends the interrupted flit
as bad, and valid beats outside a flit are ignored.

PIPE transmit. The outputs are registered. A beat is taken on each rising edge of ``pclk`` at which
``pipe_tx_valid`` and ``pipe_tx_ready`` are both high, and the outputs hold while ``pipe_tx_ready`` is
low. In DOWN ``pipe_tx_valid`` is low. In every other state the partition sends a continuous stream of
flits, idle flits when it has nothing else.

Port timing
-----------

All budgets are in the ``func`` mode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Budget
   * - ``pipeN_rx_*``
     - valid 350 ps after the ``pclkN`` edge at the pin, minimum 0 ps, timed at the pin
   * - ``pipeN_tx_*``
     - due 400 ps before the ``pclkN`` edge at the pin, minimum 0 ps, timed at the pin
   * - ``apb_p*`` inputs
     - 4.0 ns after ``apb_clk``
   * - ``apb_p*`` outputs
     - 4.5 ns before ``apb_clk``
   * - ``sb_*``
     - 500 ps before ``core_clk``

Partition ports
===============

``port_partition`` is one module with eight identical instances (``u_port0`` to ``u_port7``) and no
parameter overrides. Its PIPE ports are on its south edge and everything else on its north edge.
Every boundary port is registered inside the partition, and the top registers the other side.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``pclk``, ``pclk_rst_n``
     - 1, 1
     - in
     -
     - PIPE clock and its reset
   * - ``pipe_rx_data``, ``pipe_rx_valid``, ``pipe_rx_start``
     - 128, 1, 1
     - in
     - ``pclk``
     - as ``pipeN_rx_*``
   * - ``pipe_tx_data``, ``pipe_tx_valid``, ``pipe_tx_start``
     - 128, 1, 1
     - out
     - ``pclk``
     - as ``pipeN_tx_*``
   * - ``pipe_tx_ready``
     - 1
     - in
     - ``pclk``
     - as ``pipeN_tx_ready``
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - in
     -
     - core clock and reset
   * - ``ing_cell_valid``
     - 1
     - out
     - ``core_clk``
     - a cell is complete (one-cycle pulse)
   * - ``ing_cell_units``
     - 2
     - out
     - ``core_clk``
     - units in the cell minus 1
   * - ``ing_cell_first``
     - 1
     - out
     - ``core_clk``
     - cell 0 of a TLP
   * - ``ing_cell_last``
     - 1
     - out
     - ``core_clk``
     - last cell of the TLP
   * - ``ing_cell_seq``
     - 5
     - out
     - ``core_clk``
     - cell number modulo 32
   * - ``ing_cell_ckpt``
     - 1
     - out
     - ``core_clk``
     - the cell holds the first unit with bytes of a new flit
   * - ``ing_cell_flit``
     - 1
     - out
     - ``core_clk``
     - flit tag of its last unit
   * - ``ing_cell_resent``
     - 1
     - out
     - ``core_clk``
     - the cell starts with units resent after a rewind
   * - ``ing_grant``
     - 1
     - in
     - ``core_clk``
     - the top takes the oldest announced cell (one-cycle pulse)
   * - ``ing_valid``
     - 1
     - out
     - ``core_clk``
     - a unit is on ``ing_data``
   * - ``ing_data``
     - 128
     - out
     - ``core_clk``
     - unit data
   * - ``ing_verdict_valid``
     - 1
     - out
     - ``core_clk``
     - a flit verdict (one-cycle pulse)
   * - ``ing_verdict_word``
     - 106
     - out
     - ``core_clk``
     - verdict word (Ingress FIFO entries in the specification)
   * - ``egr_valid``
     - 1
     - in
     - ``core_clk``
     - a unit is on ``egr_data``
   * - ``egr_data``
     - 128
     - in
     - ``core_clk``
     - unit data, without byte fixes applied
   * - ``egr_last``
     - 1
     - in
     - ``core_clk``
     - last unit of the TLP
   * - ``egr_dwords``
     - 2
     - in
     - ``core_clk``
     - valid DWs in the unit minus 1
   * - ``egr_cell_start``
     - 1
     - in
     - ``core_clk``
     - unit 0 of a cell, carries the cell's fixes
   * - ``egr_fix_valid``
     - 3
     - in
     - ``core_clk``
     - bit k: fix k is valid
   * - ``egr_fix_offset``
     - 18
     - in
     - ``core_clk``
     - [6k+5:6k]: byte offset of fix k in the cell
   * - ``egr_fix_value``
     - 24
     - in
     - ``core_clk``
     - [8k+7:8k]: XOR value of fix k
   * - ``egr_unit_done``
     - 1
     - out
     - ``core_clk``
     - one landing-buffer place freed (one-cycle pulse)
   * - ``egr_ur_valid``
     - 1
     - in
     - ``core_clk``
     - request for an Unsupported Request completion (one-cycle pulse)
   * - ``egr_ur_requester``
     - 16
     - in
     - ``core_clk``
     - requester ID of the request, [7:0] bus, [15:8] device and function
   * - ``egr_ur_tag``
     - 8
     - in
     - ``core_clk``
     - tag of the request
   * - ``egr_ur_done``
     - 1
     - out
     - ``core_clk``
     - one UR completion has entered the egress FIFO (one-cycle pulse)
   * - ``cfg_fc_hdr_limit``
     - 24
     - in
     - ``core_clk``
     - [8c+7:8c]: our header credit limit of class c
   * - ``cfg_fc_data_limit``
     - 36
     - in
     - ``core_clk``
     - [12c+11:12c]: our data credit limit of class c
   * - ``cfg_fc_valid``
     - 1
     - in
     - ``core_clk``
     - the limits are valid and may be advertised, must be low while ``sts_link_up`` is low
   * - ``cfg_fix_release``
     - 2
     - in
     - ``core_clk``
     - bit e: byte-fix entry e of this port is returned (one-cycle pulse)
   * - ``cfg_port_clean``
     - 1
     - in
     - ``core_clk``
     - the top has cleaned up after a port reset (level)
   * - ``sts_fc_hdr_limit``
     - 24
     - out
     - ``core_clk``
     - the partner's latest header limit per class
   * - ``sts_fc_data_limit``
     - 36
     - out
     - ``core_clk``
     - the partner's latest data limit per class
   * - ``sts_fc_valid``
     - 3
     - out
     - ``core_clk``
     - bit c: the partner's limits of class c are valid
   * - ``sts_link_up``
     - 1
     - out
     - ``core_clk``
     - the link is in UP
   * - ``sts_port_reset``
     - 1
     - out
     - ``core_clk``
     - the link is held in DOWN after a reset (level, reset value 1)
   * - ``port_id``
     - 3
     - in
     - static
     - port number, tied to N for ``u_portN``
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - shift, static
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - shift
     - chain 0 on ``pclk``, chain 1 on ``core_clk``

Boundary protocols
==================

All cycle numbers in this section are ``core_clk`` cycles. Every boundary signal passes through an
output register on one side and an input register on the other, so a value driven in cycle t is seen
by the receiving logic in cycle t + 2.

Ingress (ing_*)
---------------

The partition announces each complete cell with a one-cycle pulse on ``ing_cell_valid`` and its info,
in the order in which the cells were started. It may have at most five cells announced and not yet
granted, and it counts a cell as granted when ``ing_grant`` is in its input register. Each
``ing_grant`` pulse takes the oldest announced cell.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - g
     - the top decides the grant
   * - g + 2
     - ``ing_grant`` in the partition's input register
   * - g + 3
     - unit 0 in the partition's output register, ``ing_valid`` high
   * - g + 4 + u
     - unit u in the top's input register, for u = 0 to units - 1 on consecutive cycles

The top grants a port again no earlier than g + units, so the units of successive cells never
overlap. A port carries a full link only if the top can grant four-unit cells at exactly that spacing.

A verdict is sent with a one-cycle pulse on ``ing_verdict_valid`` and its word on ``ing_verdict_word``.
The partition drives it only after every unit of every cell ahead of it in receive order has been
driven, so it reaches the top no earlier than the cycle after their last unit. The cells of every TLP
that ended in the flit are ahead of its verdict. Units of later cells may follow the verdict, and the
top tells them apart by the flit tag of their cell. ``ing_*`` carries no DW count per unit, and the top
takes a TLP's length from the type and Length of its header unit.

While ``sts_port_reset`` is high the partition drives no ``ing_*`` pulse, and the top ignores
``ing_*`` from that port.

Egress (egr_*)
--------------

The top sends the units of one TLP in order, the units of each cell on consecutive cycles, and never
interleaves two TLPs on one port. ``egr_cell_start`` marks unit 0 of each cell and carries the cell's
fixes. Fix k XORs ``egr_fix_value[8k+7:8k]`` into byte ``egr_fix_offset[6k+3:6k]`` of unit
``egr_fix_offset[6k+5:6k+4]`` of the cell, and the partition applies it as the unit moves from the
landing buffer into the egress FIFO. ``egr_dwords`` is 3 on every unit but the last of a TLP.

The landing buffer holds 20 units. The top keeps its own count of free places, which starts at 20. It
starts reading a cell only when the count covers the cell's units, subtracts them when it starts, and
adds one for every ``egr_unit_done`` pulse in its input register. The partition pulses
``egr_unit_done`` once for every unit that it moves into the egress FIFO.

The partition starts a TLP on its link only when the rest of the TLP, or the four units after its
header, are in hand, and it fills the flit with NOPs until then. Units in hand are those in its egress
FIFO and those in its landing buffer beyond the first three. It counts the rest from the header's
type and Length. A unit on ``egr_*`` reaches its beat about six cycles later, and the
link takes up to one unit a cycle. ``pipe_tx_valid`` stays high inside a TLP when the top sends unit u
of every TLP no later than cycle f + u + 3, where f is the cycle of the TLP's first unit on
``egr_valid``. The cycles in which the top's count of free places does not cover the next cell are
not counted, since the landing buffer then holds more than the link needs for them.

The top fetches the descriptors of a TLP's later cells about ten cycles ahead of them and looks up
their byte fixes before they are due, so it asks for each later cell in the cycle after the grant of
the cell before it, or as soon as its count of free places covers the cell. A TLP with fixed cells
thus keeps the same pace as one without, although a TLP whose ingress port holds a byte-fix entry
can start a few cycles later (Pace inside a TLP in the specification). What remains of the top's
lateness comes from the lanes, which it grants to later cells ahead of the other readers and the
writers of their quad. A quad grants one reader a cycle and has four lanes, so the last of k urgent
readers is decided k - 1 cycles late, a reader can find every lane of its quad booked one or two
slots past its stream, and while n ports read cells of one quad (n above 4) each is read at no more
than 4/n of the link rate. Over a long TLP the single slots add up, and the link's own slack covers
them, since it carries no TLP bytes in the last 20 bytes of every flit. In the testbench, and in
random traffic with port resets, link restarts, corrected bytes in up to every flit and dropped
TLPs, units came at most three cycles past f + u + 3 + floor(u/16), and only where three or more
ports read cells of one quad in the same cycles. Such contention can put unit 8 of a TLP five or six
cycles late, more than the units in hand cover, so the link can pause inside the TLP. It does so in
the workload window of the testbench, where eight ports read cells of quad 0 in the same few cycles
and port 3 is served last.

Unsupported Request completions are requested on ``egr_ur_*`` from the ingress port of the dropped
request. The top keeps a count that starts at 4, sends a request only when the count is above zero,
subtracts one per request and adds one per ``egr_ur_done``. The partition builds the 16-byte
completion (Drops and Unsupported Request completions in the specification), puts it into the egress
FIFO between two TLPs and then pulses ``egr_ur_done``. While the count is zero, a dropped Non-Posted
request waits in its ingress port's commit, and that port's later verdicts wait behind it. UR
completions leave a port in the order of their requests.

While ``sts_port_reset`` is high the partition ignores every ``egr_*`` input and pulses neither
``egr_unit_done`` nor ``egr_ur_done``. The top sends nothing to the port and resets its two counts to
20 and 4. Let r be the first cycle in which ``sts_port_reset`` is high in the top's input register.
From r on the top requests no lane for the port, and after r its output register holds no unit of a
read granted before r + 3, also when the unit comes back after ``sts_port_reset`` has fallen. A read
request that has no grant by r + 3 is withdrawn once the reads in flight have come back. The cells
of both are freed.

When ``sts_link_up`` falls without a reset, let l be the first cycle in which it is low in the top's
input register. A TLP whose first cell the top has not requested before cycle l + 1 is discarded,
and none of its units is sent. A TLP whose first cell was requested earlier is sent to its last
unit. The rule holds for every TLP whose first cell comes up from l + 1 until the cycle after
``sts_link_up`` is seen high again.

From the data link reset of a restart the partition drops every unit that leaves its egress FIFO,
until its link is UP and the TLP that it is dropping has ended. It still takes every unit on
``egr_*`` and pulses ``egr_unit_done`` as each moves into the FIFO, so the top's count of free places
keeps moving while the link is down, and a TLP sent to its last unit never waits for the link. No
unit of a TLP that the partition held at the restart, or took while its link was down, reaches the
link that comes up, and no TLP reaches it in part.

.. list-table:: A read in progress when the port goes down
   :header-rows: 1
   :widths: 22 39 39

   * - Event
     - Started TLP (first cell requested)
     - TLP granted, first cell not yet requested
   * - ``pclkN_rst_n``
     - Every later cell discarded from r on. Reads granted before r + 3 are lost. The TLP departs with
       its last cell, before ``cfg_port_clean`` rises.
     - Discarded whole from r on, departs with its last cell.
   * - Restart, ``sts_link_up`` falls
     - Read and sent to its last unit. The partition drops it.
     - Discarded whole from l + 1 on, departs with its last cell.

Configuration and status (cfg_*, sts_*)
---------------------------------------

The partition carries ``cfg_fc_*`` into ``pclk`` as one bundle through a request and acknowledge
handshake, so the flit builder always sees a consistent set of limits. The header limit that it
sends for a class is the lower of ``cfg_fc_hdr_limit`` and its receive header cap (Receive header cap
in the specification), so a class whose allocation is above 24 headers shows the partner at most 24
free headers. A
change reaches the ``pclk`` side within 12 cycles (one handshake round trip of at most 8 cycles that
may already be running, then its own delivery). After a data link reset the partition advertises no
limit until ``cfg_fc_valid`` has reached the ``pclk`` side low, so the first limits sent on the new
link are those that the top raises it with. Each bit of ``cfg_fix_release`` crosses on a
toggle synchroniser of its own, which turns the pulse into a change of level and back into one pulse
on ``pclk``. An entry is used again only after its release, so two releases of one entry never meet in
the crossing.

``sts_fc_*`` and ``sts_link_up`` come back from ``pclk`` in the same way. The partner's limits of a
class are valid from the first good flit that carries them until the data link resets. In INIT1 only
init flits count, since a partner that has not yet seen the restart still sends the old link's limits.

``sts_port_reset`` and ``cfg_port_clean`` form the port-clean handshake. ``sts_port_reset`` rises when
either reset reaches the partition's core side (it is the reset value) and stays high until the
``pclk`` side has seen ``cfg_port_clean`` and left DOWN. The top raises ``cfg_port_clean`` after its
cleanup and lowers it whenever it sees ``sts_port_reset`` low (Port reset cleanup in the
specification). The cleanup ends when every TLP granted for the port has departed, that is when the
read of its last cell has been granted, discarded or withdrawn, and lost reads may still be on their
way then.

APB registers
=============

The register block is an APB3 slave on ``apb_clk`` with 32-bit registers at 12-bit byte addresses.
Reads of ``ID``, ``CONTROL`` and ``IRQ_ENABLE``, writes to ``ID`` and ``LINK_STATUS``, and every
access to an unmapped address complete in the second access cycle, without the handshake. Every other
transfer crosses into ``core_clk`` through a handshake, and ``apb_pready`` is low for several cycles
of it. A write completes when the core side has acknowledged it, and takes effect in the
core then. The windows, bus ranges and allocations (``MEM_*``, ``BUS_RANGE`` and ``ALLOC_*``) are held
only in the core, and the block keeps a written flag for each of them, which it sets when a write to
the register completes. A read of one of them returns the core's value through the handshake when
its flag is set, and the reset value of the register when it is clear. The block answers reads of
``ID`` itself, and of ``CONTROL`` and ``IRQ_ENABLE`` from a copy of its own beside the core's. Status
registers and counters live in the core and are read through the handshake.

Both resets clear the flags and the block's copy. After an ``apb_rst_n`` alone the core keeps
routing and advertising credits with its values, while software reads the reset values of these
registers until it writes them again, as it would after a reset of the whole switch. For example,
after a ``BUS_RANGE`` write of 0x0000_4321 to port 3 and an ``apb_rst_n``, the register reads
0x0000_00FF, and port 3 still takes the buses 0x21 to 0x43.

``apb_pslverr`` is 1 only for a transfer refused because of a reset. Unmapped addresses read 0 and
ignore writes, with ``apb_pslverr`` = 0. Reserved bits read 0 and ignore writes. A write to a read-only
register does nothing, except for the counters, where any write clears the count. Counters are 32
bits and wrap.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 16 36

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4757_5357
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [2:0] upstream port
   * - 0x008
     - ``LINK_STATUS``
     - RO
     - 0
     - [7:0] link up per port
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [7:0] link state changed per port, [15:8] drop count changed per port
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [15:0] enables for ``IRQ_STATUS``
   * - 0x100 + 0x40p
     - ``MEM_BASE_LO``
     - RW
     - 0xFFF0_0000
     - [31:20] window base [31:20] of port p
   * - 0x104 + 0x40p
     - ``MEM_BASE_HI``
     - RW
     - 0xFFFF_FFFF
     - window base [63:32]
   * - 0x108 + 0x40p
     - ``MEM_LIMIT_LO``
     - RW
     - 0
     - [31:20] window limit [31:20]
   * - 0x10C + 0x40p
     - ``MEM_LIMIT_HI``
     - RW
     - 0
     - window limit [63:32]
   * - 0x110 + 0x40p
     - ``BUS_RANGE``
     - RW
     - 0x0000_00FF
     - [7:0] secondary bus, [15:8] subordinate bus
   * - 0x114 + 0x40p
     - ``ALLOC_P``
     - RW
     - 0x0001_001C
     - [7:0] header credits (28), [19:8] data credits (256)
   * - 0x118 + 0x40p
     - ``ALLOC_NP``
     - RW
     - 0x0000_0808
     - [7:0] header credits (8), [19:8] data credits (8)
   * - 0x11C + 0x40p
     - ``ALLOC_C``
     - RW
     - 0x0000_4008
     - [7:0] header credits (8), [19:8] data credits (64)
   * - 0x120 + 0x40p
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - TLPs dropped from ingress port p
   * - 0x124 + 0x40p
     - ``BAD_FLIT_COUNT``
     - RO, write clears
     - 0
     - flits of port p judged bad, each of the flits between a bad flit and its replay included
   * - 0x128 + 0x40p
     - ``UR_COUNT``
     - RO, write clears
     - 0
     - UR completions requested for port p

Windows are set in 1 MB granules. Bits [19:0] of ``MEM_BASE_LO`` and ``MEM_LIMIT_LO`` are reserved,
and the window of port p holds every address whose bits [63:20] lie between those of its base and its
limit, both included (Routing in the specification). For example, a base of 0x0000_0010_8000_0000 and
a limit of 0x0000_0010_80F0_0000 give a window of 16 MB from 0x0000_0010_8000_0000 to
0x0000_0010_80FF_FFFF.

The defaults leave every window and bus range off (base above limit, secondary above subordinate), so
after reset every TLP from a downstream port goes upstream and every address-routed or ID-routed TLP
from the upstream port is dropped. ``IRQ_STATUS`` bit p is set when ``sb_link_up[p]`` changes, and bit
8+p when ``DROP_COUNT`` of port p increments. The limits on allocations are in Receive credits in the
specification.

Sideband outputs
================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Output
     - Behaviour
   * - ``sb_enq_valid[p]``
     - High for one cycle, from the output register, in the cycle after a splice into a queue of egress
       port p takes effect. A port takes at most one splice a cycle, and a splice of more than 15 TLPs
       is taken as two splices in successive cycles.
   * - ``sb_enq_class[2p+1:2p]``
     - class of that splice (0 P, 1 NP, 2 C), valid with ``sb_enq_valid[p]``
   * - ``sb_enq_count[4p+3:4p]``
     - number of TLPs in that splice, 1 to 15, valid with ``sb_enq_valid[p]``
   * - ``sb_link_up[p]``
     - the link of port p is up
   * - ``sb_irq``
     - OR of ``IRQ_STATUS & IRQ_ENABLE``

The latency of a TLP runs from the ``core_clk`` edge at or after the ``pclk`` edge that samples the
last beat of its last flit, to the ``core_clk`` edge that samples its ``sb_enq_valid`` pulse. The bound
and its budget are in Latency budget in the specification.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Readers and writers want lanes of one quad in one cycle
     - At most one reader and one writer a cycle are granted per quad, the writer because its pool
       allocates one cell a cycle. A reader of a later cell of a TLP with no more than 16 of its
       landing places taken is urgent. The writer's lane is kept from the readers, except that a
       quad takes no writer in the cycle after one of its readers waited, nor in a cycle in which a
       reader that goes on to its next cell, with no more than 14 of its landing places taken,
       needs the quad's only lane that ends with its stream or is urgent. Readers take the other
       lanes. In the cycle after an urgent reader waited, and in the cycle in which an urgent reader
       goes on to the quad as above, the quad takes no reader that is not urgent. Among readers,
       and among writers, a round robin per quad decides, starting after the port served last. A
       writer that is not granted keeps its request and is served within eight of its quad's writer
       grants.
   * - A writer's preferred quad has no free cell
     - The cell goes to the quad with the most free cells, the lowest index on a tie (Quad striping in
       the specification).
   * - Allocation and free in one pool in one cycle
     - Both take effect. A cell freed in cycle t can be allocated from cycle t + 1, never in t.
   * - More than two frees for one pool in one cycle
     - Two are taken and the others wait on ``free_ready``, the lowest requester first.
   * - Two splices into one queue, or into two queues of one egress port, in one cycle
     - One is taken a cycle, the lowest ingress port first. Each splice is atomic: its TLPs stay
       together and in extraction order in the queue.
   * - The TLPs that one verdict releases
     - Each queue takes them as one splice. The splices for different egress ports are taken in the
       same cycle, and those for one egress port in successive cycles, Posted first, then
       Non-Posted, then Completion.
   * - A link write and a read of the same descriptor
     - A read issued two or more cycles after the link write sees the new value. A read in the same or
       the next cycle sees the old value.
   * - A buffer read of a cell and its write
     - A read granted eight or more cycles after the cell's write grant returns the written data. The
       queues never offer a cell earlier, because a cell is committed only after its last unit is
       written.
   * - A byte-fix entry released and used again
     - Never in one cycle. The receive path reuses an entry only after the release has crossed into
       ``pclk``, many cycles after the top freed it.
   * - A credit deduction and a partner limit update for one class in one cycle
     - Both take effect.
   * - A TLP arrival and a credit return for one (port, class) in one cycle
     - Both take effect, and the advertised limit follows Receive credits in the specification.
   * - An APB write to a configuration register in use
     - The core takes the whole register in one cycle, and every TLP is routed in one cycle from
       one set of values. A TLP is therefore routed with either the old or the new value of each
       register, never a mix of bits. A 64-bit window is two registers, so a TLP routed between the
       writes of its halves sees one new and one old half, and software that moves a window must first
       stop the traffic that it routes. A new ``CONTROL.upstream`` applies to TLPs routed after it,
       and TLPs already queued stay where they are. A lowered allocation takes effect as cells are
       freed.
   * - A counter write and an increment in one cycle
     - Both take effect in that order: the count reads 1.
   * - An ``IRQ_STATUS`` write of 1 and a new event on the same bit in one cycle
     - The event wins and the bit stays set.
   * - A reset during an APB transfer
     - The transfer completes with ``apb_pslverr`` = 1 when the block's reset reaches it.
       ``apb_pready`` and ``apb_pslverr`` change only on ``apb_clk`` edges. Both are 1 from the
       first ``apb_clk`` edge after either reset asserts in ``apb_clk``, or from the second when
       the assertion falls close to the first. An answer driven before that edge is sampled as it
       was driven. A write has taken effect in the core exactly when the core side had
       acknowledged it before the reset reached the core end of the crossing, and it never takes
       effect in part. A ``core_rst_n`` returns every register to its default in any case, and an
       ``apb_rst_n`` clears the block's written flags and its copy of ``CONTROL`` and
       ``IRQ_ENABLE``.
   * - A ``pclkN_rst_n`` during an APB transfer
     - The transfer is not affected. The registers of port N keep their values.
   * - A read request of port N and ``sts_port_reset`` of port N in one cycle
     - The request is refused from the first cycle in which ``sts_port_reset`` is high in the top's
       input register. A grant decided before then still comes within three cycles and its read is
       lost. A request without a grant by then is withdrawn, and its cell is freed.

First access after a reset
==========================

Each reset synchroniser releases on the second rising edge of its clock at which the reset input is
sampled high, called edge 2 below. The domain is in reset up to and including edge 2, and edge 3 is
its first working edge. The top's own ``core_clk`` registers take the reset through two registered
copies after the synchroniser, so they are in reset up to and including edge 4 of ``core_clk`` and
work from edge 5, while the partitions' core sides work from edge 3.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - First access
   * - ``apb_rst_n``
     - A transfer whose access phase is sampled on or before edge 2 of ``apb_clk`` completes at once
       with ``apb_pslverr`` = 1, so an access in the first cycle after the reset is refused. A
       transfer whose setup phase is sampled on edge 2 ends in its first access cycle with
       ``apb_pslverr`` = 1. A transfer whose setup phase is sampled on edge 3 or later is served
       normally. The core end is
       out of reset long before, because it runs ten times faster.
   * - ``core_rst_n``
     - The APB block is reset with the core, so APB transfers behave as after ``apb_rst_n`` and read
       the defaults. Every partition shows ``sts_port_reset`` high, the top raises ``cfg_port_clean``
       for every port, and each link goes from DOWN to INIT1. PIPE beats are ignored until then.
   * - ``pclkN_rst_n``
     - APB transfers are not affected. Port N's receive beats are ignored and ``pipeN_tx_valid`` is
       low until the top has raised ``cfg_port_clean`` and the link has reached INIT1. On the
       boundary, the first cycle after the partition's core side leaves reset still has
       ``sts_port_reset`` high, so no ``ing_*`` or ``egr_*`` transfer happens in it.
