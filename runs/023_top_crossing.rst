Run 023: the port buses across the SRAM row, split by half
==========================================================

Run 018 found that no global route of the top exists on the plan's floorplan, because up to 8,025
nets cross a cut through the SRAM row against 4,550 horizontal tracks. Most of them came from the
shared buffer: every port's write data reached all 16 bank columns through one set of input
registers in the cell engine, and every egress port gathered its read data from all four quads.
We split the bank logic into a west half (quads 0 and 1) and an east half (quads 2 and 3), placed
the top again and counted the nets across every cut through the row at placement. The partition
was the placed partition of run 019, with its abstract written again from that database (the
abstract views that came with it were those of an older partition, 125 x 190.89 um, and the
global placement stage stopped on eight unconstrained ``pclk_rst_n`` endpoints against them).
Every OpenROAD run used 4 threads.

The change was judged at placement and is not merged into the main line: without regions it made
the fullest cut and the placed timing worse, and the regions did not legalise. It stands on the
branch ``top-bank-halves`` (commits ``d4a90e6`` to ``05c31c9``, on the RTL and flow of
``0656e2a``), where the files and the ``make cuts-place-grasswren`` target named below are found. Figures are at SS in the ``func`` mode on placement parasitics
with ideal clocks, the partitions timed by their abstract and the SRAMs by typical-only models, so
they are estimates.

What was changed
----------------

**RTL.** The new module ``gw_buffer_half`` holds a half's eight bank columns with their lane
multiplexers, its own copy of the units of all eight ingress ports, and a read merge of its eight
columns for each egress port. The copy is loaded from the partitions' ``ing_data`` pins in the same
cycle as the cell engine's input register, which now feeds only the router. The lane write of a
unit therefore stays in slot g+5+u after the grant, the lane arbiter books its lanes as before, and
no step of the latency budget changes. Each read rotator takes the OR of the two halves' merged
buses into its arrival register. The testbench gives the same results as before the change:
``signoff run signoff/grasswren.toml --only lock,design,bench -j 2`` passed 22 of its 23 items,
with ``credits_full_rate`` the known miss (892 per mille against 990), a workload of 789 per mille
and a latency of 42 cycles.

**Synthesis.** ``gw_buffer_half`` carries ``keep_hierarchy``, so each half is mapped as a module of
its own. ``flow/scripts/synth_top.tcl`` names its cells and flattens it only as the netlist is
written, so every cell of a half, gates included, carries the half's instance path
(``u_buffer.g_half[0].u_half.half_1234``). The top grew from 315,207 to 317,193 cells at synthesis
(each half 19,797 cells and 2,800 um2), mostly the second copy of the write data.

**Cut count.** The count of run 018 is now the proc ``row_cuts`` in
``flow/scripts/top_row_cuts.tcl``. The global route calls it as before, and
``make cuts-place-grasswren`` runs it on the placed top.

Regions for the halves
----------------------

We held each half's cells to its own quads with a region and group in the floorplan, from the
partition row up into the logic band. Global placement kept them there (the placer reports a
region of 23,143 um2 for each half, with 4,179 um2 of cells), but the legalisation that the global
placement stage runs straight after it failed twice::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [ERROR DPL-0017] cannot place instance u_buffer.g_half\[0\].u_half.copy_data\[664\]$_DFF_P_.

The first time the region's sides lay 2 um outside the outer SRAMs. Seven copy registers of ports 4
to 7 were left against the east side of the west half, at x = 515.8 um and y = 243 to 268 um, in the
halo beside quad 1's last SRAM, where the macro's halo leaves no row. The legaliser searches only
500 sites and 100 rows (27 um) around a cell, and a region cell may not leave its region. The band
above the row is more than 27 um away, so the only sites within reach lay in the bank column 17 to
29 um to the west, and none of them was free. The second time the sides lay on the SRAM edges, and
the legaliser stopped in the same way on another copy register of the west half. The global
placement stage legalises with the default reach, while the placement stage uses
``detailed_placement_args``, so the regions were taken out of the floorplan again. Before
legalisation, the placement with regions gave the cuts in the third column below.

Results
-------

The counts are nets with pins on both sides of the middle of each macro of the row, against the
horizontal tracks there after the layer adjustments of the global route. Run 016 C is the latest
placement of the top before this change, counted on its database with the same proc.

.. list-table:: Nets across each cut through the SRAM row, and their share of its tracks
   :header-rows: 1

   * - cut
     - run 016 C, placed
     - halves with regions, global placement only
     - halves, placed
   * - quad 0 SRAM 0 (x = 337.9 um)
     - 5,034 (111%)
     - 3,995 (88%)
     - 7,270 (160%)
   * - quad 0 SRAM 1
     - 5,782 (127%)
     - 5,051 (111%)
     - 8,016 (176%)
   * - quad 0 SRAM 2
     - 6,388 (140%)
     - 5,367 (118%)
     - 8,986 (197%)
   * - quad 0 SRAM 3
     - 7,004 (154%)
     - 6,251 (137%)
     - 8,702 (191%)
   * - quad 1 SRAM 0
     - 7,285 (160%)
     - 6,607 (145%)
     - 8,738 (192%)
   * - quad 1 SRAM 1
     - 7,737 (170%)
     - 6,980 (153%)
     - 7,298 (160%)
   * - quad 1 SRAM 2
     - 6,987 (154%)
     - 6,991 (154%)
     - 6,257 (138%)
   * - quad 1 SRAM 3
     - 7,897 (174%)
     - 5,953 (131%)
     - 5,881 (129%)
   * - descriptor file 4 (x = 523.3 um, 5,030 tracks)
     - 8,301 (165%)
     - 6,324 (126%)
     - 6,327 (126%)
   * - descriptor file 5 (centre, x = 543.7 um)
     - 8,339 (166%)
     - 7,202 (143%)
     - 7,304 (145%)
   * - descriptor file 6
     - 8,071 (160%)
     - 7,122 (142%)
     - 7,448 (148%)
   * - descriptor file 7
     - 8,324 (165%)
     - 6,509 (129%)
     - 7,329 (146%)
   * - quad 2 SRAM 0
     - 8,308 (183%)
     - 6,416 (141%)
     - 6,893 (151%)
   * - quad 2 SRAM 1
     - 7,810 (172%)
     - 7,231 (159%)
     - 6,971 (153%)
   * - quad 2 SRAM 2
     - 7,806 (172%)
     - 6,971 (153%)
     - 7,409 (163%)
   * - quad 2 SRAM 3
     - 7,335 (161%)
     - 7,034 (155%)
     - 7,150 (157%)
   * - quad 3 SRAM 0
     - 7,155 (157%)
     - 6,971 (153%)
     - 7,241 (159%)
   * - quad 3 SRAM 1
     - 6,817 (150%)
     - 6,016 (132%)
     - 5,322 (117%)
   * - quad 3 SRAM 2
     - 6,654 (146%)
     - 5,394 (119%)
     - 4,898 (108%)
   * - quad 3 SRAM 3
     - 6,423 (141%)
     - 4,463 (98%)
     - 4,444 (98%)
   * - fullest cut
     - 183%
     - 159%
     - 197%

The SRAM cuts have 4,550 tracks and the descriptor cuts 5,030. Placement repair hardly changes
the count: run 016 C gave 184% after global placement and 183% after repair, and the halves 197%
both times.

Without regions the split does not help the fullest cut. Every cut from quad 1's second SRAM
eastward but one carries up to 2,000 fewer nets than in run 016 C, but the cuts of quad 0 and of
quad 1's first SRAM carry 1,450 to 2,600 more. At quad 0's third SRAM the west half alone drives
2,979 of the 8,986 nets (its gates 1,502, its copies of the write data 736, its bank column
registers 586 and its copies of the valids 155), beside 813 from the ingress engines and 785 from
the configuration registers, so the placer has spread the west half over the band west of quad 1.
With regions the fullest cut falls to 159%, and every cut but one falls, by up to 2,000 nets.

We traced the nets across two cuts of the placement with regions back through repeaters to their
drivers. Inside a half (quad 1 SRAM 1) the two halves drive 2,942 of the 6,984 nets: copies of the
write data 1,017, gates 1,558 (the read merges of the eight egress ports and the lane multiplexers'
partial terms), bank column registers 254 and copies of the valids 113. The
partitions' unit buses to the far copies add about 820, the unnamed gates outside the halves
(engines, control block, lane arbiter and rotators) 1,370, and the rest are the engines' registers,
the schedulers and the configuration registers. At the centre the halves drive 1,112 nets, mostly
the merged read buses to the ports on the other side, the partitions about 1,040, and the unnamed
gates 2,498. Every cut between a half's own bank columns must carry that half's copy of the write
data and its read merges, 1,024 nets each, and with the unit buses to the far half and the other
half's read buses that is 3,000 to 3,600 nets. At 90% of an SRAM cut's tracks (4,095 nets) only 500
to 1,100 are then left for the rest of the top, which takes about 3,200 there, so no cut inside a
half can reach the target by the split alone.

.. list-table:: Placed top, setup at SS, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - group
     - run 016 C
     - halves, placed
   * - design WNS
     - -1,766.0
     - -2,226.2
   * - design TNS (ns)
     - -3,594
     - -4,817
   * - partition-to-quad write
     - -529.0 (2,023)
     - +165.6 (0)
   * - quad read to read rotator
     - -219.8 (154)
     - -355.1 (493)
   * - read rotator to partitions
     - -324.4 (328)
     - -782.1 (925)
   * - free-cell allocate loop
     - -359.0 (472)
     - -610.3 (864)
   * - credit check loop
     - -534.6 (230)
     - -728.2 (206)
   * - the rest of ``core_clk``
     - -1,766.0 (10,765)
     - -2,226.2 (12,494)
   * - top cells, synthesis
     - 315,207
     - 317,193
   * - top cells, placed
     - 374,447
     - 388,369

The write group now starts at the halves' copies and passes with +165.6 ps, against -529.0 ps in
run 016 C, so the far-quad write of design review case R20 closes at placement without the extra
register stage and without its lost lane slots. The long wire is now the one from a partition pin to
the far half's copy. Its worst path passes with +394.4 ps into the west half (from port 7, 11
repeaters) and +409.1 ps into the east half (from port 0), with no failing endpoint. Both start
from the arc of the partition's abstract, which puts ``ing_data`` at -207.2 ps, so they share that
estimate. The other groups lost 135 to 460 ps. The worst path is again the write request from an
ingress engine to the lane arbiter and the pools (-2,226.2 ps, 43 repeaters, 660.6 um from start
to end), which was -1,514.5 ps in run 016 C::

    core_clk                 worst -2226.2 ps  gates 12  680.6 ps  launch  86.2 ps  repeaters 43 1857.9 ps  wires  531.1 ps  span  660.6 um  u_engine.g_ingress[1].u_ingress.wr_req_q$_SDFF_PN0_/QN -> u_buffer.g_pool[0].u_pool.nonempty$_SDFF_PN1_/D

.. image:: pictures/grasswren_place_run23.png

The picture shows the placed top without regions, drawn with the commands of ``make
picture-place-grasswren``: the shared buffer in purple, the cell engine in brown and the control
block in orange.

.. list-table:: Time and memory (4 threads, shared machine)
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - top synthesis
     - 22 min 15 s
     - 2.2 GB
   * - floorplan
     - 1 min 7 s
     - 1.6 GB
   * - global placement and legalisation
     - 13 min 27 s
     - 3.8 GB
   * - placement repair and legalisation
     - 10 min 40 s
     - 4.2 GB

What failed or was not run
--------------------------

* No cut is under 90% of its tracks. The fullest is at 197% on the placed top, and at 159% with
  regions before legalisation.
* Placement with regions failed twice in the legalisation of the global placement stage
  (``DPL-0017``). The stage's legaliser was not changed, so the regions are not in the floorplan.
  A legalisation of the first placement with regions at the placement stage's reach
  (``-max_displacement {100 100}``) was stopped after 55 minutes without a result, so whether that
  reach would legalise the regions is not known.
* The placed top's WNS and TNS are worse than in run 016 C (-2,226 ps and -4,817 ns).
* No clock tree, global route or sign-off check of the top was run. The bench ran on the RTL only.
