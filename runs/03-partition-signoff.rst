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
seven times (``signoff run signoff/xbar_port.toml``, about 20 to 40
minutes and 5 GB each).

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
   4    ba1d06b   FAIL, 19 passed  slack, bench, coverage, mutants,    IR drop, slew and exceptions fixed; setup -34.5 ps at the
                                   gatesim, and pending rows that no   row stage's clock gate enable; the permutation run fails
                                   longer failed                       once the bench's traffic is deterministic
   5    83bc533   FAIL, 22 passed  slack, bench, coverage, gatesim,    only pending rows under which nothing failed any more: the
                                   mutants, record                     row stage budget (5edc50f) and the allocator fix (83bc533)
                                                                       closed them
   6    83bc533   PASS, 27 passed  none                                the pending rows of the partition removed
   7    7f7e282   PASS, 27 passed  none                                the same layout, its GDS written again by the fixed merge
                                                                       (eaa3baa)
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

Fourth run
----------

The fourth run judged the layout after the fixes above and two more. The
register files now get M5 straps every 1.08 um, tied to their M4 rails and
to the M6 power pins, which took the static drop to 0.51% on VDD and 0.48%
on VSS. The routed ECO now repairs slew with the scan enable's case analysis
lifted, because the timer saw no slew on a tree that a constant drives; the
24 pins behind one INVx1 pass. The exceptions check passes, with the
clock-to-clock bounds covering 106 and 52 endpoints. Setup missed by 34.5 ps
at one endpoint, from ``row_inner_in_valid`` to the enable of the row stage's
clock gate, the same pattern as ``xb_out`` before; ``row_inner_in`` now also
keeps 600 ps outside (5edc50f). By then the bench drew its traffic per
process (dd36008), and the permutation run fails on the RTL and on both
netlists alike at 99%, which also stops coverage and mutants. That is the
allocator fault D6 of the design review.

.. code-block:: text

   die 144.720 x 92.880 um, utilisation 59.6%
   setup func SS -34.5 ps (1 endpoint)   hold FF +5.7 ps
   clock latency 180 ps, skew 28 ps, slew 44.9 ps at TT
   routing 0 violations; drc 0; lvs pass; IR drop 0.51% VDD, 0.48% VSS
   power 78.1 mW on the workload

Fifth and sixth runs
--------------------

The partition was rebuilt from synthesis at 83bc533 (``make gds-xbar_port
views-xbar_port``, about 3 minutes on 4 threads) and judged twice with
``--record``. The fifth run failed only on pending rows under which nothing
failed any more: setup had closed with the row stage's 600 ps budget
(5edc50f), and the bench, coverage, mutant and gate-level permutation runs
passed with the allocator's per-lane starvation guard (83bc533, design
review D6). With those rows removed, the sixth run gave SIGNOFF PASS and
wrote the partition's figures to ``signoff.csv``.

.. code-block:: text

   SIGNOFF PASS xbar_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   die 144.720 x 92.880 um, utilisation 59.3%, 33,685 placed cells, 24,170 synthesized
   setup  func SS +1.2 ps   func TT +46.0 ps   func FF +71.6 ps   shift SS +4,715 ps
   hold   func SS +27.1 ps   func FF +9.0 ps
   clock  latency 183 ps, skew 34.8 ps, clock slew 58.6 ps at TT, port skew 10.7 ps
   routing  317 mm of wire, 0 router violations; drc 0 (18,403 stock markers); lvs pass
   power  77.8 mW on the workload; IR drop 0.50% (3.5 mV)
   mutants 86.7% and 90.0%; coverage 100% lines, 98.2% branches

A seventh run at 7f7e282, after the GDS merge was fixed for the tile's
mirrored partitions (eaa3baa) and the partition's GDS was written again,
gave SIGNOFF PASS with the same figures. The setup margin of +1.2 ps at SS
is thin. Where a path touches a register
file, its figures rest on the register file's typical-only view and are
estimates.
