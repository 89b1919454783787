..
   -------------------------------------------------------------------------
   05-tile-signoff.rst
   Tile route after the allocator fix, and its first whole sign-off
   -------------------------------------------------------------------------

Run 05: tile to GDS and whole sign-off
======================================

The allocator's per-lane starvation guard (83bc533) added about 1,400 cells
to the spine. The tile was then taken from synthesis to a routed ECO in
scratch folders (``make LEVEL=bannock_xbar LEVEL_DIR=... eco``, 4 threads,
about 12 to 25 minutes a run), each run changing one cause that the
previous one showed. The chosen settings were then run in the flow's own
folder to GDS (``make gds-bannock_xbar views-bannock_xbar``), and the
sign-off command was run on the tile whole.

Global routing
--------------

At the earlier settings (spine at half its vertical tracks, 66.5 um,
allocator region at 50% fill) global routing failed with 2,716 gcell edges
short and a peak of 155% in the mouths of the middle channel. Repair had
placed buffers of the spine's long nets in the channel just outside the
soft blockages (for example ``max_length23087`` at x = 136 um on a bus bit of
``u_port2``), and their wires crowded the channel's horizontal tracks.

.. table:: Global routing of the tile after the allocator fix

   =====  ==========  =============  ========  =============================================
   Run    Spine (um)  Allocator      Channels  Global route
   =====  ==========  =============  ========  =============================================
   start  66.5        50%            open      2,716 edges short, peak 155% at channel mouths
   X1     66.5        50%            closed    11,101 edges short, 448% at the allocator's
                                               south-east corner
   X2     66.5        40%            closed    5 edges short, 152% at the allocator's north
                                               edge
   X3     66.5        35%            closed    24,426 edges short
   X5     66.5        40%            open      11,571 edges short
   X4     73.9        40%            closed    2 edges short, completed
   X6     82.9        40%            closed    none short, completed
   =====  ==========  =============  ========  =============================================

The outcome at 66.5 um swung by thousands of edges with small changes, so
the spine was widened: at 40% of the vertical tracks on M3, M5 and M7 it is
82.9 um, and the tile 381.024 by 412.560 um. That outline is frozen
(plan, section 9).

Timing
------

On the wider spine the tile routed with 0 router violations. Its worst
paths were the crossbar input buses from a far row into a crossbar output
register, while the run from that register into its own partition kept over
300 ps. The placement repair had closed them against its estimates, which
read about 100 ps better than the global routes on these buses. The
runs below changed the repair margin and clocked the crossbar output
registers (through each output's data gate) and the partitions late.

.. table:: Timing of the tile runs on the 82.9 um spine

   =====  ======  ========  =========  ===============  =============  =========  =========
   Run    Margin  Crossbar  Partition  Global route     Routed ECO     Hold FF    Slew pins
                  buffers   buffers    WNS (ps)         WNS (ps)       (ps)       over
   =====  ======  ========  =========  ===============  =============  =========  =========
   X6     10      0         0          -123.0           -90.5          +0.9       15
   X7     10      4         0          -108.0           -11.5          +0.7       1
   X8     100     4         0          -43.2            -13.5          +1.3       1
   X9     60      6         0          -122.1           not run        n/a        n/a
   X11    100     0         0          -60.9            +1.2           +0.4       83
   X12    100     2         0          -81.7            -10.2          +2.1       50
   X13    100     6         2          -115.1           -105.5         +3.4       36
   X14    100     4         2          -73.2            +2.5           +4.2       2
   =====  ======  ========  =========  ===============  =============  =========  =========

With the crossbar registers late, the remaining misses of X7, X8 and X12
were the six or so paths from ``link*_peer_ready`` into the partitions. The
tile's port budgets count from the mean clock arrival at the top's own
registers, and the late crossbar registers, about 42% of them, moved that
mean 48 ps later (425 to 473 ps in X6 and X8), past the partitions'
registers. Two buffers ahead of each partition's clock pin bring the
partitions back towards the mean; X14 met setup and hold in the flow's
reports. A run that moved the select registers of each crossbar output to
the late clock as well (X10) failed global routing with 5 edges short and
was dropped. The routed ECO's figures are the flow's own and are judged
again by the sign-off run below.

Whole sign-off
--------------

The chosen settings (X14) were run in the flow's own folder at 557f3e4 and
gave the same figures as in scratch. The sign-off command was then run on
the tile whole (``signoff run signoff/bannock_xbar.toml --record``, 12
cores, about an hour and up to 20 GB).

.. table:: Whole sign-off runs of the tile

   ===  ========  ======================================  ==========================================================
   Run  Commit    Checks failed                           Cause found
   ===  ========  ======================================  ==========================================================
   1    2cc3e5b   crossings, electrical, lvs, ir, slack   the raw resets reach the partitions' pins and the ring_clk
                  (pending row that no longer failed);    chains' scan pins are timed on core_clk; 10 pins over the
                  stopped before drc                      slew limit; the mirrored partitions stood off the die in the
                                                          GDS (relative LEF path); IR drop 16.3% VDD, 12.3% VSS
   2    7f7e282   ir (pending rows that no longer         the partitions counted with no power because their GDS had
                  failed), levels, and sdc, exceptions,   been written again after their run; the timing audit at
                  clocks and constrained (not run:        func/SS had not finished after 60 minutes while a
                  time-out)                               partition run shared the machine; slew open as listed
   ===  ========  ======================================  ==========================================================

Run 1 met setup and hold in both modes at every corner. It was stopped after
its IR check, once its misses were known, so that the second run could judge
the fixes: two crossing entries with their reasons (the partitions' own
reset synchronizers; the ring_clk chains' scan pins, which carry no data in
func), absolute LEF paths in the GDS merge with a check that every instance
lies inside the die (eaa3baa), and the pending rows.

In run 1 each partition counted with the 77.79 mW of its own sign-off run,
of which 65.6 mW is the register files' (their Liberty power and the 2 mW a
macro that the partition's limits add). The spine's cells then dropped 3 to
5%, the filler rows in the tile's margins up to 12.7%, and the node that
stands for each partition 15 to 16%, against the top's 2.1% share. The
partitions' GDS was written again with the fixed merge after their run, so in
run 2 the command no longer took their own run's power and counted them with
none ("the power of xbar_port is only what Liberty and power.macro_mw
state"); its 2.04% is the spine's alone and does not stand. Run 1's figure
stands in the pending list. The grid above the partitions needs wider M7 to
M9 straps, or more of them, before the top's share can hold.

Run 2 passed 22 checks: lock, size, design, structure, bench, equiv,
crossings, rtl, coverage, gatesim, grid, placement, mutants, power, macros,
parasitics, slack, corners, lvs, drc, routing and goals. Its electrical
check stands open on the listed slew pins. Its main figures are below.

.. code-block:: text

   SIGNOFF FAIL bannock_xbar (not signed off): 22 passed; failed: ir, clocks, sdc, constrained, exceptions, levels; open: electrical
   die 381.024 x 412.560 um (157,195 um2), utilisation 73.5%, 59,929 placed cells at the top
   setup  func SS +9.3 ps   func TT +154.6 ps   func FF +206.1 ps   shift SS +4,238 ps
   hold   func SS +13.5 ps   func FF +2.5 ps
   slew   10 pins over 320 ps at SS, worst 354.5 ps (rebuffer917/A)
   routing  1,743 mm of wire, 0 router violations; drc 0 on 328 of 1,638 windows (235,425 stock markers); lvs pass
   mutants 90.0% and 70.0%; coverage 100% lines, 98.7% branches; uniform 69%, permutation 100%, row bus 3 cycles
   IR drop (run 1, partitions at their own run's 77.8 mW)  16.3% VDD, 12.3% VSS

Own checks
----------

The project's own checks ran on the routed netlists with both levels'
extracted parasitics (``make check-own FLAT_STAGE=final ...``). Scan shift
(all 36 chains), four-state reset and SLVT share (9.5% in the partition and
12.2% in the tile, routed) pass. The checks of port budgets and clock skew
first read the falling clock edge, which a clock pin's plain arrival gives;
they now read the rising edge (b28c39a).

.. code-block:: text

   flat func  WC setup worst -49.1 ps (core_rst_n to u_port7's reset synchronizer)
   flat func  BC hold  worst  -1.0 ps (into scan_out[34]);  flat shift BC hold -3.1 ps
   port budgets: 9,694 pins in 8 instances, 1,046 over, least margin -128.8 ps (u_port2/scan_in[3]);
                 xb_flit -41.3 ps, xb_ann_type -30.5 ps, xb_grant_lane -13.9 ps
   clock skew: core_clk 124.0 ps across both levels (limit 44.4 ps), level means top 409.9 ps,
               partitions 458.9 ps; 2,048 crossbar output registers counted apart (454 to 552 ps)

Not checked
-----------

No run after run 2 has judged the fixes that it called for: the time-outs
(``patience`` = 3) and the partition run that now matches its GDS. The top's
IR drop with the partitions' power therefore rests on run 1. Slew, IR drop,
flat timing, port budgets and clock skew stand in ``signoff/pending``.
