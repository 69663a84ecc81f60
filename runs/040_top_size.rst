Run 040: the top after four of the proposals of run 030
=======================================================

At ``9f1a034`` the top synthesises to 331,130 cells in the flow, against a size bar of 60,000. Run
030 proposed eleven changes with estimated savings. We made four of them, in the order P3, P4, P9
and P10, each as a commit with its RTL and specification text. After each commit the testbench ran
through the sign-off command and the top was synthesised with the hierarchy kept. P4 made the top
larger and was reverted.

How it was measured
-------------------

The testbench ran as ``signoff run signoff/grasswren.toml --only lock,design,bench --out
build/so_bench``, with ``-j 2`` (``-j 1`` for the last state) because a synthesis ran beside it on
the three cores we had. The cell counts come from ``scripts/top_size_synthesis.tcl`` and
``scripts/top_size_table.py`` of run 030, run on an export of each commit (``git archive``). This is
the default ABC mapping, which took 14 to 17 minutes and 6.3 GB a run on the loaded machine. The
table script now also files the shared routers and their queues under the routers and the ingress
event queues.

Run 030 gave its estimates in the mapping with the flow's own ABC script, which comes out about 20%
larger than the default mapping for the same logic. Its figures and ours are therefore compared
only roughly, and the measured savings below are those of the default mapping. The flow's flat
synthesis (``make synth-grasswren THREADS=3``) was run once, on the last state.

Results
-------

.. list-table:: Cells of the top with the hierarchy kept, default ABC mapping
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - state
     - commit
     - estimate (run 030)
     - saved
     - top after
     - where
   * - start
     - ``9f1a034``
     - \-
     - \-
     - 298,940
     - \-
   * - P3, windows on 1 MB granules
     - ``3398696``
     - 9,400
     - 9,668
     - 289,272
     - routers 7,623, register copies 2,045
   * - P4, one router for two ports
     - ``5747e40``
     - 10,600
     - -3,763
     - 293,035
     - routers 10,592, wait queues -11,016, split route queue -1,733
   * - P9, one copy of the configuration
     - ``cea63e1``
     - 4,100
     - 3,595
     - 289,440
     - APB block 4,426, core registers -759
   * - P10, one departure and return queue
     - ``86f5a90``
     - 2,400
     - 3,823
     - 285,617
     - read engines 3,977, schedulers -432
   * - P4 reverted
     - ``db7202a``
     - \-
     - 3,523
     - 282,094
     - routers and queues of P4

P3 and P9 came close to their estimates. P3 takes the low 20 bits out of every window compare and
out of both register copies. P9 leaves the APB block with 64 written flags in place of 1,312 bits of
configuration (1,632 before P3), and the core gains the read select for those registers, since they
are now read through the handshake. P10 saved more than estimated, because the departure queue of
six 14-bit entries goes whole, and the scheduler only gains a three-bit count of the departed
records at the head of its queue and the check that every departure has its record. That check was
seen to fail once, in a private build whose scheduler drops the records of Non-Posted TLPs: the
``ordering`` run stops on it at 749 ns.

The last state, P3, P9 and P10 without P4, has 282,094 cells with the hierarchy kept, 16,846 (5.6%)
fewer than at ``9f1a034``, and 57,566 flip-flops against 60,129.

.. list-table:: Flat synthesis of the flow
   :header-rows: 1

   * - state
     - cells
     - flip-flops
   * - ``49b9ef4`` (CI on a fresh clone, the same RTL as ``9f1a034``)
     - 331,130
     - \-
   * - ``db7202a``
     - 313,907
     - 57,144

The flat count fell by 17,223 cells (5.2%), close to the 16,846 of the hierarchical count, and the
cell area of the flat netlist is 66,449 um2. The top is still more than five times its size bar.
As run 030 found, the per-port engines that the specification asks for set its size, and these
changes do not move it near 60,000.

The early run of CI on this netlist (``signoff run signoff/grasswren.toml --early`` with the flat
netlist, 14 minutes) passes ``lock``, ``sdc``, ``constrained`` and ``exceptions``. No constraint
named a register that the changes removed. The partition's Liberty was not built here, so its paths
were not judged.

Testbench after each change
---------------------------

Eleven of the twelve runs passed at every step, as on ``9f1a034``. ``credits_full_rate`` is the
known miss, and its 64-byte figure is the one that moved.

.. list-table:: ``signoff run signoff/grasswren.toml --only lock,design,bench``, simulator seed 1
   :header-rows: 1

   * - state
     - runs passed
     - ``link_utilization_permille``
     - ``queue_latency_cycles``
     - 64-byte writes, lowest port (per mille)
     - 16-byte messages (per mille)
   * - ``9f1a034``
     - 11 of 12
     - 776
     - 23
     - 900
     - 306
   * - P3
     - 11 of 12
     - 776
     - 23
     - 900
     - 306
   * - P4, requests held from the first waiting header
     - 11 of 12
     - 776
     - 23
     - 896
     - 306
   * - P4 as committed
     - 11 of 12
     - 776
     - 23
     - 902
     - 306
   * - P9
     - 11 of 12
     - 776
     - 23
     - 902
     - 306
   * - P10
     - 11 of 12
     - 776
     - 23
     - 902
     - 306
   * - P4 reverted
     - 11 of 12
     - 776
     - 23
     - 900
     - 306

The runs that check the changed behaviour are ``routing`` (window edges with the windows on 1 MB
granules) and ``apb`` (reset values, every writable bit, and the defaults read after an
``apb_rst_n`` while the core keeps its values). The testbench needed two kinds of window values
changed for P3, which the specification change requires: the low halves of the routing run's
windows moved to 1 MB steps, because its edge addresses (base - 4 and limit + 1) would otherwise
fall inside the coarser windows, and the APB run now expects ``MEM_BASE_LO`` to reset to
0xFFF0_0000 and ``MEM_LIMIT_LO`` to read 0xFFF0_0000 after a write of all ones. The reference
model compares granules as well, and its routing vectors did not change.

Why P4 was reverted
-------------------

Each pair of ports took one router. A header that finds the router busy with the other port waits
at its port and is presented again in the next cycle, the port that waited last going first. The
header reaches the router four cycles after its cell's grant, so when a wait starts, the headers of
up to four earlier grants, a raised request and a kept one are still on their way. The wait queue
has to hold them, and every entry is 56 bits (address bits 63 to 20, the target bus and four bits of
type decode). The fields that need no routing moved into the ingress engine and were queued on
arrival, beside a four-bit queue of route answers.

Holding a port's write requests from its first waiting header allows four entries, but it cost
``credits_full_rate`` 4 per mille (896). Holding them from the second waiting header needs five
entries, and gave 902 with every other figure unchanged. A private probe of that build (not
committed) counted the waits in all twelve runs: at most three headers waited at one port, and 366
of the 4,511 headers of ``credits_full_rate`` waited a cycle.

The synthesis then showed the cost. The four pair routers have 10,592 cells fewer than the eight
routers, but the eight wait queues take 11,016 cells, splitting the route queue 1,733 more and the
rest of the ingress engines about 1,400 more, so the top grew by 3,763 cells. The estimate of run
030 took a header to wait at most one cycle and did not count the headers that are already on their
way. Even the four-entry queues of the first build, about 8,800 cells, would have left the top
larger, so P4 was reverted in ``db7202a``. The design review needs no change.

What was not run
----------------

* No placement, timing or power run. The shorter compares of P3 and the added read select of P9 are
  not timed.
* The flow's flat synthesis ran only on the last state (``make synth-grasswren THREADS=3``, 25
  minutes), and the mapping with the flow's ABC script of run 030 was not repeated, so the estimates
  and the measured savings are in different mappings.
* The last two commits only change text and line breaks. The testbench was run again on them
  (``59042f4``) with the same figures, and the synthesis was not.
* Only simulator seed 1 was run. Coverage, mutants and the gate-level simulation were not run.
* P1, P2, P5 to P8 and P11 were not made.
