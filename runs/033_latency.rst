Run 033: one-cell TLPs at one a cycle
=====================================

At ``b63af59`` the ``latency`` run printed ``FIGURE queue_latency_cycles 35`` against the bound of
24 (design review case R12). Run 029 left two steps of the top that take a one-cell TLP only every
two cycles, the lane arbiter's write spacing and the in-order stage of the ingress engine. We took
the flit that ends fourteen 16-byte reads from port 3 through the same private probe as in run 029
(a module bound into a private build of the testbench, not committed, built with the sign-off
command line and run from simulator seed 1), first at ``b63af59`` and then after each change. Cycle
0 is the ``core_clk`` edge after the ``pclk`` edge that samples the flit's last beat, and each event
is counted at the edge that samples it.

Where the cycles went
---------------------

.. list-table:: The fourteenth read, cycle reached at each step
   :header-rows: 1

   * - step
     - planned
     - ``b63af59``
     - after
   * - last unit written into the ingress FIFO
     - 3
     - 3
     - 3
   * - last unit read into the assembly buffer
     - 7
     - 13
     - 7
   * - last cell announced (``ing_cell_valid``)
     - 8
     - 14
     - 8
   * - last lane grant (``wr_grant`` at the engine, g)
     - 9
     - 21
     - 11
   * - last unit in the top input register
     - g + 4
     - 25
     - 15
   * - verdict in the top input register
     - one after the last unit
     - 26
     - 16
   * - last cell taken by the in-order stage
     - \-
     - 28
     - 17
   * - verdict handed to the commit engine
     - \-
     - 30
     - 18
   * - splice offered to the queue control
     - \-
     - 32
     - 20
   * - splice applied (acceptance register)
     - \-
     - 34
     - 22
   * - ``sb_enq_valid``
     - 21 to 23
     - 35
     - 23

At ``b63af59`` the top granted port 3's one-unit cells two cycles apart and its in-order stage took
one every two cycles, so the partition's five cell slots filled and it read the FIFO at the same
pace::

    PROBE 3419.5 C wr_grant
    PROBE 3421.5 C wr_grant
    PROBE 3423.5 C wr_grant
    PROBE 3425.5 C wr_grant

After the changes the grants follow one a cycle, with the pauses that the partition makes (below).
Cycle 0 is at 3414.5 ns in both runs::

    PROBE 3417.5 C wr_grant
    PROBE 3418.5 C wr_grant
    PROBE 3419.5 C wr_grant
    PROBE 3420.5 C wr_grant
    PROBE 3421.5 C wr_grant
    PROBE 3423.5 C wr_grant
    PROBE 3424.5 C wr_grant
    PROBE 3425.5 C wr_grant

The lone TLPs stay at 14 cycles and the write across a flit boundary at 20.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - 14 reads
   * - The engine offers the lane arbiter the cell behind its request (``wr_next``, ``wr_next_units``,
       registered). In the cycle after a one-unit cell is granted the arbiter takes its want and units
       from ``wr_next`` instead of ``wr_req``, and the write spacing becomes the cell's units, so a
       one-unit cell no longer waits a cycle. ``wr_next`` is offered only for the first cell of a TLP,
       so the arbiter takes the new-TLP quad for it. The engine keeps that request raised even when a
       hold comes up in the meantime, because the arbiter may already have granted it.
     - 35 (the in-order stage still holds the pace)
   * - The in-order stage appends a one-cell TLP in the cycle that takes its cell, when the TLP opens a
       list or joins the list whose tail is the one-cell TLP taken just before it. Every such
       descriptor is written with its next field set to the cell behind it in the cell queue, so the
       TLP's own descriptor is its only write. The list append of the append step and of this case is
       one block, with one-hot slot selects and a sum per slot. The cell queue and the route queue
       hold ten entries instead of six, with registered heads, and the marks, the pop count and the
       per-tag cell counts have five bits instead of four.
     - 24
   * - With no route queued, the router's output register serves a first cell directly.
     - 23

The deeper cell queue needs the wider marks. A mark is judged ahead of or behind the pop count within
a window of its width, and in a 4-bit window a verdict with nine of its cells still queued reads as
seven cells past them, so it was handed over too early. A first try with nine cells and 4-bit marks
failed the ``routing`` run at seed 1 that way::

    [6165000] ERROR: port 0: TLP 000160 type 60 28 bytes from port 5 (seq 26, route 0, bus fc) overtook a younger TLP of its class

A new assertion checks that a TLP joining a list without a link write finds the previous descriptor
pointing at it. A private copy that writes the cell's own number as its next field stops on it in the
fourteen-read flit::

    [3418000] %Error: gw_ingress_engine.sv:1376: Assertion failed in grasswren_tb.dut.u_engine.g_ingress[3].u_ingress: 'assert' failed.

What is left in the 23 cycles
-----------------------------

The partition pauses twice in the fourteen reads (cycles -2 and 4 of the read into the assembly
buffer). With grants on successive cycles a cell slot is busy for six cycles, from the completion of
its cell to the drive that the top's grant starts, and the partition has five slots. The last cell is
granted three cycles after its announcement, one more than a lone cell, since the engine offers it
from its input register through ``wr_next``. The commit engine then waits one cycle for the last
descriptor write, because its first offer is enabled from registered write counts, and the queue
control takes two cycles from the offer to applying the splice.

Gate depth
----------

Each changed module was synthesised alone with yosys (``read_slang``, ``synth -flatten``, the RVT
cells of the slow corner) and timed in OpenSTA at SS with an ideal 1,000 ps clock, inputs at 0 ps.
The lane arbiter uses the model of the lane work before this run, in which ABC maps without buffering,
so its figures count cells on the path rather than give a delay to trust. The ingress engine is
mapped with ABC buffering and sizing (``buffer``, ``upsize``, ``dnsize``), because without them its
nets of several hundred loads dominate every path.

.. list-table::
   :header-rows: 1

   * - path
     - ``b63af59``
     - after
   * - lane arbiter: pool allocate enable, worst
     - 10 cells, 1,063 ps
     - 9 cells, 962 ps
   * - lane arbiter: write request inputs to the allocate enable
     - 9 cells, 572 ps
     - 9 cells, 651 ps
   * - lane arbiter: lane booking registers
     - 14 cells, 1,363 ps
     - 14 cells, 1,275 ps
   * - ingress engine: worst register to register
     - 842 ps
     - 860 ps
   * - ingress engine: list registers (slot head, tail, counts, sums)
     - 842 ps
     - 860 ps
   * - ingress engine: descriptor write queue entries
     - 826 ps
     - 849 ps
   * - ingress engine: commit engine's splice registers
     - 832 ps
     - 858 ps
   * - ingress engine: ``wr_req_q`` (and the new ``wr_next`` register)
     - 734 ps
     - 737 ps (740 ps)
   * - ingress engine: registered heads of the cell and route queues
     - \-
     - 849 ps

The arbiter's select between ``wr_req`` and ``wr_next`` is on a register it owns (``wr_grant``), and
the allocate enable is no deeper. The arbiter's worst path, from the lane bookings into the read
decision, has 15 cells in both netlists (1,518 and 1,557 ps) and does not pass the changed lines. The free-cell allocate loop and the credit check are otherwise
untouched. In the engine the one-cell append puts the list search (tag and target compare against the
four slots) and the take decision in front of the list registers in one cycle. The registered queue
heads take the entry select off that path, which brought it from 1,046 ps back to 868 ps in this
model, and the router bypass adds a 2:1 select at the route head.

The engine grows from 18,408 to 20,629 cells in the buffered model, mostly
the four more entries and the heads of the two queues, so eight engines add about 17,800
cells to the top, 5.6% of the 318,854 of run 030.

Results
-------

The ``b63af59`` column comes from the same sign-off command on the unchanged worktree (with
``--out build/so_base``), and the ``6f0fa2f`` column from the sign-off run of the commit with these
changes.

.. list-table:: ``signoff run signoff/grasswren.toml --only lock,design,bench --out build/so_bench -j 2``
   :header-rows: 1

   * - check or run
     - ``b63af59``
     - ``6f0fa2f``
   * - ``lock``
     - 2 of 2 items passed
     - 2 of 2 items passed
   * - ``design``
     - 14 of 14 items passed
     - 14 of 14 items passed
   * - ``bench``
     - 22 of 23 items passed, runs 47 s in all
     - 22 of 23 items passed
   * - ``latency``
     - pass, 35 cycles
     - pass, 23 cycles
   * - ``workload``
     - pass, 778 per mille
     - pass, 792 per mille
   * - ``credits_full_rate``
     - fails, 909 per mille
     - fails, 897 per mille
   * - other eight runs
     - pass
     - pass

The sign-off report of ``6f0fa2f``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    OPEN  bench        22 of 23 items passed, 208 s
            fail run/test=credits_full_rate: BENCH FAIL (1 errors), after: [3840000] ERROR: 64-byte writes at full rate carry 897 per mille, below 990; ...
    figures: bench_link_utilization_permille=792 bench_queue_latency_cycles=23

``credits_full_rate`` is lower at seed 1. Over simulator seeds 1 to 16 (``+seed=N`` with the same
Verilator seed) both commits give one of two figures. ``b63af59`` gives 909 at ten seeds and 888 at six
(mean 901), and ``6f0fa2f`` gives 897 at those ten and 905 at the other six (mean 900), so the worst
seed is better and seed 1 falls into the worse of the new pair. The lowest figure is always the flow
from port 0 to port 1. In both builds the queue (1, P) was never empty in the measured window, with 384
and 382 departures and 114 splices of the same sizes, so the departures at port 1 set the pace and not
the receive path. Those depend on how port 1's reader fares in the lane arbitration, which moves with
the earlier splices of every port. We found no change in the scope of this run that keeps seed 1 at
909, and the run stays on the pending list with its lower figure.

.. list-table:: Other seeds (``+verilator+seed+N +seed=N``)
   :header-rows: 1

   * - seed
     - ``latency``, ``6f0fa2f``
     - ``workload``, ``b63af59``
     - ``workload``, ``6f0fa2f``
   * - 1
     - 23
     - 778
     - 792
   * - 2
     - 23
     - 784
     - 807
   * - 3
     - 23
     - 793
     - 792
   * - 4
     - 23
     - 789
     - 784
   * - 5
     - 23
     - 778
     - 786
   * - 6
     - 23
     - 793
     - 802
   * - 7
     - 23
     - 778
     - 774
   * - 8
     - 23
     - 784
     - 800

All eleven runs were also run at seeds 2 and 3 on the sign-off build of ``6f0fa2f``. They pass and fail
as at seed 1, with ``credits_full_rate`` at 905 per mille.

``make four-state`` passes on ``6f0fa2f`` and writes only under ``build/``::

    50.209 ns: last reset released
    FOUR-STATE PASS: no control output unknown for 200 ns after reset

What was not checked
--------------------

* The partition RTL was not changed. In a private build with six cell slots in
  ``pp_core_ingress`` and six announced cells in the top's info queue, the fourteenth read is shown
  at 21 cycles, and the other runs pass and fail as above at seed 1 (``credits_full_rate`` 897,
  ``workload`` 792).
* Neither level was synthesised in the flow or placed with these changes, and the depth figures come
  from the module models above. Gate-level runs, coverage and mutants were not run, and the Murphi
  commit model was not run again. A first cell may now be appended in the cycle it is taken, which the
  model's pipeline does not have as a step of its own.
* The latency was measured with the probe at seed 1 only.
