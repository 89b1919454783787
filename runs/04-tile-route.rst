..
   -------------------------------------------------------------------------
   04-tile-route.rst
   Detailed routing of the tile
   -------------------------------------------------------------------------

Run 04: tile route
==================

The tile was taken from placement through its clock trunk, repair, global
and detailed routing, the routed ECO and GDS with the flow's own stage rules,
in scratch build folders, against copies of the partition's views.

Cause
-----

The first detailed route of the tile stopped at 376 violations, most of them
in the two mouths of the middle channel where it meets the spine. Those
mouths lay outside every placement region, and the placer filled them with
about 450 buffers of the crossbar input buses that run down the spine edges.
Of about 2,600 nets in the congested cells, about 2,000 were those buses
running north to south. A soft placement blockage now covers each mouth,
10.8 um into the channel and 16.2 um into the spine (``CHANNEL_MOUTH``), and
global routing uses a layer adjustment of 0.10.

Runs
----

The runs are listed below. The partition's views changed between runs B and
C, when its width went from 144.288 um to 144.72 um.

.. table:: Tile routing runs

   =====  ================  ========================================  ========================  ============================
   Run    Partition views   Change                                    Global route              Detailed route
   =====  ================  ========================================  ========================  ============================
   start  144.288 um        none                                      peak 135%                 stopped at 376 violations
   A      144.288 um        blockage 6.48 um into the spine           4 edges short             not run
   B      144.288 um        blockage 16.2 um into the spine,          no edge over 115%         0 violations in 235 s
                            adjustment 0.15
   C      144.72 um         the same, adjustment 0.10                 none short, peak 130%     0 violations in 722 s
   E      144.72 um         blockage 21.6 um into the spine           558 edges short           not run
   F      144.72 um         crossbar regions filled to 40%            2,918 edges short, 220%   not run
   =====  ================  ========================================  ========================  ============================

The two clean routes gave the timing below after the routed ECO.

.. table:: Timing of the routed tile

   =====  ======================  ============  =============  ============  ==============
   Run    Setup SS (ps)           Hold SS (ps)  Setup FF (ps)  Hold FF (ps)  Slew pins over
   =====  ======================  ============  =============  ============  ==============
   B      -13.1 (total -105)      +3.3          +218.6         +0.7          7
   C      -92.4 (total -5,902)    +0.3          +228.3         +0.4          15
   =====  ======================  ============  =============  ============  ==============

Run C's worst paths are the crossbar buses that cross the centre line (for
example from ``u_port4`` to ``g_output[7].flit_held[217]``). With the lower
adjustment the congestion moved to the corners of the allocator block, which
is the next place to look. Every round of the routed ECO in run B was undone
because it would have taken the wires of too many nets, and the repair at
global route stays off for the tile.

Not checked
-----------

The flow's own tile folder holds no routed layout, so the top has had no
whole sign-off run, and none of these routes was made on the partition's
latest views. The picture ``bannock_xbar_routed.png`` is of run C. The
blockage code has not been seen to fail on a bad input.
