Run 039: a taller top band from wider, shorter partitions
=========================================================

Runs 018 and 023 showed that no global route of the top exists on the outline of the plan: the
partitions block M1 to M6 over their area and M7 is vertical, so every net with pins on both sides
of a point of the SRAM row must cross it on M2, M4 or M6 inside the 166 um band above the
partitions, and up to 8,339 nets met 4,550 tracks there. The outline must stay about 3:1 and the
channels between partitions at most 12 um, so the die width follows the partition row. A wider and
shorter partition of the same area makes the die wider, and at 3:1 the band taller. This run
derives the band from the cut counts, reshapes the partition to match and judges the top at its
global route, twice (attempts A and B below).

Every OpenROAD run used 4 threads. The top stages read the placed partition's abstract
(``build/port_partition``) instead of the routed partition's views, since the partition was not
routed at the new outlines. The RTL is that of ``9f1a034``, and the flow changes stand on the
branch ``top-taller-band`` (``f02ebd5`` to ``007144f``), not on the main line. Figures are at SS in the ``func`` mode, the partitions timed by their abstract and the
SRAMs by typical-only models, so they are estimates.

Deriving the band
-----------------

The band is the height from the top of the partition row to the north edge. At a cut through an
SRAM the horizontal tracks are those of M2, M4 and M6 over the band less M2 and M4 over the macro's
84 um. Counting the kit's track grid after the global-route adjustments (M2 0.5, M4 0.25, M6 0.15)
gives these figures per um of band:

.. list-table::
   :header-rows: 1

   * - layer
     - tracks per um
     - after adjustment
     - note
   * - M2
     - 6 / 0.27 um = 22.2
     - 11.1
     - seven tracks a row, one under the supply rail
   * - M4
     - 1 / 0.048 um = 20.8
     - 15.6
     -
   * - M6
     - 1 / 0.064 um = 15.6
     - 13.3, or 11.5 under the straps
     - straps take 13.6% outside the SRAM row
   * - total
     - 58.6
     - 40.0, or 38.2 under the straps
     -

A cut that may use 85% of its tracks and must carry N nets then needs a band of
(N / 0.85 + 26.7 x 84 - 1.8 x 84) / 38.2 um, where 26.7 tracks per um are M2 and M4 over the macro
and 1.8 the M6 tracks that the straps would take there but do not. ``flow/scripts/top_band.tcl``
does this sum from the kit's layers, the SRAM's LEF and the adjustments in
``settings_grasswren.tcl``. The partition floorplan takes the band from it and solves for the
partition width at which eight partitions at a pitch of their width plus 10 um make a 3:1 die, and
the top floorplan adds the same band above the partition row.

Attempt A took N = 8,339, the fullest cut of run 016 C, and counted M2 at seven tracks a row and no
straps, as run 018 did. Its own counts then showed both to be wrong, and attempt B took its fullest
cut (10,283 nets after the clock trees) with the rail and strap tracks left out.

.. list-table::
   :header-rows: 1

   * - figure
     - main (runs 018 and 023)
     - attempt A
     - attempt B
   * - nets at the fullest cut (N)
     - \-
     - 8,339
     - 10,283
   * - band
     - 166.0 um
     - 291.7 um
     - 371.4 um
   * - partition outline
     - 127.00 x 196.83 um
     - 159.00 x 157.41 um
     - 182.00 x 137.70 um
   * - partition pitch
     - 136.99 um
     - 168.96 um
     - 192.00 um
   * - die
     - 1,096 x 362 um (3.03:1)
     - 1,351.7 x 449.3 um (3.01:1)
     - 1,536.0 x 509.2 um (3.02:1)
   * - SRAM row
     - about 420 um wide, centred
     - x = 457.4 to 894.1 um, y = 168.5 um
     - x = 549.5 to 986.3 um, y = 149.0 um
   * - partition placed, worst slack
     - +25.4 ps (run 016)
     - +18.9 ps
     - +23.8 ps

Both partition outlines keep 54% utilisation, and ``make check-floorplan-port_partition`` passed on
both: the replay SRAMs face each other across 11.95 um in the transmit half, every pin on its side
and in order, both scan chains complete.

Attempt A
---------

The top was floorplanned, placed, given its clock trees and globally routed by the make targets,
with a cut count added after placement (``make cuts-place-grasswren``). The counts rose from
placement to the tree and sat highest at the descriptor files in the middle of the row::

    cut: u_buffer.u_quad1_sram3.u_sram                x =  634.7 um:  8417 nets across,  9818 horizontal tracks (86%)
    cut: u_engine.u_desc_store.u_desc4.u_regfile      x =  651.2 um:  8778 nets across, 10298 horizontal tracks (85%)
    cut: u_engine.u_desc_store.u_desc5.u_regfile      x =  671.6 um: 10128 nets across, 10298 horizontal tracks (98%)
    cut: u_engine.u_desc_store.u_desc6.u_regfile      x =  679.9 um: 10283 nets across, 10298 horizontal tracks (100%)
    cut: u_engine.u_desc_store.u_desc7.u_regfile      x =  700.3 um:  8964 nets across, 10298 horizontal tracks (87%)
    cut: u_buffer.u_quad2_sram0.u_sram                x =  716.8 um:  8295 nets across,  9818 horizontal tracks (84%)

The netlist of ``9f1a034`` has 331,130 cells at synthesis against 315,207 in run 016 C, and the
centre cut carries 10,283 nets instead of 8,339. The count of run 018 also left out the tracks that
the router never offers: the M2 track under each supply rail and the M6 tracks under the straps.
The cut count (``flow/scripts/top_row_cuts.tcl``) now leaves out every track under a supply shape,
and on the same database it reads 9,545 tracks at the centre cut, so 108%.

The stage allowed extra router iterations, because the old count put the fullest cut at 100%. The
machine's out-of-memory killer ended the session in the first of them, at 19.3 GB and 9 minutes.
The stage's script was then run by hand on the same tree database with the slow corner only. With
the new count at 108% it routes in one pass, which took 3 min 11 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             6789054       2891687           42.59%            72 /  1 / 871429
    M3            12207833       2018613           16.54%             4 / 39 / 20987
    M4            10169370       3431372           33.74%            42 /  1 / 627569
    M5             8980833        807175            8.99%             2 / 20 / 9541
    M6             7680062       2248788           29.28%            20 /  1 / 124886
    M7             6495099        186006            2.86%             1 / 12 / 5004
    Total         52322251       11583641           22.14%            141 / 74 / 1659416

Across the whole die the horizontal layers are only 29 to 43% used, yet 1.66 million units
overflow. The congestion map shows where. The overflow fills the SRAM row, the channel under it and
about 80 um of the band above it, and only over the row's span. The rest of the band, west, east and
north of that, is under half used:

.. image:: pictures/grasswren_congestion_run39a.png

The router's report agrees. Of the horizontal overflow it lists, 33,447 units lie in the SRAM row,
12,024 in the channel and 36,993 in the band, all but about 1,300 of them within the row's span,
and in the band 28,669 lie in the first 40 um above the row and 482 more than 80 um above it. The
gcells named there carry the bank columns' write and read data (``next_wdata``, ``sram_rdata``) and
the read rotators' quad selections. Tracing the 10,143 nets across the centre cut of the placement
back through repeaters gives 4,479 driven by registers (1,303 of them the ingress engines' write
data, 1,233 the bank column registers, 420 the descriptor store), 915 by macros (683 the
descriptor files) and 4,675 by unnamed logic.

So the band is not yet tall enough at the centre, but most of the overflow comes from where the
cells are. The top's cells fill about 15% of the band, and global placement at a density of 0.66
packs them against the row that they all connect to, so their horizontal wires share the tracks of
a strip about 130 um tall while the band is 292 um.

.. list-table:: Attempt A, setup at SS
   :header-rows: 1

   * - group
     - run 016 C, placed
     - A, placed
     - A, clock trees
   * - design WNS
     - -1,766.0
     - -1,280.3
     - -3,356.3 (``pclk``, see below)
   * - design TNS (ns)
     - -3,594
     - -2,545
     - \-
   * - partition-to-quad write
     - -529.0 (2,023)
     - -596.7 (1,231)
     - -640.3 (1,470)
   * - quad read to read rotator
     - -219.8 (154)
     - -160.9 (184)
     - -316.6 (393)
   * - read rotator to partitions
     - -324.4 (328)
     - -495.1 (470)
     - -719.0 (601)
   * - free-cell allocate loop
     - -359.0 (472)
     - -526.4 (725)
     - -612.7 (987)
   * - credit check loop
     - -534.6 (230)
     - -1,109.2 (403)
     - -1,122.4 (432)
   * - the rest of ``core_clk``
     - -1,766.0 (10,765)
     - -1,280.3 (11,212)
     - -1,325.6 (13,444)

Worst slack in ps with the failing endpoints in brackets. The placed design is 486 ps better than
run 016 C on a newer netlist. The quad read group gained 59 ps, and the other groups that span the
die lost 67 to 575 ps. The worst path now runs from a port's link-up register into the header gap
register of its credit scheduler. After the trees every ``pclk`` group reads -3,356 ps,
because the placed abstract gives each partition's ``pclk`` pin its whole unbuffered clock net (as
noted in the global route stage), and the ``core_clk`` registers of the top sit at 1,050 to 1,075
ps of insertion, against the specification's 600 ps. Timing on route parasitics was not reached.

Attempt B
---------

Two changes follow from attempt A. The band was derived again from its fullest cut (10,283 nets)
with the rail and strap tracks left out, which gives 371.4 um and partitions of 182.00 x 137.70 um.
Global placement of the top runs at a density of 0.33 instead of 0.66, half the one that packed the
cells into 130 um of a 292 um band, so that they can use the band's height. The partition was not
placed again for the density, which its outline does not read.

The spread placement takes the peak off the centre. Counted the same way (supply tracks left out),
the fullest cut of the placed top is 74% of its tracks in attempt B against 106% in attempt A::

    cut: u_buffer.u_quad1_sram3.u_sram                x =  726.8 um:  8798 nets across, 12142 horizontal tracks (72%)
    cut: u_engine.u_desc_store.u_desc4.u_regfile      x =  743.4 um:  9268 nets across, 12591 horizontal tracks (74%)
    cut: u_engine.u_desc_store.u_desc5.u_regfile      x =  763.7 um:  9245 nets across, 12591 horizontal tracks (73%)
    cut: u_engine.u_desc_store.u_desc6.u_regfile      x =  772.1 um:  9061 nets across, 12591 horizontal tracks (72%)
    cut: u_engine.u_desc_store.u_desc7.u_regfile      x =  792.5 um:  8673 nets across, 12591 horizontal tracks (69%)
    cut: u_buffer.u_quad2_sram0.u_sram                x =  809.0 um:  8461 nets across, 12142 horizontal tracks (70%)
    cut: fullest cut through the SRAM row at 74% of its horizontal tracks

.. list-table:: Nets across the fullest cuts of the placed top, and their share of the tracks there
   :header-rows: 1

   * - cut
     - attempt A
     - attempt B
   * - fourth SRAM of quad 1
     - 8,283 (91%)
     - 8,798 (72%)
   * - descriptor file 4
     - 8,648 (91%)
     - 9,268 (74%)
   * - descriptor file 5
     - 10,000 (105%)
     - 9,245 (73%)
   * - descriptor file 6
     - 10,158 (106%)
     - 9,061 (72%)
   * - descriptor file 7
     - 8,854 (93%)
     - 8,673 (69%)
   * - first SRAM of quad 2
     - 8,173 (90%)
     - 8,461 (70%)
   * - tracks at an SRAM cut, at a descriptor cut
     - 9,096, 9,545
     - 12,142, 12,591

Without the narrow peak the counts are flatter. The two centre cuts carry 8 to 11% fewer nets than
in attempt A, and the cuts beside them up to 7% more, since the spread cells reach further.

.. list-table:: Placed top, setup at SS, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - group
     - attempt A
     - attempt B
   * - design WNS
     - -1,280.3
     - -1,503.8
   * - design TNS (ns)
     - -2,545
     - -5,239
   * - partition-to-quad write
     - -596.7 (1,231)
     - -679.2 (1,549)
   * - quad read to read rotator
     - -160.9 (184)
     - -243.3 (297)
   * - read rotator to partitions
     - -495.1 (470)
     - -591.2 (570)
   * - free-cell allocate loop
     - -526.4 (725)
     - -652.0 (993)
   * - credit check loop
     - -1,109.2 (403)
     - -818.7 (414)
   * - the rest of ``core_clk``
     - -1,280.3 (11,212)
     - -1,503.8 (15,931)
   * - design area with partitions and SRAMs
     - 282,220 um2 (47%)
     - 286,148 um2 (37%)

The spread costs timing. The write, read and allocate groups lost 82 to 126 ps and the credit check
gained 290 ps, the TNS doubled, and the worst path now runs from a port's reset register to a
free-cell pool, 244 um apart with 28 repeaters::

    core_clk                 worst -1503.8 ps  gates 11  594.8 ps  launch 103.7 ps  repeaters 28 1251.1 ps  wires  490.3 ps  span  244.0 um  u_control.g_status[3].engine_port_reset_q$_DFF_P_/QN -> u_buffer.g_pool[3].u_pool.taken_q$_SDFF_PN0_/D

Its WNS is still 262 ps better than run 016 C's -1,766 ps, but its TNS is 1.5 times run 016 C's.

The route of attempt B ran by hand on the placed database, one pass, without timing views: the
memory that the tree stage and a route with timing would have needed together was not free on the
shared machine in time. The clock nets are therefore unbuilt and routed as signal nets, and there is
no timing on route parasitics. In attempt A the fullest cut grew by 1.2% from placement to the
trees, so the comparison with A's route after the trees is close but not exact. The route took
4 min 24 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             9968432       4280138           42.94%            44 /  1 / 483325
    M3            17793818       3755548           21.11%             1 / 23 / 5262
    M4            14811449       4863947           32.84%            18 /  0 / 384829
    M5            12975814        849310            6.55%             2 /  5 / 1699
    M6            10899021       2477139           22.73%             9 /  0 / 81506
    M7             9299939        179839            1.93%             1 /  5 / 709
    Total         75748473       16405921           21.66%            75 / 34 / 957330

.. list-table:: First-pass overflow by layer, with the layer's usage in brackets
   :header-rows: 1

   * - layer
     - run 018 (166 um band)
     - attempt A (292 um), after the trees
     - attempt B (371 um), placed
   * - M2
     - 1,477,528 (105%)
     - 871,429 (43%)
     - 483,325 (43%)
   * - M3
     - 9,527
     - 20,987
     - 5,262
   * - M4
     - 733,019 (73%)
     - 627,569 (34%)
     - 384,829 (33%)
   * - M5
     - 5,813
     - 9,541
     - 1,699
   * - M6
     - 162,785 (61%)
     - 124,886 (29%)
     - 81,506 (23%)
   * - M7
     - 2,330
     - 5,004
     - 709
   * - total
     - 2,391,002
     - 1,659,416
     - 957,330
   * - gcells in the router's report
     - 15,406
     - 17,170
     - 12,737
   * - wire length (um)
     - 7,641,768
     - 7,529,137
     - 10,404,372

The overflow fell by 42% from A to B and by 60% from run 018, but it did not go. Where it lies has
hardly changed:

.. image:: pictures/grasswren_congestion_run39b.png

The red area still covers the SRAM row and the band just above it over the row's span, and the rest
of the band is under half used. The router's report puts 19,825 units of horizontal overflow in the
row (33,447 in A), 5,052 in the channel under it (12,024) and 27,655 in the band (36,993), of which
20,003 lie in the first 40 um above the row (28,669). Vertical overflow in the row fell from 20,547
to 3,966. The centre column shows the same::

    congestion: M4 channel    centre line x = 768.0 um:   249 of   226 tracks (110%), fullest gcell there 118%, fullest in the band 250%
    congestion: M4 SRAM row   centre line x = 768.0 um:  2126 of  1757 tracks (121%), fullest gcell there 150%, fullest in the band 236%
    congestion: M4 logic band centre line x = 768.0 um:  5113 of  5752 tracks (89%), fullest gcell there 208%, fullest in the band 236%
    congestion: M6 channel    centre line x = 768.0 um:   180 of   169 tracks (107%), fullest gcell there 125%, fullest in the band 189%
    congestion: M6 SRAM row   centre line x = 768.0 um:  1413 of  1318 tracks (107%), fullest gcell there 133%, fullest in the band 200%
    congestion: M6 logic band centre line x = 768.0 um:  3101 of  4314 tracks (72%), fullest gcell there 144%, fullest in the band 175%

So the cut through the band is no longer what binds. With every cut at 74% or less, what overflows
is the wiring that stays near the row: the bank columns' write and read data and the read and write
rotators, whose nets join columns across the row. Over the macros only M6 is free, the channel under
the row is 11 um, and the cells that drive these nets sit in the first 40 um above it even at half
the density, so their horizontal tracks are those of the row, the channel and that strip. A taller
band alone does not give them more.

Recommendation
--------------

The band of attempt B (371 um, partitions of 182.00 x 137.70 um, die 1,536 x 509 um) is the first
outline on which every cut through the row fits its tracks, with a margin of 11 points to the 85%
target, so the derivation holds. It is not enough for a route, and the plan's outline stays as it is
until one exists. The next attempt should give the row's own wiring more room where the map shows
it short: raise the SRAM row from the channel to the middle of the band, so that the bank columns
and rotators have band on both sides of the row, and keep the strip next to the row free of unrelated
logic with partial placement blockages. Both are floorplan changes judged again at global route.
The wire that joins every column to every port (write data and read data through the rotators) is
the RTL's, as run 018 found.


Other changes
-------------

* The tree builder stopped with an assertion in its sink clustering on the first attempt::

      [INFO CTS-0011]  Clock net "clk_tap_0_1_0_net" for macros has 15 sinks.
      /usr/include/c++/14/bits/stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
      6# cts::SinkClustering::findBestMatching(unsigned int) in /usr/local/bin/openroad.bin

  It clusters the gates of a tree only above 10 of them and indexes past its solutions when such a
  tree has fewer gates than the cluster size (20 in the settings). On the wider die the local trees at the ends
  hold 13 to 15 gates, so ``top_cts.tcl`` now holds the cluster size to the fewest gates on any
  clustered tree (13 in attempt A).
* The cut count is a proc (``top_row_cuts.tcl``) that the global route calls and that
  ``make cuts-place-grasswren`` runs on the placed top.

Time and memory
---------------

.. list-table:: 4 threads, shared machine
   :header-rows: 1

   * - stage
     - attempt A
     - attempt B
   * - top synthesis
     - 25 min 36 s, 3.9 GB
     - (same netlist)
   * - partition synthesis
     - 5 min 36 s, 1.1 GB
     - (same netlist)
   * - partition floorplan to abstract
     - 13 min 45 s, 1.0 GB
     - 15 min 52 s, 1.0 GB
   * - top floorplan
     - 1 min 5 s, 1.7 GB
     - 1 min 41 s, 1.7 GB
   * - top global placement and placement repair
     - 27 min 48 s, 4.7 GB
     - 35 min 50 s, 5.3 GB
   * - clock trees
     - 47 min 53 s, 9.9 GB
     - not run
   * - global route (stage, killed in its first extra iteration)
     - 9 min 7 s, 19.3 GB
     - \-
   * - global route, one pass, slow corner only
     - 12 min 13 s, 20.9 GB (route 3 min 11 s)
     - 7 min 8 s, 21.2 GB (route 4 min 24 s, placed database, no timing views)

What failed or was not run
--------------------------

* Neither attempt routes without overflow: 1,659,416 units after the first pass in A and 957,330
  in B. The finding R2 of the design review stays open, and ``doc/plan.rst`` keeps its outline.
* Attempt A's global route stage was ended by the out-of-memory killer in its first extra
  iteration (19.3 GB). Its figures come from the stage's script run by hand on the same tree
  database with the slow corner only, routed in one pass because the new cut count put the
  fullest cut over its tracks. Repair and timing on route parasitics were not reached.
* Attempt B had no clock trees. Its route ran on the placed database without timing views, so it
  has no timing on route parasitics and its clock nets were routed unbuilt, as signal nets.
* No extra router iterations ran in either attempt, so the overflow is the first pass's.
* The partition was placed and abstracted at both outlines but not routed, so the top read the
  placed abstract and its ``pclk`` figures after the trees (-3,356 ps) are the abstract's. No
  sign-off check ran at either level, and the IR drop of the new outlines was not analysed.
* After the trees of attempt A the top's ``core_clk`` registers sit at about 1,050 to 1,075 ps of
  insertion at SS, against the specification's 600 ps, on a 1,352 um die. Attempt B's die is
  wider still, and its trees were not built.
* The spread placement of attempt B costs 223 ps of WNS and doubles the TNS at placement.
