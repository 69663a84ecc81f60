Run 002: first synthesis of the top level
=========================================

The first ORFS synthesis of ``grasswren`` with the eight partitions as black boxes, from the RTL
of commit ``1c4f74b``. It ran 28 minutes on one core and then failed reading its own netlist::

    [ERROR STA-0171] .../1_2_yosys.v line 2154919, syntax error
    port_partition #(
      .FIFO_DEPTH(32'b00000000000000000000000000001000),
      .entry(32'b00000000000000000000000000000001)
    ) u_port0 (

yosys-slang writes a black box's parameters, and even its generate variables, as instance
parameters. The top's canonicalize hook now removes them (``flow/synth_top_canonicalize.tcl``);
a small case confirmed the fix.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - top cells (own logic)
     - 45,000 (limit 40,000, size check at 60,000)
     - 321,891
   * - flip-flops
     - not planned
     - 48,152
   * - area incl. 24 SRAMs (um2)
     - not planned
     - 65,585

The cell engine alone is about 152,000 cells (its 8 ingress engines about 13,900 each, the
descriptor store 26,000) and the shared buffer about 38,500. The top is more than five times the
plan and fails the size check. This stands in the pending list; the causes are the per-port
ingress state (sequence-to-cell map, four list slots per flit tag, checkpoints, byte fixes) and
the descriptor store's arbitration, and shrinking them is the next RTL work. No placement of the
top was made from this netlist.
