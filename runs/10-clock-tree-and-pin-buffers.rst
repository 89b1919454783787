..
   -------------------------------------------------------------------------
   10-clock-tree-and-pin-buffers.rst
   Whole run of f316c86, clock trees and partition pin buffers
   -------------------------------------------------------------------------

=====================================================================
Run 10: whole run of f316c86, clock trees and partition pin buffers
=====================================================================

This run judged main at f316c86 with one whole sign-off from a clean
checkout, and, alongside it, worked on the project's own clock skew and
port budget checks. The layouts of sections 2 to 4 were built by the flow
from the RTL of 83bc533 at the frozen outline, each in a folder of its
own, and were judged with the flow's own timing, probes of the routed
layouts (flow SPEF, SS), ``make check-own`` and the sign-off checks named
in section 5. No whole sign-off run judged them.

1. Whole run of f316c86
=======================

``make signoff SIGNOFF_RUN_ARGS=--record`` ran on a clean clone of f316c86
with an empty build folder, from 19:30. The layouts it rebuilt give the
flow's figures of run 09's X6 exactly: +22.0 ps setup and +9.6 ps hold in
the partition, +1.8 ps setup and +3.3 ps hold in the tile, 115,086 um2.

.. code-block:: text

   SIGNOFF OPEN xbar_port (not signed off): 24 passed; open: power, ir; not applicable: lock,
     frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  exceptions   3 of 4 items passed, 8629 s
           fail pending/paths: nothing fails under the pending row bannock_xbar:exceptions:paths:
             remove the row
   FAIL  clocks       16 of 18 items passed, 8630 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row
             bannock_xbar:clocks:port_skew/func/SS/core_clk: remove the row
           fail pending/port_skew/func/TT/core_clk: nothing fails under the pending row
             bannock_xbar:clocks:port_skew/func/TT/core_clk: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL bannock_xbar (not signed off): 25 passed; failed: clocks, exceptions; open: levels;
     not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's figures are those of run 08: setup +28.0 ps at SS, hold
+9.2 ps at FF, port skew 14.5 ps, and the power and IR checks stop on the
locked register file limit. At the tile the two misses of run 08 are
gone. The port skew is 28.1 ps at SS (``u_spine.u_crossbar.g_output[0].select[6]``
at 442.3 ps against a mean of 470.4 ps), 26.6 ps at TT and 26.3 ps at FF,
against 44.4 ps, and every exception matches a path. The command failed
these two checks only on the three pending rows, which named misses that
no longer exist, and the rows are removed. Setup is +11.4 ps at SS and
hold +3.6 ps at FF in both modes, the worst slew 296.8 ps, the IR drop
1.41% on VDD and 1.27% on VSS, and DRC on 328 sampled windows and LVS
pass. The timing audits took 8,630 s and DRC 5,088 s; the whole
``make signoff`` took 3 h 28 min.

The recipe's own checks gave: scan shift (36 chains), four-state, SLVT
(10.8% in the placed tile) and flat timing PASS (+1.8 ps setup at SS and
+3.3 ps hold at FF in func); port budgets FAIL (1,317 pins, -55.6 ps);
clock skew FAIL (section 2). The grant latency is 5 cycles and the row
bus 3 cycles on the RTL and on the routed netlists, and both bad cases
are caught.

2. Clock insertion across both levels
=====================================

On X6, the layout of f316c86, ``make check-clock-skew`` put 782 of the
spine's 2,766 registers, 587 of the 2,048 crossbar output registers and 82
of the 128 register file clock pins outside their planned windows at SS. Probes of
the routed tile and partition found three causes:

- The tree under the row 2 tap, timing-driven, clocked 229 allocator
  registers (152 of them ``owner_input``) at 483 to 515 ps, 50 to 60 ps
  after the rest of the spine, behind one branch buffer whose output came
  45 ps after its neighbours'. Their outputs kept only 15 to 80 ps of setup slack.
- Each register file's ``BUFx12`` took about 44 ps into its two clock pins,
  where a leaf buffer took 31 ps into its flops, so the register files
  stood at 201 to 208 ps against the partition's flop mean of 176.9 ps.
- The tree builder moved the trunk's middle cell 21.6 um north, towards the
  clock pin, so the south arm was 125 um long and the north arm 82 um.
  The south rows' taps were clocked 13.5 ps after the north rows', and the
  partitions' clock pins spread from 279.6 to 303.6 ps.

The first two were mended on main: the tap trees are built without regard
to the data paths (04530da, 7dee10b), and each register file's buffer
hangs on the tree net whose arrival brings it level with the flops
(e9c792e). On the routed partition the register files then stand at 165
to 180 ps against a flop mean of 172.6 ps.

.. table:: Clock groups against their plan (make check-clock-skew, outside their window)

   ===================  ========  =====================  ========  =====================  ========
   Group                Plan SS   X6 at SS               X6 at FF  T4 at SS               T4 at FF
   ===================  ========  =====================  ========  =====================  ========
   spine registers      410       394.6 to 514.6: 782    384       386.7 to 456.8: 633    211
   crossbar outputs     503       505.5 to 540.5: 587    108       486.6 to 532.6: 45     35
   scan chain ends      456       442.8 to 491.7: 1      1         436.4 to 478.7: 1      0
   partition registers  456       436.6 to 478.4: 2      0         433.1 to 486.4: 883    39
   register files       456       470.9 to 493.9: 82     19        433.7 to 474.1: 1      0
   ===================  ========  =====================  ========  =====================  ========

The spine still spreads by 70 ps. The rows' trees differ in depth with
their loads: on T2 the spine registers under the row 2 tap (1,640, most of
the allocator) arrive at 417.8 to 478.6 ps with a mean of 431.6 ps, those
under rows 0 and 3 (16 and 26) at a mean of about 395 ps. The partition
group is worse than on X6 because the partitions' pins spread by 24 ps
across the rows, against 15 ps on X6.

The trunk was mended in two trials. T3 fixed the trunk's cells on the row
and site of their spots before the tree, and T5 put them back there after
it; both gave the same tree, with the partitions' pins within 2 ps of each
other (295.6 to 297.6 ps in the flow's estimate). Placement repair closed
T3 at +16.8 ps, against +1.5 ps on T4, but global routing then reported
221 congested spots (40 on T4) and -192.9 ps of setup (-66.5 ps on T4),
on chains of ``BUFx3`` repeaters carrying flits from ``u_port7`` to the
north crossbar outputs.
Its ECO stopped twice: first on resizing a kept pin buffer, which the
slew repair now leaves alone (a9099f0), then on 207 shorts after the slew
repair's own routing (nets touching other nets' metal), so extraction
refused the layout. T6 (T4 with the tap trees built for timing again) read
-192.3 ps and 291 congested spots at global routing and was stopped there. Neither the trunk fix nor T6 is
on main.

3. Partition pin buffers and the slew repair
============================================

The plan's budgets assume that the top puts the first buffer of every
spine-edge net beside the partition pin (section 5.2). ``PARTITION_PIN_BUFFER``
did that, but it had only been tried together with slew and capacitance
margins (run 06). Alone (T2, on T1's clock trees), the 2,168 ``BUFx4f``
buffers improved global routing to -66.5 ps from T1's -128.3 ps, and the
tile closed in the flow. One row bus pin, ``u_port5/row_inner_out_data[35]``,
was left at 328.4 ps of slew against 320 ps, because the routed ECO skipped
every net driven by a partition pin. It now gives such nets, and those of
kept buffers, a repeater (a9099f0); on T4 no pin is over the limit in the
flow's final report, and 55 repeaters went in.

.. table:: Port budgets (make check-port-budgets)

   ======  =============  ==========  ==========================================
   Layout  Pins over      Least (ps)  Where
   ======  =============  ==========  ==========================================
   X6      1,317          -55.6       ``xb_flit`` and five other groups
   T2      10             -25.7       ``xb_flit`` of ``u_port2`` and ``u_port6``
   T4      10             -25.3       the same pins
   T7      10             -25.5       the same pins
   ======  =============  ==========  ==========================================

The 10 pins left are flits of the row 2 partitions, whose pin buffers were
legalized far from their pins: 28.5 um at ``u_port2/xb_flit[127]`` and
``[125]``, 26.8 um at ``[132]``, where the mean over the 2,168 buffers is
10.2 um.

4. Layouts
==========

.. table:: Layouts of this run (flow's own timing, SS setup and FF hold)

   ======  ===============================================  ============  ============  ==========
   Layout  Change                                           Global route  Final         Area (um2)
   ======  ===============================================  ============  ============  ==========
   X6      f316c86                                          -130.6 ps     +1.8, +3.3    115,086
   T1      register files by arrival, tap trees untimed     -128.3 ps     stopped       n/a
   T2      T1 and pin buffers                               -66.5 ps      +1.5, +3.1    115,576
   T3      T2, trunk fixed, slew repair on partition pins   -192.9 ps     ECO stopped   n/a
   T4      T2 and the slew repair (a9099f0)                 -66.5 ps      +1.4, +3.1    115,577
   T6      T4 with tap trees built for timing               -192.3 ps     stopped       n/a
   T7      T4 and 10 ps of hold in the ECO (main, 047a9a8)  -66.5 ps      +1.5, +10.1   115,617
   ======  ===============================================  ============  ============  ==========

T1's partition closed at +17.4 ps setup and +9.8 ps hold (+22.0 ps and
+9.6 ps before). T1's tile was stopped in its ECO to leave the machine to
the whole run, and T5 was stopped after its tree. Every routed layout here
ended with no router violations.

On T4 ``make check-own`` gave: scan shift (36 chains), four-state and SLVT
(13.8% in the placed tile) PASS; flat timing PASS, with +2.2 ps setup at SS
and +4.2 ps hold at FF in both modes; port budgets FAIL (10 pins); clock
skew FAIL (table above). On T4 the spine's scan chain ends lie 22.3 ps
before to 20.0 ps after the port registers' mean of 458.7 ps, and the
partitions' pins between 279.6 and 303.6 ps.

5. Sign-off checks on T4 and T7
===============================

The sign-off's checks were run on the layouts alone (``signoff run
CONFIG --only ...`` with an ``--out`` folder of their own):

- Partition of T1, which is main's (``--only slack,electrical,clocks``):
  all pass, with setup +20.8 ps at SS, hold +9.1 ps at FF and 19.7 ps of
  port skew.
- Tile of T4 (``--only electrical,slack,lvs,placement``): placement,
  electrical and LVS pass, setup +5.7 ps at SS and worst slew 298.9 ps, but
  slack fails on hold at FF in both modes, on three allocator scan paths:

  .. code-block:: text

     FAIL  slack        40 of 42 items passed, 1250 s
             fail hold/func/FF: -0.003256 ns (at least 0), u_spine.u_allocator.owner_input[11]$_SDFFE_PP0P_/QN
               to u_spine.u_allocator.owner_input[138]$_SDFFE_PP0P_/SI; 3 of 14572 endpoints miss,
               by 0.008025 ns in all

  The routed repair rounds had left these paths at least 3 ps of hold in
  the flow's own extraction, so the sign-off reads them at least 6 ps
  worse. The rounds now keep 10 ps in hand (047a9a8). On that layout (T7)
  the flow ends at +1.5 ps of setup and +10.1 ps of hold, with 40 um2 more
  cells, and ``make check-own`` gives the same verdicts as on T4: flat
  timing PASS (+2.2 ps setup, +9.8 ps hold at FF), port budgets FAIL (10
  pins, -25.5 ps), clock skew FAIL (1,560 registers outside at SS, 277 at
  FF), scan shift, four-state and SLVT PASS.
- Tile of T7, which is main's (``--only electrical,slack,lvs,placement``):
  all four pass, with setup +5.6 ps at SS, hold +1.8 ps at FF in both
  modes and the worst slew 298.9 ps at SS.

  .. code-block:: text

     PASS  placement    4 of 4 items passed, 172 s
     PASS  electrical   13 of 13 items passed, 1280 s
     PASS  slack        42 of 42 items passed, 1281 s
     PASS  lvs          7 of 7 items passed, 1718 s
     SIGNOFF PARTIAL bannock_xbar (not signed off): 4 passed

  The sign-off's hold at FF is 8 ps under the flow's +10.1 ps, so the
  margin of 10 ps leaves 1.8 ps.

6. Not run
==========

No whole sign-off run judged the layouts of e9c792e to 047a9a8, which
are main's. Their ``clocks``, ``exceptions``, ``sdc`` and ``constrained``
checks, DRC and IR drop were not run; the probe of section 4 puts the
tile's port registers within 22.3 ps of their mean on T4. The trunk's middle cell still stands 21.6 um north of its
spot on main.
