Run 050: the top placed on the mended RTL and run 049's partition
=================================================================

This run synthesises and places the top from a checkout of ``d9c30a5`` (the top's RTL after the mends
of run 049) on the views of the partition of run 049, with the floorplan and placement scripts of
run 048, at 4 threads. The stages were run by hand (``top_floorplan.tcl``, ``place_global.tcl`` and
``place.tcl``, the commands of ``make place-grasswren``), since the partition was built in another
checkout. Synthesis took 13 minutes, floorplan and global placement 6, placement and repair 5.

The first synthesis stopped every netlist reader downstream (``STA-0171``, a syntax error at the
first partition instance): yosys-slang had written the partition's new local parameter
``LANDING_UNCOUNTED`` as a parameter of each black-box instance. The canonicalising step of the
top's synthesis now removes it with the partition's other parameters, and CI's early sign-off of
the top, which had failed on the same netlist, passes again.

.. list-table:: Setup by path group at placement, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - group
     - run 048 (``ce0d96f``)
     - this run
   * - design WNS, TNS (ns)
     - -2,913.8, -7,519
     - -4,261.3, -18,298
   * - partition-to-quad write
     - -693.8 (1,567)
     - -808.0 (2,003)
   * - quad read to read rotator
     - -309.7 (163)
     - -692.7 (407)
   * - read rotator to partitions
     - -296.3 (113)
     - -1,300.4 (1,103)
   * - free-cell allocate loop
     - -437.2 (341)
     - -3,332.3 (1,786)
   * - credit check loop
     - -541.0 (228)
     - -1,033.1 (321)
   * - the rest of ``core_clk``
     - -2,913.8 (15,406)
     - -4,261.3 (23,807)
   * - ``pclk0`` to ``pclk7``
     - -52.7 (1 each)
     - -105.8 (1 each)
   * - top cells at synthesis, all cells placed
     - 355,974, 421,151
     - 355,214, 500,946
   * - buffers inserted by placement repair
     - 63,141 in 14,763 nets
     - 143,584 in 36,738 nets
   * - design area (um2, with partitions and SRAMs)
     - 292,028 (73%)
     - 309,695 (76%)

The top's RTL changed little (the byte-fix merge, the read engine's later-cell fetch, the descriptor
store's read hold and the Posted default), and none of it touches the buffer pools, yet the allocate
loop now fails by 3,332 ps through 56 repeaters on a span of 25 um, and placement repair inserted
more than twice the buffers of run 048. Repeaters on so short a span point at the repair, not at the
logic, and the cause was not traced in this run. Each ``pipeN_tx_ready`` misses by 105.8 ps against
the partition's view, which now asks 583 ps of setup at SS against the pin (530 ps in run 047): the
PIPE output register's enable now comes from ``pipe_tx_ready`` alone, so that every one of its 130
flops loads only while the PHY takes a beat. The partition's own sign-off meets the same budget with
its clock tree propagated.

Nothing beyond placement was run: the top has no clock tree, route, GDS or sign-off in this run, as
in run 048.
