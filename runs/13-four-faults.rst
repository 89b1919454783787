..
   -------------------------------------------------------------------------
   13-four-faults.rst
   Four RTL repairs, their layout and its whole sign-off
   -------------------------------------------------------------------------

==========================================================
Run 13: four RTL repairs, their layout and whole sign-off
==========================================================

Tests at the tile's ports found four faults in the frozen RTL. Each got a
bench case that failed first, then a repair at its cause, and all four
went through one new layout of both levels, built by the flow from the
repaired RTL. Section 4 gives the whole sign-off of that layout from a
clean checkout, and section 5 the port buffer change that its tile's slew
miss asked for, with the whole runs of the layout it gave and the layout
that mends their setup miss. The locked partition limits were copied again first
(0a14e4d): the register file's ``macro_mw`` entry of 0.0, which the
sign-off command refused, is gone, so the partition's power and IR drop
checks run for the first time since run 06.

1. Faults, tests and repairs
============================

Each case was added to the testbench while the RTL still had the fault,
and the repair commit names it. The bench lines below are those of the
runs on the RTL before its repair.

.. table:: Faults and their tests

   ===========================  ===================  ======================================================  =======
   Fault                        Test (commit)        Failing line before the repair                          Repair
   ===========================  ===================  ======================================================  =======
   a packet sent on the credit  ``overrun_order``    the next packet left port 2 in cycle 343, ahead of the  2301343
   returned with an overrun     (10ac77f)            closing tail of packet 00000021; the cut packet's
   passes the owed closing                           output lane stays owned
   tail
   a partner granting 512       ``wide_credit``      port 6 lane 1 with 512 flits of credit: a packet of 4   2fedfbb
   flits or more stops the      (d00fe23)            flits was not sent within 100 cycles
   output lane
   a ring write answered 01     ``reset_access``     CONTROL write 0 with core_rst_n low for 0.020 ns:       0b4fc89
   across a short core reset    (72a8599)            answered with status 01, and afterwards CONTROL reads
   is still performed                                0 and link_ready is 0 (22 of 24 accesses)
   the lane assertion fails on  ``make test-lanes``  ``g_check_input[0].a_known_lane`` failed at 8 lanes     f0efbef
   every flit at 8 lanes        (5a2fbe9)            (0 of 5 runs passed; 2 lanes passed 4 of 4)
   the credit picked while a    ``head_hold`` at a   "space granted twice on lane 0", then packet 00000029   b0e3d8a
   head is on the link grants   gap of 3 (212d8b2)   corrupted at port 4 in cycle 1172
   its tail's entry
   ===========================  ===================  ======================================================  =======

The first repair changes what the partner sees of the credits: an open
packet now holds one flit of its lane's space for its closing tail, so the
bench run ``closing``, whose set-up counted the old credits, failed on its
set-up (119 flits sent where it expected 127). It was rewritten against the
new accounting (873ab22) and gained an overrun on a full lane in
``overrun_order`` (c8fa2e9). Each reworked check was seen to fail on a
throwaway copy of the framing stage with one fault (no held flit, no credit
stop while a tail is owed, an owed tail never written, or cleared without
being written). After the repairs the tile bench passed 16 of 16 runs and
``make test-lanes`` 9 of 9.

The partition's whole run of 666d92d (section 4) caught 25 of its 30
mutants, under the 85% limit. Four cases were added for the survivors:
``owed_tail_lane`` (an owed closing tail on lanes 1 and 3 stays with its
lane), ``overrun_count`` (``OVERRUN_ERRORS`` and the other counters of port
0 past 15, and their clear), ``head_hold`` (a head framed on eight flits of
ungranted space keeps its tail's entry) and, in ``core_reset``, the link
outputs low after the first edge of a core reset. With them the command's
``--only mutants`` on the partition caught 29 of 30 (96.7%, control 90%),
the survivor being the ring node's access term ``core_rst_n &&
ring_ready_seen`` stuck at 1.

``head_hold`` with the head sent one cycle later failed on the repaired
RTL: the credit picked in the cycle in which the head is on the link input
leaves after the edge that accepts it and could still count the entry
held for the closing tail. The framing stage now holds that entry from
the head's cycle on the link (b0e3d8a), which completes the repair of the
first fault, and the interface specification, section 5.2, says from which
credits the entry is held. The case runs at both gaps.

The same whole run failed the partition's port buffer check on
``xb_out_valid``: placement repair keeps a port's lone buffer instead of
adding its own, but did not hold it, and the timing repair of the same
stage removed it. The kept buffer is now held as the added ones are
(b5c47be).

2. Layout of the repaired RTL
=============================

The repairs added 756 cells (31.6 um2) to the partition after synthesis, so
the floorplan, which sized the partition from its cell area, made it
145.152 um wide instead of 144.72 um, and the tile 381.888 um instead of its
fixed 381.024 um. The landing checks found it on the partition's pin order
(seven scan pins moved). The partition now keeps the outline fixed at the
RTL freeze (``DIE_WIDTH``, ``DIE_HEIGHT``) and starts at 53.13%, and the
floorplan check takes 53% to its whole point (plan, section 4.1).

On the repaired RTL the tile missed setup after its routed repair, and
then routing, before it closed. The figures are the flow's own.

.. table:: Tile flow on the repaired RTL

   ==========================  =============  ========  =======  ==========  ==========  ================
   Layout                      Partition      Global    Global   Router      Final       Final hold (FF)
                               width          route     route    markers     setup (SS)
                                              WNS       gcells
   ==========================  =============  ========  =======  ==========  ==========  ================
   1: repair rounds as before  145.152 um     -69.3     n/a      0           -35.8       +6.9
   2: rounds of few cells      145.152 um     -69.3     n/a      0           +2.2        +10.1
   3: outline fixed            144.720 um     -111.6    280      567         not routed  not routed
   4: tile routed at 0.05      144.720 um     -60.4     108      129 to 222  not routed  not routed
   5: both levels at 0.05      144.720 um     -79.2     31       0           +1.6        +10.0
   7: head on the link         144.720 um     -105.6    37       not routed  not routed  not routed
   8: pick chosen at the       144.720 um     -67.5     52       0           +1.5        +8.5
   registers
   9: second pick, swapped     144.720 um     -105.1    43       not judged  -34.9       not judged
   ==========================  =============  ========  =======  ==========  ==========  ================

Layout 1 ended its routed repair at -35.8 ps on the crossbar's far inputs,
for example from ``u_port5/xb_flit[241]`` into output 3 through BUFx2
drivers of 20 to 28 fF at 100 to 180 ps of slew. The repair's first round
put in 3,844 repeaters, most of which could not be routed through the
crowded spine and were taken back, so one round of sizing was left. With
the rounds of few cells and second tries (``ECO_MORE_ROUNDS``, a2e0665) ten
rounds ran and the far inputs met setup.

Layout 3, with the partition back in its fixed outline, overflowed 280
gcell edges at global routing, 232 of them at the mouths of the middle
channel, against 81 on the layout of run 12, and the router left 567
markers (248 end-of-line keep-outs, 163 shorts). The middle mouths held
about 720 cells each after placement repair against 625 in run 12. Closing
the mouths' soft blockages to repair as well made it worse (931 gcell edges,
-248 ps), and a soft blockage reaching 21.6 um into the spine instead of
16.2 um overflowed 8,473. Both were dropped. Letting the global router use
more of each layer (``GLOBAL_ROUTE_ADJUSTMENT`` 0.10 to 0.05) left 31 gcell
edges in a scratch trial, which the router closed without a marker, but
that trial had routed the partition at 0.05 as well. A clean checkout of
d216ea9, with the partition at its 0.25, overflowed 108 edges, and the
tile's router still swung between 129 and 222 markers at its 13th
iteration after 25 minutes and was stopped (layout 4). The partition now
routes at 0.05 too (666d92d). It keeps its usual ten router markers beside
the register files' edges and meets +18.0 ps setup and +8.4 ps hold in the
flow, and both levels' final databases equal the trial's bit for bit
(layout 5).

The repair of the held head (b0e3d8a) put the head on the link input into
the credit pick, and three layouts went by before the link inputs met
timing across both levels. Layout 6, from b5c47be, left the partition at
-56.4 ps in its own flow, from ``link_rx_flit[254]`` through the lane
compare, the round-robin pick and the credit subtraction into
``u_lane_buffer.ungranted``, against the 450 ps input budget. With the pick
made for a head on each lane and for none, and the link input selecting
among them (f0c3164), the partition met +0.7 ps, but in layout 7 the tile's
global route ended at -38.5 ps on ``link4_rx_flit[255]`` and its
neighbours: the partition's view asked 190.4 ps of setup at that pin after
its clock pin, for a path of 337 ps inside. With the selection moved to the
credit registers and the pick charged to the lane's count one edge later
(898d99c), the path inside was 290 ps, and layout 8 met setup in the tile's
flow against the partition's views, but the flat check across both levels
(``make check-own``) ended at -16.5 ps, from ``link6_rx_flit[254]`` to
``u_port6/u_lane_buffer.link_rx_credit_lane[1]``. The top's side of the
link inputs is over its share of the port budget (``signoff/pending``,
port budgets), so the partition's side must keep its margin. A head on
the link changes the pick only if it names the lane picked without it and
that lane has no flit to spare, so a lane buffer that makes that pick and
a second one without its lane, and lets the head only swap them (c347f00),
took the path inside to 259 ps in layout 9. But the tile built on it ended
its global route at -105.1 ps with -5,126 ps in total, on crossbar and
allocator paths far from the link pins, and its routed repair kept
-34.9 ps after nine rounds, the last five taken back. The run was stopped,
c347f00 was taken back (14fd934), and layout 8 is the one signed off. Its
flat miss stands in ``signoff/pending``.

.. table:: Partition flow on the held-head repair

   ======  ========  ==============  ==============  ==============================
   Layout  Commit    Setup (SS)      Hold (FF)       Link input path inside
   ======  ========  ==============  ==============  ==============================
   6       b5c47be   -56.4 ps        +8.4 ps         not met, worst of the partition
   7       f0c3164   +0.7 ps         +5.1 ps         337 ps
   8       898d99c   +13.1 ps        +8.2 ps         290 ps
   9       c347f00   +13.7 ps        +5.1 ps         259 ps, taken back
   ======  ========  ==============  ==============  ==============================

The tile's routed slew repair of layout 8 stopped at first on a port's
kept buffer, which it tried to put behind a repeater. A held load now stays
on its net (8211b24).

3. Reset pulse
==============

``make report-reset-pulse`` (d7489dd) gives how far a low pulse on each raw
reset narrows between the tile pin and each of the 36 synchronizer clear
pins, as the late fall less the early rise. The integration notes, section
4, derive the minimum pulse of 170 ps from it on the layout signed off.
Layout 5 had narrowed the pulse by 98.5 ps at most, and layout 8 narrows it
by 119.1 ps, both at ``u_port3/u_core_reset`` at SS.

.. code-block:: text

   reset_pulse WC core_rst_n worst narrowing 119.1 ps at u_port3/u_core_reset.rst_n$_DFF_PN0_/RESETN (slew 34.2 ps) over 18 clear pins
   reset_pulse WC ring_rst_n worst narrowing 47.7 ps at u_port7/u_ring_reset.first$_DFF_PN0_/RESETN (slew 18.2 ps) over 18 clear pins
   reset_pulse BC core_rst_n worst narrowing 56.1 ps at u_port3/u_core_reset.rst_n$_DFF_PN0_/RESETN (slew 17.6 ps) over 18 clear pins
   reset_pulse BC ring_rst_n worst narrowing 32.9 ps at u_port7/u_ring_reset.first$_DFF_PN0_/RESETN (slew 9.1 ps) over 18 clear pins

4. Whole run of e1e4a06
=======================

Layout 8 was built in a working folder from the content of 8211b24, whose
RTL, constraints and flow equal those of e1e4a06. A clean checkout of
e1e4a06 took the working folder's results, and its ``make`` of both
levels' GDS and views found every stage up to date, so no placement or
route was run again. The sign-off command then ran on each level with
``--record``, the partition first, followed by ``make check-own`` and
``report-reset-pulse`` on the routed netlists and parasitics, and the
latency tests. The run of 666d92d (layout 5) is not repeated here, since
its layout was replaced.

The partition is SIGNOFF PASS, with 26 checks passed and none open.

.. table:: Partition sign-off of e1e4a06

   ==========  ==========================================================
   Check       Figure
   ==========  ==========================================================
   slack       setup +25.5 ps at SS (``xb_grant_lane[1]`` to the launch
               lane), hold +8.2 ps at FF, recovery +128.5 ps at SS
   electrical  0 pins over, worst slew 264.9 ps against 320 ps
   clocks      port skew 22.6 ps at SS against 44.4 ps
   power       61.70 mW at TT on the workload run, 49.55 mW of it in the
               register files (estimate)
   ir          0.44% (3.10 mV) on VDD and 0.42% (2.96 mV) on VSS against
               0.8% (estimate)
   mutants     29 of 30 (96.7%), control 18 of 20 (90%)
   coverage    100% of lines, 98.3% of branches
   bench       16 of 16 runs, uniform 67%, permutation 100%, row bus 3
               cycles
   routing     0 opens, shorts or rule violations; drc 0 markers beyond
               the stock blocks'
   ==========  ==========================================================

The uniform figure is 67%, against 69% in run 12 before the repairs. Which
repair costs the two points was not analysed. It stays above the 65%
target.

The tile's run did not reach a verdict. The table gives the checks that it
finished. Its four timing audits (sdc, constrained, clocks through them,
and exceptions) search each of the 4,814 ports before and after the
exceptions, about 1 s a search at first and 2 s later, and the run was
stopped unfinished after about 8,000 s with the func audit 224 ports into
its second pass. A separate run of the tile's ir, routing, lvs, levels and clocks checks, with ``--only``, passed lvs and had not finished the others when it was stopped as well.

.. table:: Tile checks finished in the run of e1e4a06

   ==========  ======  =====================================================
   Check       Result  Figure
   ==========  ======  =====================================================
   slack       pass    setup +0.2 ps at SS on ``u_port6/link_rx_flit[254]``,
                       timed by the partition's views, hold +9.1 ps at FF
   electrical  fail    8 pins over 320 ps at SS in each mode, worst 338 ps
                       at ``slew_buffer8535635/A`` on
                       ``u_port5/row_inner_out_data[32]``
   mutants     pass    27 of 30 (90%), control 15 of 20 (75%)
   drc         pass    0 markers beyond the 15 rules that stock blocks break,
                       on 328 of 1,638 windows
   power       pass    on the workload run at TT (estimate)
   others      pass    size, structure, design, equiv, bench, crossings, rtl,
                       coverage, placement, gatesim, grid, parasitics,
                       corners, macros
   ==========  ======  =====================================================

The slew miss comes from the partition. Its output
``row_inner_out_data[32]`` is driven by ``rebuffer1458``, a BUFx2 that
timing repair left 113 um from the pin, and the port buffer rule of
b5c47be keeps such a lone buffer as the port's own and holds it. The
tile's routed slew repair can then only add repeaters on the 7 um stubs
outside the partition, and a third slew round in a scratch trial left the
same 10 nets over its 290 ps target. A lone buffer should count as the
port's own only beside its pin. That changes both levels' layouts and was
not run (``signoff/pending``).

The project's own checks on the same layouts give the results below.

.. table:: Own checks on the layouts of e1e4a06

   =============================  =======  ==================================================
   Check                          Result   Figure
   =============================  =======  ==================================================
   ``check-scan-shift``           pass     36 chains shift a pattern through
   ``check-four-state``           pass     no unknown control output, each reset alone
   ``check-slvt``                 pass     14.0% of the partition's cells and 14.4% of the
                                           top's placed
   ``check-port-budgets``         fail     17 of 9,730 pins over their inside share, worst
                                           -22.7 ps at ``u_port5/row_inner_out_data[83]``
   ``check-flat-timing``          fail     setup -16.5 ps at SS from ``link6_rx_flit[254]``
                                           to ``u_port6/u_lane_buffer.link_rx_credit_lane[1]``;
                                           hold +8.1 ps at FF
   ``check-clock-skew``           fail     2,551 registers outside their group at SS and
                                           244 at FF
   ``report-reset-pulse``         report   narrowing 119.1 ps at SS, 56.1 ps at FF
   =============================  =======  ==================================================

The latency tests pass on the RTL and on the routed netlists of e1e4a06:
five cycles from grant to the farthest output and three cycles on the row
bus (``make test-latency``, ``test-latency-netlist``, ``test-rowbus``,
``test-rowbus-netlist``).

Two bench cases were added after this run for survivors of the tile's mutant
check: ``owed_tail_drop`` (27ef97e), which drops every link with a closing
tail owed on each port and finds ``tail_owed`` stuck at 0 in any port, and
``count_after_clear`` (8146742), which clears one counter of each port and
counts four events after it, and finds the ring node's access condition
stuck at 1 but for its armed flag. With them the tile's ``--only mutants`` caught 27 of 30 (90%) and 17
of 20 in the control draw (85%), on the same draws. The partition's own
mutant check was not run again with them. The partition survivor of the
access term stuck at 1 in its shorter form is harmless at the ports
(design review, W3).

Not run or not checked: power at SS and FF and in shift mode; the short
hold of a head that opens no packet (an overrun or closing head holds its
lane's flit from the credits of two cycles only), which ``credit_order``
does not exercise, since all its heads open packets; and the lane of the
first credit after each drain in ``credit_order``, which the case learns
rather than checks. An earlier form of ``overrun_count`` failed when run
after ``reset_access``; the committed case passes in either order.

5. Port buffers beside output pins, and the whole run of e67014f
================================================================

The tile's slew miss of section 4 came from a partition output whose lone
buffer stood 113 um inside. Commit c0c61c6 keeps a port's lone buffer as
its own only within ``PORT_BUFFER_REACH`` (10 um) of the pin and puts a
port buffer beside the pin for the others: 150 of the partition's 1,620
ports got one, inputs and outputs.

The first tile built on it stopped in global routing with overflow
(GRT-0116, 5,610 congested gcell edges in the spine beside its west and
east edges). The trial route at the end of placement already read 12,805
gcell edges short, up to 346% near (145.9, 169.9) um, where the layout of
e1e4a06 had one. The placement stage's setup repair had removed 2,467
buffers of the electrical repair and inserted 1,405 (it took that step
back on e1e4a06), and it left the inverters between the crossbar output
registers of ``u_port1`` and its ``xb_out_flit`` pins 45 um south of
both, in piles at the spine's west edge. Commit e67014f gives that repair
the tile's ``REPAIR_SETUP_ARGS`` (no buffer removal, no cell made
smaller), which the repair stage behind the tree already had (run 11).
The trial route at placement then read 2 gcell edges short, and the tile
routed.

Layout 10 (e67014f) in the flow's reports: the partition routed at
+2.3 ps setup at SS and +8.4 ps hold at FF, design area 7,822 um2; the
tile read -79.2 ps setup at SS and -9.9 ps hold at FF at global route,
-57.9 ps once routed, and its routed repair kept rounds to -0.2 ps setup
and +10.1 ps hold, with 0 router violations and design area 115,928 um2.

A clean checkout of e67014f took the working folder's results, and its
``make`` found every stage of both levels up to date. The sign-off command
ran on each level with ``--record``, the partition first, and
``make check-own`` and ``report-reset-pulse`` ran on the same layouts.

The partition is SIGNOFF PASS, with 26 checks passed and none open. The
same checkout's partition was built by c0c61c6 too, whose run gave the
same figures.

.. table:: Partition sign-off of e67014f

   ==========  ==========================================================
   Check       Figure
   ==========  ==========================================================
   slack       setup +17.7 ps at SS (``xb_grant_valid`` to the launch
               valid), hold +7.6 ps at FF, recovery +119.6 ps at SS
   electrical  0 pins over, worst slew 246.2 ps against 320 ps
   clocks      port skew 24.6 ps at FF against 44.4 ps, clock slew
               44.4 ps against 60 ps
   power       61.79 mW at TT on the workload run (estimate)
   ir          0.48% (3.38 mV) on VDD and 0.44% (3.11 mV) on VSS against
               0.8% (estimate)
   mutants     29 of 30 (96.7%), control 18 of 20 (90%)
   coverage    100% of lines, 98.3% of branches
   bench       16 of 16 runs, uniform 67%, permutation 100%, row bus 3
               cycles
   ==========  ==========================================================

The tile's run is SIGNOFF FAIL on slack and electrical; its other 26 checks pass, the four timing audits among them. The audits'
second search over the 4,814 ports ran at about one port a second with
other runs on the machine, and the whole run took 13,104 s (3.6 hours).
IR drop is 1.23% (8.62 mV) on VDD and 1.28% (8.97 mV) on VSS against 2.1%
(estimate), port skew 8.2 ps at SS and power 534.47 mW at TT (estimate).

.. table:: Tile checks in the run of e67014f

   ==========  ======  =====================================================
   Check       Result  Figure
   ==========  ======  =====================================================
   slack       fail    setup -8.3 ps at SS from ``link2_rx_flit[251]`` to
                       ``u_port2/link_rx_flit[251]``, 9 of 14,588 endpoints,
                       -29.7 ps in all, timed by the partition's views; hold
                       +9.3 ps at FF
   electrical  fail    every limit met; the two pending rows of the slew miss
                       fail, since nothing fails under them
   mutants     pass    27 of 30 (90%), control 17 of 20 (85%)
   drc         pass    0 markers beyond the 16 rules that stock blocks break,
                       on 328 of 1,638 windows
   audits      pass    sdc, constrained, clocks and exceptions
   ir          pass    1.23% on VDD and 1.28% on VSS against 2.1% (estimate)
   others      pass    size, structure, design, equiv, bench, crossings, rtl,
                       coverage, placement, gatesim, grid, macros, power, lvs,
                       parasitics, corners, routing, levels, goals
   ==========  ======  =====================================================

The tile's setup miss is on the link inputs. On the worst path,
``link2_rx_flit[251]`` passes a hold buffer of the tile (BUFx4, 33.4 ps)
and the tile's port buffer (40.0 ps) to the partition pin, whose view asks
204.6 ps of setup there: c0c61c6 had put a port buffer beside each
partition input whose lone buffer stood farther than 10 um, and the link
inputs' inside share had little to spare (section 2). The flow's routed
repair read -0.2 ps; the sign-off, -8.3 ps. The two pending rows of the
slew miss failed as rows that nothing fails under, since the slew miss is
gone: every pin is within 320 ps at SS in both modes.

.. table:: Own checks on the layouts of e67014f

   =============================  =======  ==================================================
   Check                          Result   Figure
   =============================  =======  ==================================================
   ``check-scan-shift``           pass     36 chains shift a pattern through
   ``check-four-state``           pass     no unknown control output, each reset alone
   ``check-slvt``                 pass     14.0% of the partition's cells and 11.8% of the
                                           top's placed
   ``check-port-budgets``         fail     17 of 9,730 pins over their inside share, least
                                           margin -19.0 ps
   ``check-flat-timing``          fail     setup -35.3 ps at SS from ``link2_rx_flit[251]``
                                           to ``u_port2/u_lane_buffer.credit_last[1]``;
                                           hold +8.4 ps at FF
   ``check-clock-skew``           fail     11,090 registers outside their group at SS and
                                           9,317 at FF; the partition group spans 445.0 to
                                           499.4 ps at SS, mean 467.3 ps against 456 ps
   ``report-reset-pulse``         report   narrowing 112.4 ps at SS (slew 37.7 ps), 54.8 ps
                                           at FF
   =============================  =======  ==================================================

An input's long wire inside the partition is driven from the tile, which
sees its load in the view and sizes its driver for it, while an output's
is driven from inside, where no repair at either level may mend a held
buffer's wire. Commit 0ff5f4c therefore adds a port buffer beside the pin
for outputs only: 121 partition outputs and 49 tile outputs got one, and
inputs keep their lone buffers as on e1e4a06. Layout 11 (0ff5f4c) in the
flow's reports: the partition routed at +6.2 ps setup at SS and +6.8 ps
hold at FF, design area 7,777 um2; the tile read -59.4 ps setup at SS and
-10.5 ps hold at FF at global route, -47.3 ps once routed, and its routed
repair kept rounds to -0.3 ps setup and +10.1 ps hold, with 0 router
violations and design area 115,957 um2.

A clean checkout of 0ff5f4c took the working folder's results, and its
``make`` found every stage of both levels up to date. The partition's
whole run is SIGNOFF PASS with 26 checks passed: setup +16.1 ps at SS
(``xb_grant_lane[0]`` to the launch lane), hold +9.0 ps at FF, recovery
+152.4 ps at SS, worst slew 248.0 ps, port skew 22.9 ps against 44.4 ps,
clock slew 37.5 ps, power 61.73 mW at TT, IR drop 0.44% (3.10 mV) on VDD
and 0.53% (3.67 mV) on VSS against 0.8% (estimates), and 29 of 30 mutants
(18 of 20 in the control draw).

The tile was judged by ``--only`` runs on the same layouts: slack and
electrical in the working folder, with the pending rows of the slew miss
still in place, and size, equiv, gatesim, placement, grid, macros, power,
lvs, parasitics, corners, routing, ir and drc on the clean checkout. Every
one passes but electrical, which fails only on those two rows: setup
+12.5 ps at SS on ``link7_rx_flit[251]`` against the partition's views,
hold +9.5 ps at FF, worst slew 294.1 ps at SS, IR drop 1.03% (7.22 mV) on
VDD and 1.15% (8.02 mV) on VSS against 2.1% (estimates), and drc 0 markers beyond the 16 rules that stock blocks break, on 328 of
1,638 windows. The
mutants, bench, coverage, rtl, design, structure and crossings checks,
which read the RTL and the synthesized netlist that e67014f shares, and
the four timing audits were not run on these layouts, so the tile has no
verdict on 0ff5f4c. The pending rows were removed after these runs. ``runs/signoff.csv``
holds the partition's figures of 0ff5f4c and the tile's of e67014f.
The latency tests pass on the RTL and the routed netlists of 0ff5f4c: five
cycles from grant to the farthest output and three on the row bus.

.. table:: Own checks on the layouts of 0ff5f4c

   =============================  =======  ==================================================
   Check                          Result   Figure
   =============================  =======  ==================================================
   ``check-scan-shift``           pass     36 chains shift a pattern through
   ``check-four-state``           pass     no unknown control output, each reset alone
   ``check-slvt``                 pass     14.0% of the partition's cells and 12.0% of the
                                           top's placed
   ``check-port-budgets``         fail     9 of 9,730 pins over their inside share, least
                                           margin -16.9 ps
   ``check-flat-timing``          pass     setup +6.5 ps at SS, hold +9.4 ps at FF, in both
                                           modes
   ``check-clock-skew``           fail     10,093 registers outside their group at SS and
                                           3,393 at FF; the partition group spans 445.3 to
                                           494.6 ps at SS, mean 465.8 ps against 456 ps
   ``report-reset-pulse``         report   narrowing 104.6 ps at SS (slew 28.6 ps), 53.6 ps
                                           at FF
   =============================  =======  ==================================================

6. Whole runs of 2f7886d
========================

The commits after 0ff5f4c up to 2f7886d change documents, the pending
list and a comment of the tile's sign-off configuration, so their layouts
are those of 0ff5f4c. They were built again from the committed files on a
new machine, with ``make gds-xbar_port views-xbar_port gds-bannock_xbar``
from an empty build folder. The flow's reports give the figures of layout
11: the partition +6.2 ps setup at SS, design area 7,777 um2; the tile
-0.3 ps setup at SS after its routed repair, +10.1 ps hold at FF, design
area 115,957 um2.

A clean checkout of 2f7886d took these results. Its ``make`` ran the
tile's synthesis once more, whose netlist is byte for byte the working
folder's, and found every placement and route stage of both levels up to
date. The sign-off command ran on each level with ``--record``, the
partition first, and the lock check compared the locked limits at both
levels. ``make check-own``, ``report-reset-pulse`` and the latency tests
ran on the same layouts in the working folder.

Both levels are SIGNOFF PASS. The partition passed 27 checks in 497 s,
with none open, and its figures are those of the run of 0ff5f4c in
section 5.

.. table:: Partition sign-off of 2f7886d

   ==========  ==========================================================
   Check       Figure
   ==========  ==========================================================
   slack       setup +16.1 ps at SS (``xb_grant_lane[0]`` to the launch
               lane), hold +9.0 ps at FF, recovery +152.4 ps at SS
   electrical  0 pins over, worst slew 248.0 ps against 320 ps
   clocks      port skew 22.9 ps at FF against 44.4 ps, clock slew
               37.5 ps against 60 ps
   power       61.73 mW at TT on the workload run (estimate)
   ir          0.44% (3.10 mV) on VDD and 0.53% (3.67 mV) on VSS against
               0.8% (estimate)
   mutants     29 of 30 (96.7%), control 18 of 20 (90%)
   coverage    100% of lines, 98.3% of branches
   bench       16 of 16 runs, uniform 67%, permutation 100%, row bus 3
               cycles
   ==========  ==========================================================

The tile passed 29 checks in 6,771 s (1.9 hours) with no other run on the
machine; its largest process peaked at 18.6 GB. The four timing audits ended
at 6,295 s, after both passes over the 4,814 ports in each mode.

.. table:: Tile sign-off of 2f7886d

   ==========  ==========================================================
   Check       Figure
   ==========  ==========================================================
   slack       setup +12.5 ps at SS from ``link7_rx_flit[251]`` to
               ``u_port7/link_rx_flit[251]``, timed by the partition's
               views; hold +9.5 ps at FF; recovery +526.8 ps at SS;
               output setup +56.0 ps at SS
   electrical  0 pins over, worst slew 294.1 ps at SS against 320 ps
   clocks      port skew 34.1 ps at SS against 44.4 ps (at
               ``u_spine.u_crossbar.out_valid[1]``), 18.2 ps at FF;
               clock slew 42.7 ps against 60 ps
   audits      sdc, constrained and exceptions pass, with clocks above
   power       534.57 mW at TT on the workload run, 494.34 mW of it the
               eight partitions at 61.792 mW each (estimate)
   ir          1.03% (7.22 mV) on VDD and 1.15% (8.02 mV) on VSS against
               2.1% (estimate)
   mutants     27 of 30 (90%), control 17 of 20 (85%)
   coverage    100% of lines, 98.8% of branches
   drc         0 markers beyond the 16 rules that stock blocks break, on
               328 of 1,638 windows
   others      lock, size, structure, equiv, bench, crossings, design, rtl,
               gatesim, placement, parasitics, corners, grid, macros,
               lvs, routing (0 opens, 0 router violations), levels, goals
   ==========  ==========================================================

The tile's port skew is 34.1 ps at SS on this layout against 8.2 ps on
that of e67014f. The worst port register is a crossbar output valid
register, clocked 34.1 ps after the mean of the six port registers. What
moved it between the two layouts was not analysed; it is within the
limit.

The project's own checks give the figures of section 5 on these layouts:
scan shift, four-state and SLVT pass (14.0% and 12.0% placed), flat timing
passes with setup +6.5 ps at SS and hold +9.4 ps at FF, the port budgets
are missed by 9 of 9,730 pins (least margin -16.9 ps), the clock groups
have 10,093 registers outside at SS and 3,393 at FF, and the reset pulse
narrows by 104.6 ps at SS. The latency tests give five cycles from grant
to the farthest output and three on the row bus, on the RTL and the routed
netlists. ``runs/signoff.csv`` holds the figures of both levels from these
runs.

.. code-block:: text

   SIGNOFF PASS xbar_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bannock_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
