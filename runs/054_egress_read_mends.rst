Run 054: the egress read engine, a lookahead per class and the byte-fix lookup lead
==================================================================================

Two faults of the top's egress read engine, measured in the top-level bench and mended in the RTL.
Neither touches the partition.

Class mix at one egress port
----------------------------

Port 4 sent one-cell writes, reads and completions to port 5, whose partner took every beat with
every credit open. The scheduler of port 5 granted one TLP every seven cycles whenever the classes
alternated. The read engine kept one lookahead, the first descriptor behind the head of the class
granted last, and the next-head answer did not name its class, so after a grant whose class had more
TLPs the port granted nothing until that class's next head came back. For the other classes that
took a fresh read of the chain, about six cycles. The engine now keeps a lookahead for each class
(``gw_egress_lookahead``), the answer carries its class, and the scheduler keeps a pending flag for
each class, so a port grants the other classes while one class waits, a one-cell TLP every two
cycles. The grant loop lost a term (the port-wide pending flag) and gained none. A review of the
change found no fault of ordering, snoops or credits, and its findings removed a first-fetch link
snoop that could never fire (an assertion now checks that) and the ordering counts of the
Non-Posted and Completion slots. The lookaheads add about 20,000 cells to the top (run 053).

.. list-table:: ``egress_burst +class_mix``, TLPs a flit on port 4's link (limit 3.8)
   :header-rows: 1

   * - case
     - ``01aa330``
     - ``52e3df0``
   * - a: default allocations, 70% writes, 15% reads, 15% completions
     - 3.06
     - 4.48
   * - b: raised allocations, half reads, half completions
     - 2.38
     - 4.94
   * - c: raised allocations, half writes
     - 2.56
     - 4.69
   * - reads alone, completions alone (not judged)
     - 4.52, 4.12
     - 4.52, 4.12

The mean time from a TLP's first beat on port 4 to its flit out of port 5 fell from 169, 265 and 530
ns to 111, 118 and 235 ns. Case c still sees 2 to 11 Naks in its window, from the receive header cap
of port 4, which is counted for each class on its own.

Pauses inside a TLP with byte fixes
-----------------------------------

Random traffic on all eight ports paused a link inside a TLP when the partners sent corrected data
bytes together with port resets one after another, link restarts of every port at once, or dropped
TLPs. Nine of eleven traced falls had one cause: a fixed later cell of a TLP, usually its third,
was asked for after its due slot. Its fix lookup started when its descriptor came back, two to six
cycles before the cell was due, and takes at least seven. The lanes turned the late request into
four to seven lost slots, against the three that the partition's start gate rides. For example, in
one fall of port 1 the descriptor of cell 2 came back at 8,894.5 ns, the value was ready at 8,901.5,
the cell was due at 8,900.5 and granted at 8,906.5, and the link paused at beat 8. The other two
falls were lane contention of three to five ports on one quad (R28). None traced back to a drain, a
free of dropped cells, the reset handshake or an Unsupported Request completion.

While a TLP's ingress port holds a byte-fix entry, the read engine now fetches five cells ahead
instead of three and asks for the first cell only once the next three descriptors are back and
their lookups answered. TLPs from other ports are read as before. A lookahead read that yields to
the fetch of a later cell while fewer than two cells are queued was also tried for the workload's
12-slot TLP: it lowered ``workload`` to 8 slots but raised ``reset_each`` from 9 to 12 and
``drain`` from 13 to 15, so it was taken back.

.. list-table:: Last random phases of three runs, phase seeds 1 to 12 (``reset_each`` 1 to 6 at ``01aa330``)
   :header-rows: 1

   * - run
     - seeds with a fall at ``01aa330``
     - at ``52e3df0``
   * - ``reset_each`` (resets of one port after another)
     - 1, 3, 4
     - none
   * - ``drain`` (every link restarts at once, four times)
     - 2, 12
     - none
   * - ``errors`` (corrected bytes in 40% of flits, 15% of TLPs dropped)
     - 3, 7, 8, 11, 12
     - none

The workload window still pauses port 3 at 4.007 us at the sign-off seed and bench seeds 4 and 5,
where eight ports read cells of quad 0 in the same few cycles (R28), and the egress pace monitor
still reads the top up to 12 slots late in ``workload``. At gate level in run 052 the three phases
pass on both netlists from every start.
