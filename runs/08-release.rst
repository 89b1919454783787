..
   -------------------------------------------------------------------------
   08-release.rst
   Release 1.0: the whole sign-off from a clean checkout
   -------------------------------------------------------------------------

=======================================================
Run 08: release 1.0 from a clean checkout
=======================================================

Release 1.0 is commit c1c724e. Its design, constraints, flow and sign-off
configuration are those of 9c9ca32, the last commit of the closure runs
of run 07; c1c724e only teaches the hand-off's budget table to read the
raw resets' input delays, on which ``make handoff`` had stopped. No
stage of either level and no sign-off check reads that script.

1. The run
==========

``make signoff SIGNOFF_RUN_ARGS=--record`` was started at 14:06 on a clean
clone of 9c9ca32 with an empty build folder. It rebuilt both levels to
GDS, ran the partition's whole sign-off, rebuilt the tile and started the
tile's whole sign-off. The rebuilt layouts give the same figures as run
07's S2 wherever both were read: the flow's own timing at the tile (+2.6 ps
setup at SS, +3.5 ps hold at FF), its cell area (114,804 um2), flat timing
and the port budget check. S2's files were not kept, so their checksums
were not compared.

At 14:56 a process kill meant for another job on the machine matched the
command line of the recipe's shell, so ``make`` stopped there, 49 minutes
in. The tile's sign-off command, already running, was not stopped and ran
to its end with ``--record``. The recipe's last two steps, the project's
own checks on the routed layouts and the latency tests, were then run by
hand in the same clone with the recipe's own command lines:

.. code-block:: text

   make -k check-own FLAT_STAGE=final FLAT_TOP_SPEF=build/pd/bannock_xbar/final.spef \
     FLAT_PORT_SPEF=build/pd/xbar_port/final.spef
   make -k test-latency test-latency-netlist test-rowbus test-rowbus-netlist test-latency-cases

2. Partition
============

.. code-block:: text

   OPEN  power        0 of 1 items passed, 944 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 944 s
   SIGNOFF OPEN xbar_port (not signed off): 24 passed; open: power, ir; not applicable: lock, frozen,
     antenna, rebuilt, levels, goals, faults, record

Setup is +28.0 ps at SS and hold +9.2 ps at FF, as in run 07. The
sign-off command 1.6d still stops its power check on the locked
``macro_mw.fakeregfile_128x64 = 0.0``, so the three ``tool:`` rows stay.

3. Tile
=======

The tile's whole run took 11,180 s with ``patience = 5``; its func and
shift timing audits ran side by side, each for about 165 minutes. Its verdict lines:

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed, 10639 s
           fail paths: 4 of 16 exceptions match no path in any mode: set_max_delay at
           constraints/bannock_xbar.func.sdc:111, set_false_path at constraints/bannock_xbar.func.sdc:116,
           set_max_delay at constraints/bannock_xbar.shift.sdc:108, set_false_path at constraints/bannock_xbar.shift.sdc:113
   OPEN  clocks       14 of 16 items passed, 10640 s
           fail port_skew/func/SS/core_clk: 0.062571 ns (at most 0.044445),
           u_spine.u_row_stage.backward_out_data[117]$_DFF_P_/CLK at 0.402, mean 0.4645; 4 of 6 port registers over
           fail port_skew/func/TT/core_clk: 0.045281 ns (at most 0.044445),
           u_spine.u_row_stage.backward_out_data[117]$_DFF_P_/CLK at 0.3117, mean 0.3569; 1 of 6 port registers over
   PASS  ir           2 of 2 items passed, 10805 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail xbar_port: build/signoff/xbar_port/report.json says OPEN
   SIGNOFF OPEN bannock_xbar (not signed off): 25 passed; open: clocks, exceptions, levels; not applicable:
     lock, frozen, antenna, rebuilt, faults, record

Everything that fails is on the pending list, so the verdict is OPEN. The
figures, written to ``runs/signoff.csv`` by ``--record``:

.. table:: Tile figures of the release run

   ===================================  =========================================================
   Figure                               Value
   ===================================  =========================================================
   setup, SS (func)                     +27.7 ps, ``u_port1/xb_flit[40]`` into the crossbar
   hold, FF                             +2.7 ps
   slew, worst at SS                    305.7 ps against 320 ps, 0 pins over at any corner
   static IR drop                       1.27% on VDD, 1.31% on VSS, against the top's 2.1%
   power, TT func workload              531.6 mW, with each partition at 61.792 mW
   DRC                                  pass, 258 rules on 328 of the die's 1,638 windows
   LVS                                  pass, 0 shorts, 0 of 67,327 nets open
   routing                              pass, 6 of 6 items
   crossings, bench, coverage, mutants  pass (uniform 69%, permutation 100%, row bus 3 cycles)
   ===================================  =========================================================

The sdc and constrained audits pass. The tile's misses are those of run
07's whole run 4, on the same constraints: port skew at the spine's scan
chain ends, the four crossing exceptions that match no path, and the
partition's ``tool:`` row. Run 09 addresses the first two on later
commits.

4. Own checks and latencies
===========================

.. table:: Own checks on the release layouts

   ======================  =======  =================================================================
   Check                   Result   Figures
   ======================  =======  =================================================================
   scan shift              PASS     36 chains, every bit shifted through
   four-state              PASS     no unknown control output after each reset alone
   SLVT share              PASS     partition 7.9%, tile 12.8% of placed cells (28% allowed)
   port budgets            FAIL     1,410 of 9,730 pins over their inside share, least -91.0 ps
   flat timing             PASS     setup +3.6 ps at SS, hold +2.8 ps at FF, in func and shift
   clock skew              FAIL     at SS 1,033 of 2,772 spine, 341 of 2,048 crossbar output, 140 of
                                    59,128 partition and 69 of 128 register file clock pins outside
                                    their plan
   ======================  =======  =================================================================

.. table:: Latencies at c1c724e

   ==========================  ========  ================================================
   Test                        Cycles    Run
   ==========================  ========  ================================================
   grant to farthest output    5         ``make test-latency`` (RTL), ``test-latency-netlist``
                                         (routed netlists of both levels)
   row bus                     3         ``make test-rowbus``, ``test-rowbus-netlist``
   ==========================  ========  ================================================

Both latency cases in ``tests/cases`` were caught (7 cycles and a lost
word).

5. Hand-off package
===================

``make handoff`` at c1c724e in the same clone, after the run, checked
every layout stage's and view's stamp against the checkout and the routed
pins against ``pins/``, and wrote 28 files (1.5 GB) with a manifest. The
manifest's lines for the tile's GDS, netlist and SPEF are:

.. code-block:: text

   a2132abe9320a72ae72d...  260965600  c1c724e  bannock_xbar/bannock_xbar.gds
   0a889ed561f58a70c89a...   49200229  c1c724e  bannock_xbar/bannock_xbar.v
   e818e2271c95ff56bb20...  254261585  c1c724e  bannock_xbar/bannock_xbar.spef

6. Landing checks
=================

``.ci/run`` on a clean clone of c1c724e with an empty HOME, on this
machine after the tile's run had ended: ``check: 13 passed, 0 failed`` in
1,303 s, with a tile build and its checks sharing the machine. An
earlier run on 9c9ca32, on the machine of the previous session, had
passed 13 of 13 steps in 1,504 s; its log was not kept.
