..
   -------------------------------------------------------------------------
   07-slew-and-audits.rst
   Tile slew repair, layout hooks and the tile's audits
   -------------------------------------------------------------------------

=============================================
Run 07: tile slew repair and the timing audit
=============================================

This run closed the tile's slew misses, moved the router's own options out
of the layout scripts, and gave the tile's whole sign-off the time that its
timing audit needs.

1. Slew at the top
==================

The tile's whole run 3 of run 06 left 45 pins over the 320 ps slew limit at
SS, and the flow's own report 51. The nets of 35 of these pins (26 nets)
were read on the routed layout of F2 (36916a2) at SS. All but the scan
enable's are vertical spine nets of 110 to 140 um with one to three loads
at the far end, and 23 of the 26 are driven by a ``BUFx6f`` to
``BUFx12f`` with 32 to 172 ps of setup slack. A few lines are shown
below.

.. code-block:: text

   load pin          driver                               net length  slew (ps)
   rebuffer2356/A    rebuffer2361 BUFx12f, y 269.7 um     to y 149.0  470.8
   _34151_/A1        rebuffer16999 BUFx6f, y 154.2 um     to y 257.6  456.0
   rebuffer10715/A   rebuffer10712 BUFx12, y 289.7 um     to y 150.1  378.5
   u_port7/scan_en   rebuffer19 BUFx2, 15 loads           y 7 to 43   360.2

With a strong driver the wire's resistance sets the slew, so sizing the
driver up gains little, and the routed repair rounds had buffered such
nets only in rounds that were undone for taking too many wires. The ECO
stage now mends each net over 290 ps alone, ahead of its rounds
(``flow/slew_repair.tcl``, plan section 5.3). A weak buffer is sized up to
x6, and a strong one gets a ``BUFx6f`` halfway to its far loads. Only the
changed cells move and only their nets are routed again.

The tile was built again from a clean folder with the new stage
(d60df5a). Its first round found 84 nets over 290 ps, sized up 19
drivers, placed 61 repeaters and left 8 nets between 290 and 320 ps,
most of them row bus nets that a partition pin drives. The router ended
the round with no violations, and the routed repair rounds then kept two
of five rounds, as before.

On that layout the flat timing check read hold 0.1 ps short at FF, from
``u_port2``'s flit register (bit 219) into the crossbar output register of
port 2, where the top's own timing with the partition's views read
+0.6 ps. The rounds now keep 3 ps of hold in hand at the tile
(``ECO_HOLD_MARGIN``), which left setup unchanged. The sign-off's
electrical, slack, LVS and placement checks were run on both layouts
alone (``--only``), and the project's own checks with ``make check-own``,
with the results below.

.. table:: Tile before and after the slew repair

   ==========================  ================  ================  ================
   Figure                      F2, run 06 run 3  S1, d60df5a       S2, 201337a
   ==========================  ================  ================  ================
   pins over 320 ps, SS        45                0                 0
   pins over 320 ps, TT, FF    20, 16            0, 0              0, 0
   worst slew at SS (ps)       470.8             305.1             305.7
   setup at SS (ps)            +27.7             +23.5             +27.7
   hold at FF (ps)             +0.6              +0.9              +2.7
   flat setup, hold (ps)       +6.0, -0.6        +3.4, -0.1        +3.6, +2.8
   flow setup, hold (ps)       +5.0, +0.3        +2.4, +0.6        +2.6, +3.5
   port budget pins over       1,410             1,409             1,410
   cell area (um2)             114,814           114,823           114,804
   router violations           0                 0                 0
   ==========================  ================  ================  ================

The worst slew left is on a row bus net into the spine's row stage, which
``u_port5`` drives. Every slew item passes at SS, TT and FF in both modes,
so the six ``electrical:slew`` rows left ``signoff/pending``, and flat
timing passes in both modes, so its own row left too. Scan shift,
four-state and SLVT pass, and port budgets and clock skew fail as before
(``signoff/pending``). DRC and IR drop were not run on the new layout, and
the figures of the whole run in section 3 are of F2's layout.

2. Layout scripts and the router's own options
===============================================

The layout scripts named some of the router's own options and two of its
commands: the clock tree's skew target and balance switches, the route's
time limit, repair of the trees of ports under case analysis, the routed
repair rounds, an extraction straight to the timer, a pin lookup and the
router's own check. These now come from variables set in ``tools/`` (its
README, section 5), or are written with OpenROAD's commands: extraction
reaches the timer by SPEF, the check is ``drt::check_drc`` and pins are
found by name. The corner loop of the stage summaries uses the corner
names, and the constraint reader's check also matches the other wording of
an empty-list warning.

Both levels were built again from a clean folder with these scripts. The
partition's routed DEF, netlist, SPEF and timing views have the same
SHA-256 sums as those of partition run 10 (d4e563b), so that run's
verdicts hold for the partition as it is built now. The tile's databases
are equal to F2's through detailed routing, and differ only by the slew
repair of section 1.

3. Whole run of the tile
========================

The tile's whole run 4 (feb7421) was started on F2's layout at the start
of this run, with ``patience = 5``. Its timing audit of func at SS, which
takes the verdicts of sdc, exceptions, clocks and constrained, searches
the paths from each of the tile's 4,784 ports, before and after the
exceptions, so 9,568 searches. A search took 1.7 to 2.5 s with the
machine loaded and about 1 s with it quiet (33 to 66 ports a minute). A
profile of one search showed most of its time in the timer's visit of
every timing endpoint of the tile, whatever the port, so the time grows
with the tile's endpoints, not with the port's fan-out. A clock period
of exactly 1000/1.125 ps instead of 888.9 ps removed the timer's warning
that core_clk and ring_clk have no common period, but did not make a
search faster.

The run took 13,200 s. Its audit of func at SS ran from 08:55 to 11:40
(about 165 minutes), and the shift audit ended earlier. The four audit
checks were judged for the first time:

.. code-block:: text

   FAIL  exceptions   2 of 4 items passed, 12988 s
           fail paths: 4 of 16 exceptions match no path in any mode: set_max_delay at
           constraints/bannock_xbar.func.sdc:111, set_false_path at constraints/bannock_xbar.func.sdc:116,
           set_max_delay at constraints/bannock_xbar.shift.sdc:108, set_false_path at constraints/bannock_xbar.shift.sdc:113
   FAIL  clocks       14 of 17 items passed, 12989 s
           fail port_skew/func/SS/core_clk: 0.062463 ns (at most 0.044445),
           u_spine.u_row_stage.backward_out_data[117]$_DFF_P_/CLK at 0.4023, mean 0.4647; 4 of 6 port registers over
           fail port_skew/func/TT/core_clk: 0.045266 ns (at most 0.044445)
   FAIL  constrained  19 of 20 items passed, 12990 s
   FAIL  sdc          21 of 22 items passed, 12997 s

Constrained and sdc fail only on their pending rows, which had to be
removed, so both pass. The four exceptions that match nothing are the
ring_clk to core_clk bound and hold cut of the tile's constraints. At the
tile every path from ring_clk into core_clk lies inside a partition, whose
own constraints bound it. Without them flat timing, which applies both
levels' exceptions, gave the same figures on S2 (+3.6 ps setup, +2.8 ps
hold). The tile was then built again without them (X1, 7df64f7). Its
placement repair took another course from there (global route -139.2 ps
against -148.4 ps), but the routed repair rounds kept none of six rounds,
and the ECO ended at -76.6 ps of setup at SS. The exceptions were
therefore restored (eebf370), and the miss stands in ``signoff/pending``
until the tile closes without them.

The port skew check takes the tile's registers on port paths, which at
this level are the spine's scan chain ends and ``link_up_q[2]``. Three
chain ends are crossbar output registers, which plan section 4.3 clocks
late (507.7 to 515.2 ps at SS), and one is a row stage register at
402.3 ps, against a mean of 464.7 ps. The mean also counts the
partitions' clock pins, whose planned insertion (456 ps) lies 46 ps after
the spine's, so moving the chain ends off the offset registers may not be
enough alone. Both items stand in ``signoff/pending``.

DRC passed on 328 windows, and so did routing, goals, LVS, IR drop (1.27%
on VDD and 1.30% on VSS, as in run 3) and every other check but
electrical (the 45 slew pins of F2, repaired in section 1) and levels
(the partition's ``tool:`` row). The run's figures were written to
``runs/signoff.csv``.

.. table:: Tile whole runs

   ===========  ==========  ==========  ==========  ===========  =======================
   Run          Setup (ps)  Hold (ps)   Slew pins   Audits       Verdict
   ===========  ==========  ==========  ==========  ===========  =======================
   06 run 3     +27.7       +0.6        45          not judged   stopped
   07 run 4     +27.7       +0.6        45          2 of 4 pass  FAIL (clocks, exceptions)
   ===========  ==========  ==========  ==========  ===========  =======================

4. Partition
============

``signoff run signoff/xbar_port.toml --only power`` was run again with the
locked ``macro_mw.fakeregfile_128x64 = 0.0``. The command stops as before,
so the three ``tool:`` rows stay.

The partition's whole run 11 (4692b65) ran on the partition as built again
in section 2, as the first step of ``make signoff``, whose recipe runs
even under ``make -n`` because it calls make itself. The tile's run that
followed was stopped. The partition's verdict is SIGNOFF OPEN: 26 checks
pass, with setup +28.0 ps at SS and hold +9.2 ps at FF, and power and IR
drop stop on the locked limit above. Its figures were not recorded.

.. code-block:: text

   OPEN  power        0 of 1 items passed, 1172 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

5. Landing checks
=================

``.ci/run`` on a clean clone of 8fabf71 with an empty HOME passed 13 of 13
steps in 1,308 s, among them the partition through placement with the new
layout scripts and the early sign-off of both levels.

6. Not run
==========

No whole run was made on the layout of section 1, and no run judged the
partition after the layout hooks (its layout is equal to that of run 10).
DRC and IR drop were not run on the new tile layout.
