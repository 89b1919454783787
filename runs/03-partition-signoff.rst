..
   -------------------------------------------------------------------------
   03-partition-signoff.rst
   First whole sign-off runs of the partition
   -------------------------------------------------------------------------

Run 03: partition to GDS and whole sign-off
===========================================

The partition was taken from placement through the clock tree, repair at
the slow and fast corners, global and detailed routing, a routed ECO, fill
and GDS by ``make``, and the sign-off command was run on it whole three
times (``signoff run signoff/xbar_port.toml``, about 20 to 30 minutes and
5 GB each).

Runs
----

The three runs are listed below with the layout commit they judged.

.. table:: Whole sign-off runs of the partition

   ===  ========  ===============  ==================================  ==========================================================
   Run  Layout    Verdict          Checks failed                       Cause found
   ===  ========  ===============  ==================================  ==========================================================
   1    b8298cd   FAIL, 17 passed  structure, crossings, equiv, rtl,   scan outputs tied in the RTL and driven by the chains; two
                                   electrical, slack, clocks,          crossings unlisted; clock slew 128 ps on gated prefetch
                                   gatesim, power, ir, record          clocks; every gate-level run stopped on an RTL assertion
                                                                       before reset had acted
   2    7169a80   FAIL             structure, equiv, rtl, electrical,  the first port buffers split each port net so that the
                                   slack and others                    netlist written for sign-off looped through them (680
                                                                       loops)
   3    9a4944b   FAIL, 22 passed  gatesim, ir, slack, electrical,     see the table of misses below
                                   exceptions, record
   ===  ========  ===============  ==================================  ==========================================================

The third run passed lock, placement, size, structure, grid, design,
crossings, macros, equiv, bench, coverage, mutants, parasitics, corners,
rtl, routing, drc, lvs, clocks, constrained, sdc and power. Its main
figures are below.

.. code-block:: text

   die 144.288 x 92.880 um, utilisation 59.3%, 33,336 placed cells
   setup  func SS -54.4 ps   func TT -1.6 ps   func FF +25.7 ps   shift SS +4,725 ps
   hold   SS +18.4 ps        FF +5.3 ps
   clock  latency 175 ps, skew 29 ps, clock slew 39.7 ps at TT
   routing  321 mm of wire, 0 router violations; drc 0 (16,053 stock markers)
   power  77.8 mW on the workload; IR drop 0.97% VDD, 1.01% VSS (limit 0.8%)
   mutants 86.7% and 90.0%; coverage 100% lines, 98.2% branches

Misses and fixes
----------------

The misses of the third run stand in ``signoff/pending``. The setup miss is
at the enable of the egress input clock gate (-54.4 ps from
``xb_out_valid``), whose budget left 150 ps inside the partition as for a pin
that crosses the spine. The crossbar output register stands beside the
partition's edge, so ``xb_out`` now keeps 600 ps outside (44092ec), and the
port number strap, which is tied beside the pins, 10 ps (08c9bb0). Eight
exceptions had no reason that the checker tied to them, although each stood
under a comment; each now carries its own ``-comment`` (158d29b). Twelve exceptions were found to match no path, although a timing
session on the routed partition reports paths under the clock-to-clock
bounds; that item is still open. The gate-level runs from random starts
stopped on an RTL assertion at the first clock edge, because the bench held
the reset low from time 0 without an edge; the bench now gives each reset an
edge before the first clock (de4aa1b), and all 44 runs on the synthesized
netlist pass. On the routed netlist the permutation run moves 99% at its
slowest port against 100% on the synthesized one, while equiv and rtl prove
the two equal; the cause is still open. The static drop of 0.97% and 1.01%
sits at the register files, which draw their supply only from the M5 straps
across their rails.

Not checked
-----------

None of the fixes above has been confirmed by a fourth whole run, and the
top had not reached routing when these runs were made.
