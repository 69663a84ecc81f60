Run 006: clock gates in synthesis, partition placed again
========================================================

Runs 001 and 002 left both levels far over their cell counts. A hierarchical count of both levels
(yosys with hierarchy kept, mapped to the ASAP7 RVT slow library, black-box SRAMs) showed why
most of the cells are there: ASAP7 has no flop with a load enable, so every stored bit behind an
enable becomes a flop and a two-input multiplexer, and 88% of the partition's flops (64% of the
top's) have one.

.. list-table::
   :header-rows: 1

   * - partition module
     - instances
     - cells each
     - flops each
   * - ``pp_rx_unit_store``
     - 1
     - 14,848
     - 3,571
   * - ``gw_async_fifo`` (ingress and egress, depth 8)
     - 2
     - 6,143
     - 1,126
   * - ``pp_core_egress``
     - 1
     - 9,798
     - 1,972
   * - ``pp_rx_fec_decode``
     - 1
     - 7,164
     - 418
   * - ``pp_rx_extract_datapath``
     - 1
     - 6,665
     - 1,070

Fix
---

Synthesis now runs yosys's ``clockgate`` just before flop mapping, so each group of eight or more
flops that share a clock and an enable gets an ``ICGx1_ASAP7_75t_R``. This is done in our own
synthesis script, which wraps the stock ORFS script. The gate's SE pin comes out of synthesis tied
low, and the scan swap joins it to ``scan_mode``, so every gate passes the clock while the chains
shift. The scan stitch and the floorplan check now find a flop's clock by tracing through the gates
to the clock port.

Result
------

Flow of commit ``8066557`` on the RTL of commit ``5123194``, 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 006
   * - cells after synthesis
     - 87,945
     - 55,869 (131 clock gates)
   * - cell area without SRAMs (um2)
     - 11,457
     - 11,427
   * - outline at 54% (um)
     - 134 x 212.8
     - 125 x 191.4
   * - flops on the scan chains
     - 14,339
     - 14,644 (pclk 10,016, core_clk 4,628)
   * - WNS after placement, SS, ideal clocks (ps)
     - +17
     - +28
   * - run time, synthesis to placement
     - not recorded
     - 5 min synthesis, 12 min floorplan to placement

The cell count falls by 36%, while the area hardly moves, because the multiplexers were small
cells. The locked limit of 54,000 cells sets the size bar at 81,000, which the partition now clears;
it is still 3% over the limit itself and twice the 27,000 of the requirements. The floorplan check
passes, and fails on the copy with planted faults. The early sign-off of the placed partition
passes (placement, exceptions, constrained, sdc).

::

    floorplan: cells 8675 um2, scan growth 1069 um2, SRAMs 2809 um2, outline 125.00 x 191.43 um
    scan_swap: 14644 flops swapped, 24 synchroniser first stages kept, 131 clock gates on scan_mode
    scan_stitch: chain scan_in[0] -> scan_out[0] on pclk, 10016 flops
    scan_stitch: chain scan_in[1] -> scan_out[1] on core_clk, 4628 flops
    worst slack max 28.45

Not checked yet: the gates' effect on the clock trees (one more level under each gate, and the
enable's setup to the gate), and the shift mode, where OpenSTA passes no edge through a gate
whose SE is held at 1, so our own flow leaves the gated flops untimed in ``shift``.

The partition picture after this run is ``pictures/port_partition_place_run6.png``.
