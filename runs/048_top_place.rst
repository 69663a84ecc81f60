Run 048: the top placed again on the RTL after the port fault mends
===================================================================

The top had not been placed since run 041, which ran on the RTL before the mends of run 045. This
run places it from a checkout of ``ce0d96f`` (the top's RTL of the landing commit) on the views of
the partition of run 047, with the floorplan and placement scripts of run 041, at 4 threads. The
stages were run by hand (``top_floorplan.tcl``, ``place_global.tcl`` and ``place.tcl``, the commands
of ``make place-grasswren``), since the partition was built in another checkout. Synthesis took 21
minutes, floorplan and global placement 9, placement and repair 8.

.. list-table:: Setup by path group at placement, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - group
     - run 041 (C, ``bad00ea``)
     - this run
   * - design WNS, TNS (ns)
     - -1,585.7, -3,421
     - -2,913.8, -7,519
   * - partition-to-quad write
     - -648.1 (1,183)
     - -693.8 (1,567)
   * - quad read to read rotator
     - -362.9 (262)
     - -309.7 (163)
   * - read rotator to partitions
     - -327.9 (398)
     - -296.3 (113)
   * - free-cell allocate loop
     - -416.7 (670)
     - -437.2 (341)
   * - credit check loop
     - -487.2 (217)
     - -541.0 (228)
   * - the rest of ``core_clk``
     - -1,585.7 (11,288)
     - -2,913.8 (15,406)
   * - ``pclk0`` to ``pclk7``
     - met
     - -52.7 (1 each)
   * - top cells at synthesis, all cells placed
     - 315,020, not listed
     - 355,974, 421,151
   * - design area (um2, with partitions and SRAMs)
     - 280,662 (71%)
     - 292,028 (73%)

The worst path is new. It starts at the commit tag of one ingress port's per-queue lists
(``u_engine.g_ingress[5].u_ingress.list_commit_tag``), which run 045 made reach the splice of every
egress port at once, and runs through 37 repeaters (1,885 ps of 3,806) across the die into the
control block's credit copies (``u_control.copy_credits_q``). A register on that tag near each
egress port would add at most a cycle to the queue latency (22 of the bound's 24 cycles now); it
was not tried here.

Each ``pclkN`` group fails on one path, ``pipeN_tx_ready`` into the partition, by 52.7 ps: the
partition's view asks 530 ps of setup at SS against the pin (512 ps in run 046), and with ideal
clocks at the top the 350 ps input budget then leaves -52.7 ps. The partition's own sign-off meets
the same budget with its clock tree propagated (run 047). Which of the two the top's clock tree
confirms was not checked, since the top's tree was not built in this run.

The top still has no route (runs 018, 023 and 039), so these are placement estimates, and its size
(355,974 cells at synthesis against the size bar of 60,000) is the miss of run 030.
