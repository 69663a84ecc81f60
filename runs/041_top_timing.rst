Run 041: top timing at placement, the backlog flag and the direct write request
===============================================================================

Run 016 placed an older top and named the paths that its RTL sets. Here we placed the top of
``0bbfa17`` as it stands, the first placement of the present RTL, and then took two of run 016's
paths in the RTL: the descriptor store's backlog flag into the splice decision, and the direct
write request from the ingress engine's input register into the lane arbiter. Figures are at SS in
the ``func`` mode on placement parasitics with ideal clocks, with the partitions timed by their
placed abstract and the SRAMs by typical-only models, so they are estimates.

How it was built
----------------

Each state was exported with ``git archive`` into a folder of its own, so that the top syntheses
and placements could run side by side. The partition was synthesised, placed (+25.4 ps) and
abstracted once, with ``make abstract-port_partition THREADS=3`` in the worktree, and the
``build/port_partition`` of every export is a link to that one folder. The top stages ran in each
export as::

    make -o synth-grasswren -o abstract-port_partition -o views-port_partition place-grasswren \
         PARTITION_VIEWS=build/port_partition THREADS=3

``PARTITION_VIEWS`` points the top's floorplan and placement at the placed partition's abstract
(``port_partition.lef``, ``port_partition_ss.lib``, ``_tt.lib``, ``_ff.lib`` and
``port_partition_chains.tcl``, all written by the abstract stage) instead of the routed partition's
views, and ``-o`` keeps make from building the routed partition. The Makefile is unchanged. The
groups come from the placement log, where ``flow/scripts/top_path_groups.tcl`` prints them. The
single paths below were read with a query of our own on each placed database (worst path and
failing endpoints between the named registers, with the same SDC and placement parasitics).

.. list-table:: Placements
   :header-rows: 1
   :widths: 10 14 76

   * - placement
     - commit
     - RTL
   * - A
     - ``0bbfa17``
     - main as it stands
   * - B
     - ``ca179d6``
     - the backlog flag registered beside each splice decision, with control write queues of five.
       Synthesis merged the direct request copies of this commit into their originals, so B
       times the backlog change alone.
   * - C
     - ``bad00ea``
     - B with the direct request copies and their originals kept

The worst paths of A
--------------------

Run 040 changed the top since run 016, and the list has moved. The worst path of A is the
allocation registers of the core's single copy of the configuration into every port's receive
credit limits, across the die (882 um)::

    core_clk                 worst -2327.1 ps  gates 18 1428.6 ps  launch 104.5 ps  repeaters 29 1172.4 ps  wires  513.4 ps  span  882.3 um  u_control.u_core_registers.alloc_data[204]$_SDFFE_PN0P_/QN -> u_control.g_ingress[5].u_credits.g_class[2].data_limit_q[1]$_SDFFE_PN0P_/D

.. list-table:: Placement A, worst paths that the RTL sets
   :header-rows: 1
   :widths: 52 16 16 16

   * - from -> to
     - worst (ps)
     - endpoints
     - TNS (ns)
   * - core registers (``alloc_data``, ``alloc_hdr``) -> receive credits
     - -2,327.1
     - 957
     - -630.1
   * - free arbiter ``held_cell`` -> ``held`` (43 repeaters)
     - -1,741.4
     - 111
     - -51.8
   * - lane arbiter ``wr_grant`` -> pools
     - -1,515.3
     - 30
     - \-
   * - ingress input registers -> lane arbiter (the write request)
     - -975.8
     - 344
     - -244.7
   * - backlog flag -> splice decision and accept registers
     - -879.7
     - 392
     - -195.5
   * - descriptor store -> egress engines (the read loop)
     - -818.5
     - 529
     - -108.7
   * - partition-to-quad write group
     - -745.7
     - 1,232
     - -216.9

The lane arbiter's rows come from the unit summary of the placement log, which gives no TNS.

What was changed
----------------

**Backlog flag.** The descriptor store raises ``control_backlog`` from a register when any link or
count write of the queue control had to wait for its file, and every egress port's splice decision
held on it in the next cycle. In A the flag crosses 432 um with 25 repeaters (995 ps of them) before
it meets the decision::

    backlog, store to any    worst  -879.7 ps  gates  9  471.0 ps  launch 115.6 ps  repeaters 25  995.2 ps  wires  230.6 ps  span  432.2 um  u_engine.u_desc_store.control_backlog$_SDFF_PN0_/QN -> u_control.accept_head_credits_q[4]$_DFF_P_/D

Each egress port now registers the flag again beside its own decision (``backlog_q``, reset with the
port's scheduler), so the long wire ends in a register. A decision then sees a waiting write two
cycles late instead of one, and one more cycle of splices passes. The bound on the store's control
write queues follows from the timing of a splice. A splice taken in cycle t reaches its scheduler in
t + 1, which sends its link and count writes in t + 2. While every queued write is made in its cycle,
a queue holds at most one write. Let a write first wait in cycle s. With the old flag the decisions
of cycles s - 2 to s pass, so their writes arrive in cycles s to s + 2 and the queue reaches 1 + 3 = 4,
exactly the old depth. With the copy the decision of s + 1 passes too, and the queue reaches 5. A
wait that starts again while a queue drains adds nothing, because the pushes stop for as many cycles
as they ran on. We also enumerated every state of one queue (pushes, pops and waits of any other
queue chosen freely, the flag's delay as a parameter) in a scratch script outside the repository,
which gave 4 and 5. The queues are now five deep (``CONTROL_DEPTH``), 16 queues of 20 or 26 bits. A
push into a full queue fires the engine FIFO's existing assertion. The specification states the
bound (Buffer manager and descriptors).

In B the flag reaches its copies with 660 ps to spare, and the copy into the decision has 77 failing
endpoints left, all inside the queue control::

    backlog, store to any    worst   660.3 ps  gates  2   83.8 ps  launch  88.7 ps  repeaters  1   65.3 ps  wires   29.2 ps  span  118.7 um  u_engine.u_desc_store.control_backlog$_SDFF_PN0_/QN -> u_control.backlog_q[2]$_SDFF_PN0_/D
    backlog copy to any      worst  -331.8 ps  gates 11  622.5 ps  launch 101.9 ps  repeaters 11  437.2 ps  wires  104.8 ps  span   72.3 um  u_control.backlog_q[6]$_SDFF_PN0_/QN -> u_control.won_q[7]$_SDFF_PN0_/D

So the flag's share went from -879.7 ps over 392 endpoints (-195.5 ns) to -331.8 ps over 77
(-5.9 ns). What is left is the decision itself (eight requests, a find-first and the winner's
fields), which run 016 already named.

**Direct write request.** The ingress engine raises a request straight from its input register
when nothing is queued (Assembly buffer). In A the path leaves ``cell_valid_q``
through two gates of the request logic, crosses 610 um with 20 repeaters and enters the lane
arbiter's write decision::

    ingress input regs to arbiter worst  -975.8 ps  gates 15  870.2 ps  launch 119.5 ps  repeaters 20  779.1 ps  wires  144.4 ps  span  609.6 um  u_engine.g_ingress[1].u_ingress.cell_valid_q$_SDFF_PN0_/QN -> u_buffer.u_lane_arbiter.write_hold[7]$_SDFFE_PN0P_/D

A register stage beside the arbiter would cost the grant loop of short cells a cycle, as run 016
found, so we kept the timing and moved the registers instead. The engine now keeps copies of the
input register's valid, units and first flags and of ``request_open_q``, loaded from the same
inputs, which only the arbiter reads. The originals still serve the cell queue and the flush. Two
assertions check that the copies match their originals. Both were seen to fail on a mutant of their
own: the copy of the first flag loaded from ``ing_cell_last`` failed nine runs, and ``direct_open_q`` without its
hold term failed five. In B, synthesis merged each original into its copy, since only the copies
were marked ``keep``, and the path read -901.8 ps. Commit ``bad00ea`` keeps both, which a plain Yosys
synthesis of the ingress engine alone confirmed before C was built.

In C the path has 10 repeaters instead of 20, and the worst path from the input registers is the
copy of the first flag into the arbiter's write mask::

    ingress input regs to arbiter worst  -790.4 ps  gates 16  871.7 ps  launch  96.7 ps  repeaters 10  540.2 ps  wires  211.0 ps  span  642.4 um  u_engine.g_ingress[1].u_ingress.direct_first_q$_DFF_P_/QN -> u_buffer.u_lane_arbiter.write_mask[7]$_SDFFE_PN1P_/D

The write request group went from -975.8 ps over 344 endpoints (-244.7 ns) in A to -790.4 ps over
302 (-157.7 ns) in C. The worst path from the ingress engines into the arbiter now starts at the
registered request ``wr_req_q`` (-851.3 ps), so the copies have taken the direct request off the
top of the list but not the request as a whole. About 870 ps of either path is logic, mostly the
arbiter's own write decision, which a placement cannot shorten.

**Not changed.** The register stage of design review case R20 for ports whose far quad is more
than about 400 um away is not in the RTL. The specification (Tracks across the centre line) defers
it until the lane booking lets a reader use the slot that the stage costs a writer, and that booking
change was not attempted here. The read loop of the egress engines through the descriptor store and
the new worst path, the core's allocation registers into the receive credits, were not changed
either.

Bench
-----

After each commit the bench ran as ``signoff run signoff/grasswren.toml --only lock,design,bench
--out build/so_bench -j 2``, and on ``0bbfa17`` in its export with ``--only bench``. Every state
passed 11 of 12 runs, with ``credits_full_rate`` failing as listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - commit
     - ``link_utilization_permille``
     - ``queue_latency_cycles``
     - ``credits_full_rate`` (per mille)
   * - ``0bbfa17`` (main)
     - 776
     - 23
     - 900
   * - ``1f9bd37`` (backlog flag)
     - 776
     - 23
     - 904
   * - ``ca179d6`` (direct request copies)
     - 776
     - 23
     - 904
   * - ``bad00ea`` (originals kept)
     - 776
     - 23
     - 904

Results
-------

.. list-table:: Setup by path group, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - group
     - A (``0bbfa17``)
     - B (``ca179d6``)
     - C (``bad00ea``)
   * - design WNS
     - -2,327.1
     - -1,608.4
     - -1,585.7
   * - design TNS (ns)
     - -6,251
     - -3,657
     - -3,421
   * - reset distribution
     - +103.2 (0)
     - +279.3 (0)
     - +203.0 (0)
   * - partition-to-quad write
     - -745.7 (1,232)
     - -637.0 (1,986)
     - -648.1 (1,183)
   * - quad read to read rotator
     - -455.9 (517)
     - -206.8 (134)
     - -362.9 (262)
   * - read rotator to partitions
     - -363.7 (378)
     - -259.7 (398)
     - -327.9 (398)
   * - free-cell allocate loop
     - -474.3 (659)
     - -454.0 (564)
     - -416.7 (670)
   * - credit check loop
     - -566.1 (294)
     - -472.7 (188)
     - -487.2 (217)
   * - the rest of ``core_clk``
     - -2,327.1 (14,251)
     - -1,608.4 (11,173)
     - -1,585.7 (11,288)
   * - design area (um2, with partitions and SRAMs)
     - 282,597 (71%)
     - 280,282 (71%)
     - 280,662 (71%)
   * - top cells (synthesis)
     - 313,907
     - 313,591
     - 315,020

.. list-table:: The named paths, worst slack in ps (failing endpoints, TNS in ns)
   :header-rows: 1

   * - from -> to
     - A
     - B
     - C
   * - backlog flag -> its copies
     - \-
     - +660.3 (0)
     - +597.7 (0)
   * - backlog flag (A) or its copies (B, C) -> splice decision
     - -879.7 (392, -195.5)
     - -331.8 (77, -5.9)
     - -291.5 (51, -5.9)
   * - ingress input registers -> lane arbiter
     - -975.8 (344, -244.7)
     - -901.8 (344, -223.0)
     - -790.4 (302, -157.7)
   * - ingress engines -> lane arbiter
     - -975.8 (344, -247.5)
     - -901.8 (344, -223.3)
     - -851.3 (327, -176.9)
   * - descriptor store -> egress engines
     - -818.5 (529, -108.7)
     - -757.5 (405, -102.6)
     - -735.5 (413, -88.3)
   * - core registers -> receive credits
     - -2,327.1 (957, -630.1)
     - -917.7 (886, -362.3)
     - -892.2 (649, -338.5)
   * - free arbiter ``held_cell`` -> ``held``
     - -1,741.4 (111, -51.8)
     - -1,608.4 (112, -48.4)
     - -1,585.7 (102, -48.3)

The design WNS went from -2,327.1 ps to -1,585.7 ps and the TNS from -6,251 ns to -3,421 ns, but
most of that is the allocation path, which no change touched and which moved by 1.4 ns between A
and B. The two changed paths account for about 280 ns of TNS between them. The worst path of B and
C is now the free arbiter's held cells into its held flags (39 to 43 repeaters over 550 to 580 um),
which the RTL sets and which neither change touched. The other groups move by up to 250 ps between
placements, about as much as in run 016, so we read nothing into them.

Run times on the shared machine with 3 threads: the partition from synthesis to its placed abstract
about 24 minutes, each top synthesis 28 to 32 minutes (3.8 GB), each top floorplan, global placement
and placement repair 24 to 29 minutes (4.2 GB), each path query 3 minutes (2.3 GB), and each bench
4.5 to 5 minutes. Up to two syntheses and two placements ran side by side. A first synthesis of A in
the worktree was lost and was run again in its export.

What was not run or checked
---------------------------

* Placement variation is large at this size. The allocation path went from -2,327.1 ps in A to
  -917.7 ps in B without a change to its logic, so a single placement shows the direction of a
  change to one path, not its exact size.
* Setup repair at placement is off in the shared stage, as in run 016, so none of these figures
  has had any.
* The clock tree, global route and hold were not run, nor the early sign-off and the floorplan
  check on these databases.
* The paths from the partitions' ``ing_cell_*`` pins into the new copies were not read on their own.
  They lie in the rest of ``core_clk``, whose worst path in C is elsewhere.
* We did not measure how deep the control write queues get in the bench, so the bound of five is
  shown by the argument above, not by a run that reaches it.
* The allocation registers into the receive credits, the free arbiter's held cells, the lane
  arbiter's own decision loops, R20 and the egress read loop are left for later runs, in about
  that order of their worst slack in A.
