..
   -------------------------------------------------------------------------
   09-chain-ends.rst
   Tile port registers, crossing exceptions and partition output buffers
   -------------------------------------------------------------------------

=====================================================================
Run 09: tile port registers, crossing exceptions and output buffers
=====================================================================

This run worked on three misses of the tile's whole run 4 (run 07): the
port skew of ``core_clk`` at SS and TT, the four crossing exceptions that
match no path, and the project's own port budget check. Every layout
below was built with the flow from the RTL of 83bc533 at the frozen
outline, in a folder of its own, and was judged with the flow's own
timing, a probe of the port registers, ``make check-floorplan`` and
``make check-own``. No sign-off run judged these layouts; the release
run (run 08) ran at the same time on the layout of 9c9ca32.

1. Port registers of the tile
=============================

The sign-off's clocks check holds every register on a tile port path
within 5% of the period (44.4 ps) of their mean. At the tile these are
the partitions' clock pins and the first and last flops of the spine's
scan chains. A probe of the routed layouts (flow SPEF, SS) printed each
chain end's rising clock edge, midway between early and late, and the
mean that the sign-off's ``mean_clock_arrival`` gives for ``core_clk``.
On the layout of 9c9ca32 (the release's, built again in run 08) it read
the row stage chain end at 402.5 ps, two crossbar chain ends at 507.7 and
508.9 ps and a mean of 463.6 ps, where the sign-off's whole run 4 read
402.3 ps, 507.7 to 515.2 ps and 464.7 ps, so the probe stands in for the
sign-off's figure to about 1 ps on these registers.

Two changes were made, each built on its own:

- No chain starts or ends on a crossbar output register (d7f515e). The
  stitcher moves the first and last other flop of a chain to its ends,
  and ``make check-floorplan`` fails a chain that still starts or ends
  on one; it passed on S3 and caught ``tests/cases/bannock_xbar_scan_end_offset.tcl``.
- The first and last flops of each ``core_clk`` chain hang behind two
  ``BUFx2`` stages of their own, as the partitions' clock pins do
  (0877ded), and a chain start's scan input passes two more, so that its
  hold from the scan pin stays as it was (2ccef44).

.. table:: Spine chain ends against the port registers' mean (SS, flow SPEF)

   =======  ==========================================  ================  ==========  =====================
   Layout   Chain ends                                  Ends (ps)         Mean (ps)   Offsets (ps)
   =======  ==========================================  ================  ==========  =====================
   9c9ca32  on crossbar output registers                402.5 to 508.9    463.6       -61.1 to +45.3
   S3       off them (d7f515e)                          398.9 to 436.7    470.0       -71.1 to -33.3
   X3       off them, no crossing exceptions            394.9 to 434.2    467.2       -72.3 to -33.0
   S4       two stages on the ends                      445.4 to 493.1    470.5       -25.1 to +22.6
   X4       two stages, no crossing exceptions          445.3 to 503.5    470.2       -24.9 to +33.3
   X5       three stages, no crossing exceptions        472.3 to 522.5    470.4       +1.9 to +52.1
   X6       X4 and two stages on each chain's scan in   442.8 to 491.7    468.2       -25.4 to +23.5
   P4       X6 and the partition of section 3           450.3 to 514.7    477.7       -27.4 to +37.0
   =======  ==========================================  ================  ==========  =====================

Moving the ends off the crossbar registers alone left them 33 to 72 ps
before the mean, which the partitions' registers hold up: the mean moved
by 3 ps when the six ends moved by 47 ps. Two stages put them within the
window, and three (X5) put ``link_up_q[2]`` 52.1 ps after the mean. X5
was built on a reading of run 4 that put the sign-off's spine registers
26 ps before the flow's; the probe on the release layout above showed
that reading to be wrong, so the plan keeps two stages. On P4 (section 3)
the last chain end of chain 33 is the spine's latest register (514.7 ps),
7.4 ps inside the window.

2. Crossing exceptions
======================

Run 4's exceptions audit found that the tile's ``ring_clk`` to
``core_clk`` bound and hold cut, in both modes, match no path: every such
crossing lies inside a partition, whose own constraints bound it. The
tile built without them in run 07 (X1) ended at -76.6 ps of setup.
Built without them on the new chain ends (X3 to X6), every layout closed
in the flow, and flat timing on X6, which applies both levels'
exceptions, passes in both modes. They were dropped (6b75a4e).

.. table:: Tile layouts of this run (flow's own timing after the ECO, SS setup and FF hold)

   =======  ===========  ==========  ==========  ===========  ===========  ===========
   Layout   Setup (ps)   Hold (ps)   Area (um2)  Flat setup   Flat hold    Budget pins
   =======  ===========  ==========  ==========  ===========  ===========  ===========
   S3       +1.5         +3.5        114,966     not run      not run      not run
   X3       +1.1         +4.4        114,987     not run      not run      not run
   S4       +0.6         +3.4        115,125     not run      not run      not run
   X4       +1.7         +3.1        115,084     +1.7         -6.3         1,320
   X5       +0.6         +3.1        114,920     not run      not run      not run
   X6       +1.8         +3.3        115,086     +1.8         +3.3         1,317
   =======  ===========  ==========  ==========  ===========  ===========  ===========

Every layout routed with no router violations. X4's flat hold miss is the
path from ``scan_in[33]`` into the delayed chain start, which the tile's
own timing, counting from the mean through the partitions' views, did
not see; the scan input stages of X6 remove it. On X6 ``make check-own``
gave: scan shift PASS (36 chains), four-state PASS, SLVT PASS, flat
timing PASS, port budgets FAIL (1,317 of 9,730 pins, least -55.6 ps at
an ``xb_flit`` pin) and clock skew FAIL (spine 782 of 2,766 outside,
crossbar 587, chain ends 1 of 6 at 491.7 ps against 456 +- 22.2 ps,
register files 82 of 128, at SS).

3. Partition output buffers and the announcement split
======================================================

The project's port budget check counts the net that crosses a partition's
edge inside the partition, so a spine-edge output's share holds its
register, its port buffer and the top's wire as far as the first cell. A
probe of X6's routed tile (flow SPEF) read that wire's capacitance on each
partition output: up to 34.5 fF on the flits (median 12.4 fF over all
3,200 spine-edge outputs), 23.0 fF on the announcements, 17.5 fF on the
credits and 44.1 fF on the row bus. The partition's constraints assumed
4 fF, and every port buffer was a ``BUFx4``.

- P1 gave these outputs their measured loads in the partition's
  constraints (35, 24 and 45 fF). The partition then missed setup by
  13.7 ps in the flow, on ``xb_flit[134]``, whose ``BUFx4`` port buffer took
  94.4 ps into 35 fF; repair does not size port buffers. P1 was stopped.
- P2 added a ``BUFx8`` port buffer on these outputs (``PORT_OUTPUT_BUFFER``
  in the repair stage). The partition closed with +2.9 ps of setup in the
  flow (+22.0 ps before), and the tile with +2.1 ps and +3.3 ps. Flat
  timing passed (+2.1 ps, +2.4 ps), and 706 pins missed their inside share
  (least -38.8 ps), against 1,317. The announcements and credits missed
  inside by up to 26.0 ps while keeping at least 101.4 ps outside.
- P4 moved the announcements' and credits' split 40 ps inward, to 624 ps
  outside and 239.9 ps inside, in the partition's constraints and in its
  sign-off port table, which the sdc check holds the constraints to. (A CI
  run with the constraints changed and the table not failed that check, as
  it should.) The partition closed with +11.2 ps of setup and +7.7 ps of
  hold in the flow, and the tile with +2.3 ps and +4.3 ps. The sign-off's
  slack and electrical checks on P4's partition alone
  (``signoff run signoff/xbar_port.toml --only slack,electrical``) pass,
  with setup +11.9 ps at SS and hold +7.9 ps at FF.
- CI on P4's commit then failed ``check-pins``: the loads changed the
  partition's synthesis, and the die that the floorplan sizes from the
  synthesized area grew from 144.720 to 145.152 um wide, which moved the
  partition's six ``core_clk`` scan pins off their committed order. P1 to
  P4 all have the wider die. The change was taken off main.
- P5 kept P4's port buffers and split without the loads. Its die stayed
  at 144.720 um and its pins at their order, and the tile closed in the
  flow with +19.2 ps of setup and +3.0 ps of hold, though the flow's
  final report left three row bus pins up to 5.9 ps over the 320 ps slew
  limit. The sign-off's slack, electrical and sdc checks on its partition
  alone pass (setup +16.8 ps at SS, hold +9.4 ps at FF). But flat timing missed
  hold by 4.4 ps at FF on 556 ps of total, from the link inputs into the
  partition's receive registers (``link6_rx_flit[43]``), and the flits
  missed their inside share by up to 58.6 ps. It was not kept either.

.. table:: Port budgets on the routed layouts (make check-own)

   =======  ==============  ==============  =============================================
   Layout   Pins over       Least (ps)      Groups that miss their inside share
   =======  ==============  ==============  =============================================
   9c9ca32  1,410           -91.0           as in run 07
   X6       1,317           -55.6           xb_flit, xb_flit_valid, xb_ann_egress,
                                            row_inner_out_data, xb_credit_valid
   P2       706             -38.8           xb_flit, xb_ann_lane, xb_ann_type,
                                            xb_flit_valid, xb_credit_lane, xb_ann_valid
   P4       371             -34.7           xb_flit, xb_grant_lane (-15.0), xb_grant_valid
                                            (-1.5)
   P5       832             -58.6           xb_flit, xb_flit_valid, xb_out_flit,
                                            xb_grant_valid, xb_out_valid
   =======  ==============  ==============  =============================================

On P4 ``make check-own`` gave: scan shift, four-state, SLVT and flat
timing PASS (+2.3 ps setup at SS, +2.3 ps hold at FF in func and +4.1 ps
in shift), port budgets FAIL as above, and clock skew FAIL. The flits miss
on both sides of their split on different pins (-34.7 ps inside, -24.6 ps
outside), so no split fits them; the grants' inside miss is new in P4.
P4 is the best of these layouts for the budgets. Keeping it needs the
partition's die held at its frozen 144.720 um while the loads change its
synthesis, which is the next step.

4. Sign-off checks on X6
========================

The sign-off's placement, electrical, slack and LVS checks were run on
X6's layout alone (``signoff run signoff/bannock_xbar.toml --only
electrical,slack,lvs,placement``, 1,506 s). All four pass: setup +11.4 ps
at SS and hold +3.6 ps at FF in both modes, 0 pins over the slew limit at
any corner (worst 296.8 ps at SS), LVS with no short or open. The hold on
``scan_out[34]``, the last flop of a delayed chain, is +52.7 ps at FF.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 133 s
   PASS  electrical   13 of 13 items passed, 1191 s
   PASS  slack        42 of 42 items passed, 1192 s
   PASS  lvs          7 of 7 items passed, 1506 s
   SIGNOFF PARTIAL bannock_xbar (not signed off): 4 passed

5. Not run
==========

No whole sign-off run judged any layout of this run. The tile's
``clocks`` and ``exceptions`` checks, whose misses these changes address,
are judged only by the tile's whole run, whose timing audit takes about
three hours; the release run (run 08) held the machine for it. The
layouts of section 3 were not kept, and main's partition is the
release's.
