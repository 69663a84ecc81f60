Run 001: first synthesis and placement of the port partition
============================================================

The first synthesis of the full partition RTL, taken through the project's floorplan, grid,
scan swap, global placement with stitching, repair and legalisation at 1.0 GHz. The RTL was
the state of the receive path while it was still being tightened, a little before commit
``1c4f74b``; the outline then had a fixed width of 104 um.

Synthesis first stopped in ORFS's memory check::

    Error: Synthesized memory size 8192 exceeds SYNTH_MEMORY_MAX_BITS
    - Largest single memory instance: 32768 bits (module port_partition)

The largest "memory" is the 512 x 64 table of CRC contributions that the receive path uses to
correct the CRC of a flit with FEC corrections. yosys turns the case statement into a ROM and maps
it to logic, so we raised the limit to 40,000 bits in both synthesis settings.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - cells after synthesis
     - 27,000 to 30,000
     - 87,945
   * - flip-flops
     - not planned
     - 14,339 (14,210 swapped to scan flops)
   * - cell area without SRAMs (um2)
     - 4,500
     - 11,457
   * - outline at 54% (um)
     - 104 x 130
     - 104 x 280.5

The count is three times the plan. A hierarchical count (generic gates) shows where it goes: the
24-entry unit store ahead of the ingress FIFO (3,530 flops), the FEC decoder, the two CRC-64
engines, the egress landing buffer and the two-cell assembly buffer, and the two crossing FIFOs
(about 1,100 flops each at depth 8). The locked limit of 54,000 cells allows 81,000 logic cells
(buffers and ties aside) before the size check fails; this netlist has about 80,000. Reducing the
FIFO depth to 6 saves about 1,500 cells and was not tried yet.

Placement
---------

::

    floorplan: cells 11457 um2, scan growth 1038 um2, SRAMs 2809 um2, outline 104.00 x 280.53 um
    scan_swap: 14210 flops swapped, 25 synchroniser first stages kept
    scan_stitch: chain scan_in[0] -> scan_out[0] on pclk, 9630 flops
    scan_stitch: chain scan_in[1] -> scan_out[1] on core_clk, 4580 flops
    [INFO RSZ-0094] Found 1774 endpoints with setup violations.
    Design area 15352 um^2 54% utilization.
    worst slack max 17.28
    tns max 0.00

Setup closes at placement with 17 ps to spare (slow corner, placement parasitics, ideal clocks,
30 ps uncertainty and 5% derate). The longest path is the ingress FIFO's read multiplexer into
the assembly buffer (811 ps against the 900 ps crossing bound). The floorplan and scan check
passes on this database: utilisation 54.0%, the replay SRAMs facing each other across 11.95 um in
the transmit half, no cell in a macro halo, every pin on its side in PHY order, and all 14,210
scan flops on two chains of one clock each.

.. image:: pictures/port_partition_place_run1.png

Flops are coloured by unit: the receive path (dark blue) runs up the west half, the transmit path
(plum) down the east half around the replay SRAMs, with the ingress FIFO (pink), the egress FIFO
(orange), the core-side ingress (purple) and egress (red) along the north edge. Logic cells are
grey, since flat synthesis keeps hierarchy names only on flops.

What followed
-------------

The outline of 104 x 280 um breaks the 3:1 die. The partition's width is now derived from its
area so that eight partitions at a pitch of width plus 10 um, under a 168 um top band, keep a
3:1 outline (about 133 x 213 um for this area). Placement is split into a global stage (with
stitching and the flow checks, which CI runs) and a repair stage. Not checked in this run: hold,
clock trees, routing, and timing with the 350 ps pclk insertion that the PIPE budgets assume.
