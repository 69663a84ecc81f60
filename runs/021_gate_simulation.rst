Run 021: gate-level runs of the partition from random starts
============================================================

The partition's ``gatesim`` check runs the eleven runs of the top's testbench with the partition as
its synthesised netlist and as its final netlist (both of run 019) and the top in RTL, each from
three random starts and from all ones. Registers, memories and the bench's variables all start at
those values. We ran ``signoff run signoff/port_partition.toml --only gatesim`` on the top of commit
``0656e2a`` and again on commit ``f69320d``, which changes only the top's assertion guards.

Cause
-----

On ``0656e2a`` every run stopped at 2 ns from seed 2 on both netlists, and from seed 1 on the
synthesised one::

    [2000] %Error: gw_buffer_write_rotator.sv:61: Assertion failed in grasswren_tb.dut.u_buffer.g_column[4].u_write_rotator: 'assert' failed.
    [2000] %Error: gw_egress_engine.sv:791: Assertion failed in grasswren_tb.dut.u_engine.g_egress[1].u_egress: 'assert' failed.

The top's assertions were guarded by their unit's registered reset copy and by a flag that the
first low copy set. Both are registers and start random. The bench holds ``core_rst_n`` low from
time zero, but the synchroniser and the two copies behind it need a few ``core_clk`` edges to bring
the reset to a unit. Until then a unit whose copy and flag started high checks random state: in
seed 2 the write rotator's check that two lanes never address one SRAM, in seed 1 the egress
engine's check that a fix lookup answer only comes for a lookup that is out. A random low copy in
the first cycles could also set the flag before the reset had arrived.

Fix
---

Every assertion in the top now runs while its unit's reset copy and a new signal, ``checks_enable``,
are both high. ``checks_enable`` is the ``core_rst_n`` pin ANDed with a flag that is set once the
synchroniser output has been seen low. It reaches each unit through a port that only assertions
read, so synthesis removes it together with the flag, as it removed the old flags, and no
synthesised path changes. The per-unit flags are gone.

The pin is the only reset signal with a known value from time zero. While it is low no check runs,
whatever the registers hold. After it rises the unit's copy stays low for four more edges, having
been low since the third edge of the reset, so a unit's checks start in the first cycle after its
own reset, on state that the reset has cleared. The synchroniser output alone would not do. It is a
register too, and it can keep its random value until its first clock edge, because a pin that is
already low at time zero gives it no falling edge. The flag plays no part in these runs. It is
there for the four-state check, whose pin starts high for 20 ns over unknown registers: with the
pin alone that check passed but printed 1,040 assertion failures before its reset, against none on
``0656e2a``.

Results
-------

::

    0656e2a  OPEN  gatesim      0 of 22 items passed, 1915 s
    f69320d  OPEN  gatesim      18 of 22 items passed, 3567 s

.. list-table:: Starts that fail, by run and netlist (seeds 1 to 3 and all ones)
   :header-rows: 1

   * - run
     - synthesised, ``0656e2a``
     - synthesised, ``f69320d``
     - final, ``0656e2a``
     - final, ``f69320d``
   * - ``workload``, ``latency``, ``errors``, ``ordering``, ``reset_each``, ``reset_all``,
       ``overload``, ``egress_burst``, ``apb``
     - seeds 1 and 2 (assertions at 2 ns)
     - none
     - seed 2 (assertion at 2 ns)
     - none
   * - ``routing``
     - seeds 1 and 2 (assertions at 2 ns)
     - seed 2 (bench error at 32 us)
     - seed 2 (assertion at 2 ns)
     - seed 2 (bench error at 32 us)
   * - ``credits_full_rate``
     - all four (two assertions, two bars)
     - all four (bars)
     - all four (one assertion, three bars)
     - all four (bars)

No run fails on an assertion or on a difference between the netlists from any start. The
``workload`` figure is 784 to 797 per mille and the ``latency`` figure 42 cycles from every start.
``credits_full_rate`` misses its bar from every start, as it does on the RTL (run 017): 64-byte
writes carry 880 to 901 per mille against 990, and from seed 3 the 16-byte messages also carry 238
per mille against 260.

``routing`` from seed 2 fails the same way on both netlists::

    [32038000] ERROR: port 3 down and up: not quiet after 8000 cycles, 0 expectations open
    [32038000]   port 2: state 3, 4 queued, 0 unacknowledged, switch credits 24/0 8/8 8/64

It is the traffic of seed 2, not the start. The same build fails at the same time from all zeros
and from all ones with that seed, and so do the RTL testbench with ``+verilator+seed+2`` and the
gate-level build of ``0656e2a`` from all zeros. On ``0656e2a`` it was hidden behind the assertion at
2 ns. After port 3 has gone down and come back, port 2's partner still holds four TLPs 8,000 cycles
later, with 24 Posted header credits and no Posted data credits. Traced with ``+trace=2`` on the RTL,
the Posted data limit that the switch sends to port 2 stays at 400 from 19.6 us on, while the
header limit goes on to 178 after port 3's link restarts at 22.2 us. So every header credit of
port 2 comes back and none of its outstanding data credits do. We have not looked further.

To see that the checks still run, two copies of the RTL were built with this run's gate-level build
command and the synthesised netlist, and run with ``+test=latency`` from seeds 1 to 3 and all ones.
In the first the write rotator's check always fails. It was reported at 36 or 37 ns from every
start, the first edge after the units' copies rise (the pin rises between 31.0 and 31.9 ns, and
failures are printed half a cycle after their edge). In the second the FIFO check fails on every
push, and it was reported at 945 ns from every start, at the first push of an ingress engine.

The RTL testbench (``signoff run signoff/grasswren.toml --only lock,design,bench -j 2``) passes 10 of
its 11 runs, with ``credits_full_rate`` at 892 per mille against 990 as before. ``lock`` had nothing
to compare in this checkout. ``make four-state`` passes, with no assertion failure before or after
its reset.

What was not run
----------------

* The top's own gate-level runs need a top netlist, which has not been routed (run 018).
* Coverage and mutants of the partition wait for a passing testbench.
* The ``routing`` failure of seed 2 was not diagnosed.
