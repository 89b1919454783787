..
   -------------------------------------------------------------------------
   02-placement.rst
   Placement of both levels at the slow corner
   -------------------------------------------------------------------------

Run 02: placement of the partition and the tile
===============================================

Both levels were taken from synthesis through floorplan, power grid, scan
swap, global placement, scan stitching and detailed placement by ``make
place``, and timed at the slow corner with ideal clocks, the 5% derates, the
10% register file derate and 25 ps of setup uncertainty. The target for this
stage is a worst slack of -44 ps or better (5% of the period) at both levels.

Runs
----

The runs that decided something are listed below. Overflow is the global
router's estimate after placement (share of the die over capacity, worst
cell). Hold is before any clock tree or hold repair.

.. table:: Placement runs

   ======  =========  ==========  =========  =========  ==========  ==================  ==========================================
   Run     Commit     Level       WNS (ps)   TNS (ps)   Hold (ps)   Overflow            Decision
   ======  =========  ==========  =========  =========  ==========  ==================  ==========================================
   r0      4af4de1    partition   +19.7      0          -7.8        0%                  first floorplan met
   r0      4af4de1    tile        -132.6     -2,587     -5.7        7%, up to 444%      scan outputs held to 444 ps in func
   base    512d2c0    tile        -25.0      -71.5      -5.7        7%, up to 466%      scan budget 100 ps; port buffers 47 um
                                                                                        from their pins
   gate    512d2c0+   tile        +6.6       0          -8.1        21%, up to 1,170%   fixed 12 um crossbar bands pushed logic
                                                                                        out of the spine
   r2      9ee3556    tile        +41.6      0          -8.0        7%, up to 324%      rows reach the die edge, regions sized to
                                                                                        their registers
   r4      9ee3556+   tile        +35.8      0          -8.0        5%, up to 138%      allocator logic kept in its block
   final   5db3932    partition   +44.5      0          -10.1       0%                  current RTL
   final   5db3932    tile        +79.7      0          -8.4        6%, up to 143%      current RTL
   ======  =========  ==========  =========  =========  ==========  ==================  ==========================================

Causes and fixes
----------------

The first tile run missed by 133 ps on the scan outputs in func mode, where
the constraints still asked 444 ps outside the tile pins. The scan pins carry
no functional data, so the tile now keeps 100 ps outside them in func. The
next miss was the westbound row bus output (-25 ps): the core started 4.3 um
inside the die, so no row lay beside the link pins and the port buffers were
placed in the channels up to 47 um away. The tile's rows now reach the die
edge, and every one of the 2,380 port nets with a buffer has it within 3.5 um
of its pin.

The scan swap had rebuilt every flip-flop outside its region, so the first
regions held nothing. Once they held their cells, fixed 12 um bands for the
crossbar outputs pushed the other logic out of the spine and tripled the
congestion. Each region is now sized to its own registers at 50% fill, and
logic that feeds only one region's registers joins it, which leaves each
crossbar multiplexer beside its output and the allocator's logic in its
centre block. The remaining congestion is vertical, at the spine edges where
the middle channel meets them.

.. code-block:: text

   6_func.rpt (tile, final)        worst slack max 79.7   worst slack min -8.4
   6_func.rpt (partition, final)   worst slack max 44.5   worst slack min -10.1

The global router found 6% of the die's area asking for more tracks than
detailed routing can fill, up to 143% near (208.6, 210.9) um.

Not checked
-----------

The clocks are ideal and the parasitics are placement estimates. Hold is not
repaired, SRAM input hold at the fast corner is not measured, and the tile's
shift-mode figure uses partition views written from the functional
constraints. The pictures in this folder are of run r5 (commit cddf5e9, RTL
66eeea8), whose floorplan the final run keeps.
