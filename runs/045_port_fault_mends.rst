Run 045: port faults found against the specification, their tests and mends
=========================================================================

Simulating the RTL of ``045bf2d`` against the specification and the interface specification showed
eleven faults at the ports: a byte fix applied to the wrong cell, a replay livelock on a link whose
every flit carries a corrected byte, commits that stop behind one waiting Posted TLP, the old link's
FC limits in the first init flits after a restart, the core ends of the partition's handshakes reset
by ``core_rst_n`` only, ``pipe_tx_valid`` falling inside flits, queue latency above 24 cycles for a
flit whose TLPs go to several ports, 36-byte writes below their sustained rate, a done pulse in the
first cycle of ``sts_port_reset``, an assertion at a port reset after a rewind, and the APB outputs
changing between ``apb_clk`` edges. Each got a bench check, written from the documents, and a mend.
Two more faults came out of the new checks: a cycle without a beat when a restart falls between
flits, and the partner's old FC limits taken from idle flits in INIT1 after a ``pclk`` reset.

The bench can have only twelve runs, so the checks are phases of the existing runs or checks that
stand in every run (the link partner fails a run when ``pipe_tx_valid`` falls outside DOWN, and
reads the FC fields of init flits). The two rare reset faults at the partition's boundary have a
bench of their own, ``tb/partition``, run by ``make bench-partition``.

Tests before and after
----------------------

The same bench and partition bench were run on the RTL of ``045bf2d`` and on the mended RTL
(``signoff run signoff/grasswren.toml --only design,bench -j 6`` and ``make bench-partition``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - RTL of ``045bf2d``
     - mended RTL (``75c1abd``)
   * - byte fix of a dropped write's open cell (``errors``)
     - assertion at ``gw_ingress_engine.sv:1502``
     - Y arrives intact
   * - stuck corrected bit in byte 242, 236, 237 (``errors``)
     - 3 of 20 writes not delivered, 20 Naks and 20 replays (242); 35 of 40 (236, 237)
     - delivered after 1 or 2 Naks
   * - 210 reads behind one waiting write (``ordering``)
     - 209 of 210 committed, a write to an idle port not delivered
     - all committed, every write delivered
   * - FC limits of init flits after 16 restarts (``drain``)
     - "class 0 advertises 54/286 credits against an allocation of 24/256"
     - pass
   * - ``pipe_tx_valid`` inside flits (every run)
     - falls in 8 of 12 runs, 68 times in ``workload``
     - falls in 2 runs: ``workload`` 3, ``reset_all`` 2 (``errors`` 29 before the fix lookups ran ahead)
   * - 14 reads to seven ports in one flit (``latency``)
     - 28 to 52 cycles, figure 52
     - 22 cycles
   * - 36-byte writes (``credits_full_rate``)
     - 553 per mille on port 0
     - 611 to 620 on every port
   * - done pulses at ``sts_port_reset`` (``egress_reset``)
     - in 84 of 100 resets, free places up to 21
     - none
   * - port reset after a rewind (``reset_each``)
     - assertion at ``gw_ingress_engine.sv:1406``
     - pass
   * - APB outputs only on ``apb_clk`` edges (``apb``)
     - both changed 2.5 ns after an edge
     - pass
   * - old FC limits from idle flits in INIT1 (``egress_mixed_reset``)
     - 5 completions beyond the partner's credits
     - pass
   * - restart between flits (``drain``, after the FC mend)
     - 10 cycles without a beat at beat 0
     - pass
   * - bench items passed
     - 14 of 24
     - 21 of 24
   * - ``credits_full_rate`` 64-byte writes
     - 904 per mille
     - 937 per mille

Mends
-----

* Byte fixes: the held entry of a dropped TLP's cell goes back to the partition only at the good
  verdict that covers the cell, since the partition names that entry for its open cell until then.
* Livelock: a corrected flit that is bad whatever the decoder finds (out of sequence, dropped,
  misframed, tainted) is judged when it closes, with the corrections of bytes 236 and 237 applied to
  the sequence and type bits for that decision, so it no longer takes the flit behind it along.
* Commit stall: the hold of Non-Posted and Completion splices at 208 behind the newest Posted TLP is
  gone. Every TLP in those counts holds a header credit of its source, and the sums of the Non-Posted
  and the Completion header allocations are at most 255, so the counts cannot wrap.
* FC after a restart: the flit builder sends FC valid 0 from a data link reset until it has seen
  ``cfg_fc_valid`` low, and in INIT1 only the partner's init flits give its limits.
* Handshake resets: the core ends of the FC and status bundles and of the fix-release toggles take
  the port's own reset.
* Transmit stream: the packer starts a TLP only with the rest of it, or two units after its header,
  in the egress FIFO; the top reads the later cells of a TLP ahead of other reads and writes in their
  quad; the byte-fix lookups of a TLP's later cells run ahead of the cells, and while the ingress
  port holds a fix entry the first cell of a multi-cell TLP waits until the next descriptor and its
  lookups are back; a data link reset between flits starts an init flit at once.
* Latency: one list per egress queue per flit, kept beside the egress port and spliced at every port
  at once, Posted first. A write count that stepped over its target once hung a commit engine in the
  first merge (port 0's writes never delivered in ``credits_full_rate``); it now counts as reached.
* Done pulses are masked with the value that ``sts_port_reset`` takes at the next edge.
* A cell beyond the last verdict received during a port's cleanup is freed as it is taken.
* The APB block's outputs come from flops on ``apb_clk``.

What stays open
---------------

* ``pipe_tx_valid`` still falls inside TLPs. In ``workload`` (3 falls) four or five readers ask for
  one quad at once and a later cell waits 4 to 6 cycles for its lane; the top does not guarantee the
  pace while more than four ports read cells of one quad (Pace inside a TLP in the specification). In
  ``reset_all`` (2 falls) the descriptor of a TLP's second cell came back late. Holding the first cell
  of every multi-cell TLP until the second descriptor is back passed ``reset_all`` in a scratch build
  but lowered the workload figure from 797 to 792 and kept its falls, so it was left out.
* With the fix lookups ahead, the ``errors`` run passes at the sign-off seed and at seeds 2 to 18 has
  no fall, but at seeds 2, 13 and 18 one stuck-bit case takes 8 Naks for one bad flit against the
  check's 6 (4 on the RTL before it). The top grants the port's cells on time there, and the extra
  rejections are bad verdicts of the partition's receive path, whose cause is not traced.
* The check for the reset during an FC crossing (``fc_reset`` in the partition bench, and 96 resets
  in ``reset_each``) never failed on ``045bf2d``, at 100 and at 1,000 resets, so the mend of the
  handshake resets has no test that was seen to fail before it.
* A byte fix held for a cell that was open when the partner restarted its link is applied to the
  first cell of the next TLP (6 of 6 rounds in a scratch bench, before and after the mends). The top
  gets no sign of the restart in order with the cells, so the mend needs a change at the partition's
  boundary, which this run's layout does not have.
* 36-byte writes from one source to one destination carry 548 to 630 per mille over clock phases and
  seeds, below the credit limit's 61% at some phases.
* The per-queue lists add about 13,200 flops to the top's queue control (its cells from about 16,000
  to 33,600 in a generic count). The top maps to 355,772 cells at synthesis in CI on a fresh clone of
  ``3bc74cc``, against 315,020 before these mends. The bench's runs take 66 s against 40 s.
