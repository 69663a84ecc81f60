Run 003: top floorplan and a first try at its placement
=======================================================

The top's floorplan, grid and abstract scripts were first exercised on a stand-in top with the real
port list and instance names, then on the real netlist of run 002 (328,687 cells after the
black-box fix) with the abstract of the placed partition.

Stand-in (27,929 cells)
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - partition abstract
     - 15 s
     - 465 MB
   * - floorplan and grid
     - 18 to 25 s
     - 0.5 GB
   * - placement (global and repair in one script, 4 threads)
     - 3,270 s
     - 1.14 GB

The placed stand-in passes the top's floorplan checks (partition row at pitch, channels and bank
columns at most 12 um, SRAM row order, descriptor SRAMs between quads 1 and 2, pins) and fails
them on a copy with planted faults. Its timing says little about the design: WNS -1,576 ps, most
of it on scan ports timed at 500 ps in ``func`` against partitions up to 1,000 um away.

Real netlist
------------

The real top floorplans in 51 s (1.5 GB): die 1,152 x 378 um from the 134 x 212 um partition,
rows at 39% utilisation. Global placement was stopped after 50 minutes (3.1 GB) while still in its
timing-driven repair. The top has no placement yet.

Found on the way
----------------

* The placement stages must read the partition's Liberty at the top; without it 3,224 endpoints are
  unconstrained. With it, the partitions' ``core_rst_n`` and ``pclk_rst_n`` pins remain unconstrained
  (16 endpoints), since the timing model carries no check on them.
* Timing the scan ports in ``func`` at 500 ps is not achievable across the die; they belong in
  ``shift`` only, with a written reason.
* The descriptor SRAMs are placed as two pairs of facing register files per row, which makes the SRAM
  row 437 um wide rather than about 420 um.
* Placement run time grows with the cell count: the real top needs the cell count of runs 001 and
  002 brought down before it can be placed in a working session.
