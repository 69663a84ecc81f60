Run 022: partition registers renamed, merged and re-encoded by synthesis
=========================================================================

The ``rtl`` check of run 019 compares the partition's final netlist with its RTL register by
register. It proved all 446 outputs equal, and every clock and reset, but not the registers or the
replay SRAMs' address inputs::

    11533 of 15597 registers' next states differ from the RTL: u_core_egress.egr_unit_done, ...
    6 of 278 macro inputs differ from the RTL: u_transmit.u_replay1.u_sram/addr_in[0], ...
    228 registers of the RTL have no partner: u_transmit.build_row[2], u_transmit.build_row[1], ...
    135 registers of the final netlist have no partner: _95982_, _95983_, _95984_, _95985_, ...

The ``equiv`` check passes, so the final netlist is the synthesised one, and the difference is made
in synthesis. The ORFS log at its default verbosity prints only pass headers, so we replayed the
stock command sequence on the same elaborated design with yosys's debug messages on (``yosys -g``)
up to flop mapping, and listed the flops of each netlist against the RTL's flops (after ``proc``,
``flatten`` and ``memory_map`` only) by name.

Cause
-----

Four steps of the stock script give RTL registers new names or merge them away. The rest of the 228
and 135 registers without a partner are flops that no logic reads, and registers whose next states
read the renamed ones.

.. list-table::
   :header-rows: 1

   * - step
     - RTL registers without a partner
     - examples
   * - ``memory_share`` and ``opt_mem_widen`` fold an array's words into one wide word, which
       ``memory_map`` then names word 0
     - 156
     - ``u_receive.u_datapath.carry_q[1][*]`` and ``[2][*]`` became ``carry_q[0][32..95]``, the same
       for ``pending_carry_q`` and ``u_receive.u_verdict.open_fix_q``
   * - ``opt_merge`` merges flops with the same inputs, and one name survives
     - 28
     - ``u_transmit.build_row[2:0]`` into ``beat_index[2:0]``, ``build_index[3]`` into ``beat_row[3]``,
       bit 3 of each FIFO's binary and Gray pointers, ``record_data``, ``record_tag``,
       ``d1_remaining[3]``, ``d1_abort``
   * - ``fsm_recode`` makes small state registers one-hot
     - 1
     - ``u_receive.u_control.x_carry_mode`` (two more one-hot bits in the netlist), and
       ``u_transmit.u_builder.flit_kind``, whose one-hot bits include two of ``_95982_`` to ``_95985_``
   * - ``memory_dff`` folds registers into memory read ports, and ``memory_map`` brings them back
       under generated names
     - 2
     - the registers behind the receive log-table ROMs, where ``opt_merge`` then joins bit 0 with
       bit 8 (``u_receive.u_decode.l1_log0[0]``, ``l1_log1[0]``), and the read-address registers of
       ``captured_q`` and ``records_q``, the other two of ``_95982_`` to ``_95985_``
   * - flops that no logic reads after constant propagation or the final mapping
     - 4
     - ``u_receive.store_room[0]`` (read only when the resend count is 0, which every user masks),
       ``d1_known[4]``, ``d1_within3[4]`` and ``d1_within4[4]``, behind the constant ``d1_found[4]``
   * - the same name on both sides, with next states that read the registers above
     - 37
     - ``u_transmit.u_builder.beat``, ``u_egress_fifo.read_count[2:0]``, ``u_receive.u_store.read_select_q``

A few of the tool's own lines::

    Widening base width of memory u_receive.u_datapath.carry_q in module port_partition by factor 4.
    Redirecting output \Q: \u_transmit.u_builder.beat_row [0] = \u_transmit.u_builder.beat_index [0]
    Redirecting output \Q: \u_egress_fifo.write_gray [3] = \u_egress_fifo.write_count [3]
    Recoding FSM `$fsm$\u_receive.u_control.x_carry_mode$12564' ... using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.
    Checking read port `$auto$memory_bmux2rom.cc:63:execute$15052'[0] ...: merging output FF to cell.

The 11,533 registers that differ or stay unproved lie downstream of these. The core-side landing
buffer and the egress FIFO words sit behind the egress FIFO's full flag, which reads the merged bit 3
of its write pointer, the core ingress ring sits behind the ingress FIFO's empty flag and its merged
read pointer bit, and most of the receive path reads the renamed carry words and the merged
extractor registers. The replay SRAMs' address bits 2 to 0 are ``build_row[2:0]``, which the netlist
drives from ``beat_index[2:0]``.

Fix
---

Partition synthesis now runs ``flow/scripts/synth_keep_registers.tcl``, which sets two hooks and
then runs ``synth_clock_gates.tcl`` and through it the stock script. Right after the elaborated
design is read, the register arrays are mapped to flops with ``memory_collect`` and ``memory_map``,
which name their words as in the RTL, and every flop is marked ``keep``, so that ``opt_merge``
leaves flops with equal inputs apart. The mark is lifted just before the final ABC mapping, so flops
that no logic reads are still removed, and no pass after it merges cells. ``flow/port_partition.mk``
adds ``SYNTH_ARGS = -nofsm -nordff``, so state registers keep their RTL encoding and the log-table
registers stay flops. The top's synthesis is not changed.

Results
-------

ORFS synthesis with ``NUM_CORES=3`` on the RTL of commit ``0656e2a``, before with the flow of that
commit (the same flop names and cell count as run 019's netlist) and after with the flow of commit
``2ad36f8``. Timing is OpenSTA on the synthesised netlist at SS in ``func``, with ideal clocks and
no wire load.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells after synthesis, SRAMs aside
     - 57,846
     - 58,385 (+0.9%)
   * - cell area without SRAMs (um2)
     - 9,097.6
     - 9,163.7 (+0.7%)
   * - flops, clock gates, buffers
     - 15,773, 139, 4,771
     - 15,788, 139, 4,856
   * - setup WNS ``pclk``, ``core_clk`` (ps)
     - +181.2, +290.7
     - +221.1, +289.0
   * - of the 228 RTL registers without a partner, those with a same-named flop
     - 37
     - 224
   * - netlist flops whose name is no RTL register's
     - 171
     - 0

The slack moves with ABC's choices from run to run, and it says little about the +3.4 ps that run
019 had after extraction, which only the next layout can show. Separately, ``-nofsm`` alone cost 29
cells, and keeping the mark through the final mapping would keep 89 unread flops (58,527 cells).

What is left
------------

Fifteen RTL flops have no flop in the new netlist, all of them unread: ``store_room[0]`` and the
fifth entry of the extractor's decode register (``d1_known[4]``, ``d1_within3[4]``,
``d1_within4[4]``, ``d1_remaining[4][10:0]``), which is read only when ``d1_found[4]`` is set, and
that flop's input is constant 0. Before the fix ``d1_remaining[4]`` was the survivor of its merge
with ``d1_remaining[3]``, so it now takes the place of ``d1_remaining[3]`` in the list. A cleaner RTL
would register only entries 0 to 3 and take entry 4 as no start, and size ``room`` from 1. The other
unread flops (bits of the ingress FIFO word, of ``u_receive.u_store.entries_q`` and of the decoder's
weight groups) were removed before the fix as well, and the check did not list them.

Not run: the ``rtl`` and ``equiv`` checks themselves, the bench on the new netlist, and placement and
routing. They follow the next partition rebuild.
