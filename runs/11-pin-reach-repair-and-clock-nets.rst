..
   -------------------------------------------------------------------------
   11-pin-reach-repair-and-clock-nets.rst
   Whole run of 7a46eb0, pin buffer reach, placement repair, clock nets
   -------------------------------------------------------------------------

=========================================================================
Run 11: whole run of 7a46eb0, pin buffer reach, repair and clock nets
=========================================================================

This run judged main at 7a46eb0 with one whole sign-off from a clean
checkout and, alongside it, worked on the two own checks that still
failed, the port budgets and the clock groups, and added an own check of
the partition's IR drop. The trial layouts P1 to P7
were built by the flow from the RTL of 83bc533 at the frozen outline, each
in a folder of its own, from the tile's placement of 7a46eb0 (stages 1 to
6 unchanged), and were judged with the flow's own timing, probes of the
routed layouts (flow SPEF, SS), ``make check-own`` and the sign-off checks
named in section 6. No whole sign-off run judged them.

1. Whole run of 7a46eb0
=======================

``make signoff SIGNOFF_RUN_ARGS=--record`` ran on a clean clone of 7a46eb0
with an empty build folder, from 00:27. The layouts it rebuilt give the
flow's figures of T7 of run 10 exactly: +17.4 ps setup and +9.8 ps hold in
the partition, +1.5 ps setup and +10.1 ps hold in the tile, 115,617 um2.

.. code-block:: text

   SIGNOFF OPEN xbar_port (not signed off): 24 passed; open: power, ir; not applicable: lock,
     frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  power        0 of 1 items passed, 1086 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
           power above zero

The partition passes its slack at every corner in both modes (setup
+20.8 ps at SS, hold +9.1 ps at FF), its port skew (19.7 ps at SS against
44.4 ps), DRC, LVS, routing and the timing audits; its power and IR checks
stop on the locked register file limit, as in runs 08 and 10.

The tile's run ended SIGNOFF OPEN, its first run with nothing failed: 27
checks pass, and only the levels check is open, because the partition's
run cannot pass while the command refuses the locked register file limit
(``tool:`` row). Setup is +5.6 ps at SS and hold +1.8 ps at FF in both
modes, the figures of T7's ``--only`` runs in run 10; the worst slew is
298.9 ps (``rebuffer14676/A``); the port skew is 20.5 ps at SS, 16.2 ps at
TT and 14.1 ps at FF against 44.4 ps; the static drop is 1.53% on VDD and
1.23% on VSS against the top's 2.1%; DRC on 328 of the 1,638 windows, LVS,
routing, the goals and the four timing audits pass. The audits took
14,549 s, against 8,630 s in run 10, and the whole tile run 4 h 19 min.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 14542 s
   PASS  clocks       16 of 16 items passed, 14543 s
   PASS  constrained  19 of 19 items passed, 14544 s
   PASS  sdc          21 of 21 items passed, 14549 s
   PASS  routing      6 of 6 items passed, 15529 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN bannock_xbar (not signed off): 27 passed; open: levels; not applicable: lock,
     frozen, antenna, rebuilt, faults, record

The recipe's own checks and latency tests of 7a46eb0 had not ended when
this record was written; main's own checks are those of section 6.

``runs/signoff.csv``, which ``--record`` writes, holds the figures of
both levels of this run.

2. Port budgets: pin buffers within reach
=========================================

On T7 of run 10 the 10 pins that missed their budget were flits of
``u_port2`` and ``u_port6``. A probe of the routed tile showed why: the
rows beside those partitions' pins, near the tile's middle, hold about 80
flip-flops in every 16 by 10 um, so the legalizer had moved their pin
buffers about 15 um south and up to 13 um into the spine, up to 31.7 um from
the pin (mean 16.1 um in ``u_port2`` against 8.6 um in ``u_port0``). The pin's net then
carried up to 22.2 fF, where the partition's outputs are timed with 4.0 fF.
Over the routed tile the net took about 0.35 fF a micron of distance.

- P1 placed every pin buffer on the free site nearest its pin among the
  fixed cells and held it there (mean 2.30 um, farthest 2.40 um); the
  legalizer moved the logic it overlapped by 0.1 um on average and 3.8 um
  at most.
- P2 did this only for the 484 buffers that legalization left more than
  10 um from their pins (``PARTITION_PIN_REACH``).

Both read far worse at global routing: -225.3 ps with 251 congested spots
(P1) and -234.0 ps with 221 (P2), against -66.5 ps and 40 on T7. Their
placement repair had closed at +31.7 ps and +31.0 ps, against +1.5 ps on
T7. The repair logs gave the cause. On T7 the setup repair behind the tree
was taken back in full, since timed in full it ended worse than it began
(RSZ-9930), so T7 kept its placement as the electrical repair left it.
On P1 and P2 it stood: it removed 3,267 and 3,245 buffers that the
electrical repair had put on the long spine wires and sized 12,039 cells
down, and the worst routed paths were then chains of ``BUFx2`` at 150 to
275 ps of slew. P3 repeats P2 with setup repair allowed neither to remove
buffers nor to size cells down (``REPAIR_SETUP_ARGS``).

.. table:: Port budgets (make check-port-budgets)

   ======  ==========  ==========  ================================================
   Layout  Pins over   Least (ps)  Pin buffers beyond 10 um before they were held
   ======  ==========  ==========  ================================================
   T7      10          -25.5       none held; 29.4 um at most
   P3      0           +5.2        484 of 2,168
   P4      0           +2.9        480
   P6      0           +2.6        484
   ======  ==========  ==========  ================================================

On P3 the farthest buffer stands 10.0 um from its pin at the end of the
flow, and the partition pins' nets carry at most 6.1 fF
(``u_port7/xb_flit[233]``).

3. Clock groups
===============

A probe timed the routed tile of T7 twice, once on the placement's wire
estimate and once on the extracted SPEF. On the estimate the spine's
registers under the four taps arrive at 390.9 to 393.5 ps on average,
which is the balance the tree was built to. Extracted, those under the
row 2 tap arrive 38.1 ps later (431.6 ps), those under row 1 20.6 ps later,
and those under the sparse rows 0 and 3 only 1.8 and 3.3 ps later. Along
the path to ``u_spine.u_allocator.owner_input[138]`` the difference grows
at every stage of the row 2 tree, from 10 ps at its first branch to 50 ps
at the leaf driver. The nets of the row 2 tree on that path carry 30 to
58% more capacitance extracted than estimated. Its first four levels are
routed within 5% of their half perimeter and still carry 36 to 47% more,
so the length is not the cause; the dense middle of the spine packs signal
wires beside the clock nets. The longer nets of the row 3 tree carry
within 7% of the estimate.

- P4 (P3 with the trunk's cells held on the row site nearest their
  spots): the taps arrive within 1.1 ps of each other and the partitions'
  clock pins within 2.1 ps on the estimate (P3: 12.6 ps). But the groups'
  means came 8 to 11 ps later than on P3, because the north arm is now as
  long as the south, and more registers lay outside their windows.
- P5 (P4 with the sinks nearest rows 1 and 2 split at their median height,
  only the tree built): on the estimate the spine spread wider, 379.8 to
  466.7 ps against 393.2 to 465.0 ps on P4. Not routed.
- P6 (P3 with the tree builder's spacing rule on the tap trees' nets above
  the registers, ``CTS_TAP_NDR = full``): 152 clock nets take the rule. It
  routed with no violations, global routing read -60.3 ps, and the flow
  closed at +3.5 ps setup and +1.6 ps hold.
- P7 (P6 with the trunk held as in P4): the partitions' pins lie within
  6.1 ps of each other on the routed tile (290.2 to 296.3 ps, against
  279.5 to 299.7 ps on P6). It is the closest to the plan of every layout,
  but the flow ended at -30.9 ps of setup, from ``u_port4`` to a crossbar
  output register, and -2.1 ps of hold at FF (-203.7 ps in all) from
  link inputs such as ``link3_rx_flit[26]`` into their partitions, which
  the ECO's hold repair could not mend.
- A partition built with the same spacing rule spread its flip-flops over
  163.0 to 195.5 ps on its own SPEF, against 164.0 to 192.2 ps without it,
  and was not taken further.

.. table:: Clock groups against their plan at SS (make check-clock-skew, registers outside their window)

   ===================  ========  ====================  ====================  ====================  ====================
   Group                Plan SS   T7 (main of run 10)   P3                    P6 (main)             P7
   ===================  ========  ====================  ====================  ====================  ====================
   spine registers      410       386.7 to 456.8: 630   386.6 to 456.8: 710   382.9 to 429.7: 29    383.0 to 429.5: 15
   crossbar outputs     503       486.6 to 532.6: 45    487.9 to 531.7: 34    484.3 to 512.1: 0     491.7 to 512.9: 0
   scan chain ends      456       436.4 to 478.5: 1     435.1 to 480.1: 1     431.8 to 461.6: 2     432.0 to 462.1: 2
   partition registers  456       433.1 to 486.4: 883   432.3 to 484.3: 818   432.9 to 482.1: 619   443.6 to 478.5: 24
   register files       456       433.7 to 474.1: 1     432.9 to 472.0: 4     433.6 to 469.8: 4     444.3 to 466.2: 0
   outside at FF                  277                   164                   0                     0
   ===================  ========  ====================  ====================  ====================  ====================

On P4 the same check gave 1,199, 451, 1, 2,117 and 1 outside at SS, and
268, 75, 0, 616 and 0 at FF. ``ring_clk`` passes on every layout. On P6
the earliest partition register is in ``u_port4``, under the north rows,
whose taps are clocked 13 ps before the south rows' (180.8 to 181.0 ps
against 194.1 to 194.7 ps), and the latest in ``u_port6``. P7 takes the
north taps to 191.5 ps, but the north partitions' flits then leave 10.6 ps
later for the crossbar.

4. Layouts
==========

.. table:: Layouts of this run (flow's own timing, SS setup and FF hold)

   ======  ==========================================================  ============  =================  ==========
   Layout  Change                                                      Global route  Final              Area (um2)
   ======  ==========================================================  ============  =================  ==========
   T7      main of run 10 (047a9a8), for comparison                    -66.5 ps      +1.5, +10.1        115,617
   P1      every pin buffer held beside its pin                        -225.3 ps     not routed         n/a
   P2      pin buffers beyond 10 um held beside their pins             -234.0 ps     not routed         n/a
   P3      P2, setup repair without buffer removal or downsizing       -58.4 ps      +2.1, +10.1        115,658
   P4      P3, trunk held                                              -57.0 ps      +2.8, +1.5         115,618
   P6      P3, spacing rule on the tap trees (main, 930dcce)           -60.3 ps      +3.5, +1.6         115,676
   P7      P6, trunk held                                              -45.1 ps      -30.9, -2.1        115,857
   ======  ==========================================================  ============  =================  ==========

Every routed layout ended with no router violations. P1 and P2 were
built to global routing only. P3's partition, rebuilt with the new
repair script, gave the same netlist, DEF and SPEF as before, byte for
byte.

5. Partition IR drop
====================

The sign-off has not measured the partition's drop since the lock set the
register file's ``macro_mw`` to 0.0 (``tool:`` rows), so ``make
check-partition-ir`` now stands in for it (plan, section 6.3). It was
tried three ways on the partition of 7a46eb0, which main keeps, at TT:

.. table:: Partition drop (make check-partition-ir, worst instance pin)

   ================================================  ========  ========  ========  ================================
   Sources and activity                              Power     VDD       VSS       Worst VDD pins
   ================================================  ========  ========  ========  ================================
   centre of each pin shape, timer's own activity    91.4 mW   2.32%     2.40%     ``_36474_`` (``XOR2x2``)
   whole pin shapes, timer's own activity            91.4 mW   1.44%     1.56%     the same
   whole pin shapes, 10% on every net (the check)    72.7 mW   1.17%     0.93%     ``clkbuf_0__08169_``, ``_08172_``
   ================================================  ========  ========  ========  ================================

The timer's own activity grows along the partition's XOR trees: the one
``XOR2x2`` at (126.8, 50.0) um drew 93 uW, 68 uW of it switching, where
its neighbour drew 4 uW. The check therefore gives every net the same
10% a cycle, as a vectorless estimate does, and holds each pin shape at
its rail's voltage over its whole length, since the partition's share
counts from its pins. Its worst pins then stand beside two ``BUFx24``
root buffers of gated clocks, side by side at (36.0, 55.9) um; the mean
drop is 0.06%. The register files draw 49.5 mW of the 72.7 mW. The
figure is an estimate and misses the 0.8% share. Fed from one corner of
one pin shape a rail (``tests/cases/checks_ir_one_source.sed``), the check
fails at 279.1%.

6. Sign-off checks and own checks on P3 and P6
==============================================

The sign-off's checks were run on the tile's layouts alone (``signoff run
signoff/bannock_xbar.toml -j 4 --only electrical,slack,lvs,placement``,
each with an ``--out`` folder of its own):

- P3: placement, electrical, slack and LVS pass; setup +12.2 ps at SS,
  hold +5.2 ps at FF, worst slew 280.8 ps
  (``u_spine.u_row_stage.forward_out_data[101]``).
- P6: placement, electrical, slack and LVS pass; setup +13.4 ps at SS,
  hold +3.8 ps at FF, worst slew 280.5 ps.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 1372 s
   PASS  slack        42 of 42 items passed, 1372 s
   PASS  lvs          7 of 7 items passed, 1737 s
   SIGNOFF PARTIAL bannock_xbar (not signed off): 4 passed; not run: ...

The tile's clocks check alone (``--only clocks``, 7,964 s) passed on
main's layouts, which are P6's, with the port skew at 16.4 ps at SS, 13.3
ps at TT and 10.8 ps at FF against 44.4 ps
(``u_spine.credit_lane_q[8]`` at 458.7 ps against a mean of 442.4 ps).

``make check-own`` on P6 with both levels' SPEF gave scan shift (36
chains), four-state and SLVT (13.8% in the placed tile) PASS, port budgets
PASS (least margin +2.6 ps), flat timing PASS (+4.2 ps setup at SS, +3.9
ps hold at FF, in both modes) and clock skew FAIL (section 3). On P3 the
same gave +2.7 ps and +9.8 ps of flat timing.

``make check-own-cases`` on main's layouts, which are P6's, first left
three cases uncaught or caught on another line, because the layout no
longer missed by what they took away: the allocator outputs' budget
tightened by 30 ps left ``xb_ann_egress`` 2.5 ps inside it (the check
failed on ``xb_credit_valid`` instead), 700 ps outside the partition left
the raw core reset 124.1 ps inside its share, and a 600 ps bound left the
flat reset path 45 ps of slack. The cases now take 60 ps, 850 ps and
400 ps, and all eleven cases are caught: the three at -27.5 ps, -25.9 ps
and -154.6 ps, and the new IR case at 279.1%.

The tile's exceptions, sdc, constrained, DRC and IR checks were not run
on P3 or P6, nor its clocks check on P3.

7. Kept
=======

Main takes P3's pin buffer reach and setup repair (29f29d7), P6's spacing
rule on the tap trees (930dcce), the partition's IR check (25b104a,
bcda17a) and the stronger cases (7681534, b222f53). The trunk held (P4,
P7), the row split (P5) and the spacing rule in the partition are not on
main.
