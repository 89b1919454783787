..
   -------------------------------------------------------------------------
   01-trial-synthesis.rst
   First synthesis of both levels and the lane count
   -------------------------------------------------------------------------

Run 01: trial synthesis and lane count
======================================

The partition was synthesized with each legal ``LANES`` value by ``make
synth-lanes``, and both levels with ``LANES`` = 4 by ``make synth``, at the
slow corner with RVT, LVT and SLVT cells and the 888.9 ps clock. The figures
below are from commit c600a44, with the top synthesized into its own folder
(``make synth-bannock_xbar`` with ``BUILD`` set to a folder of its own).

.. table:: Synthesized cells

   =================  =======  =========  =========  ======  ==========  ================
   Level              LANES    Cells      Registers  SLVT    Area (um2)  Worst slack (ps)
   =================  =======  =========  =========  ======  ==========  ================
   ``xbar_port``      2        19,753     5,315      6.0%    5,394       -69
   ``xbar_port``      4        23,751     7,573      6.5%    6,247       -121
   ``xbar_port``      8        33,509     12,073     5.2%    8,172       -243
   spine (top)        4        25,574     4,534      5.9%    3,492       -14
   =================  =======  =========  =========  ======  ==========  ================

The area includes the eight SRAMs (2,247 um2) at the partition. Slack is the
synthesis estimate with ideal clocks, before any repair.

Decision
--------

Two lanes come nearest the partition's planned 21,000 cells. The saturation
model of the allocator (``model/allocation_rate.py``) gives 64.0% at the
lowest port for two lanes and 64.8% for four under uniform traffic of 1 to 8
flit packets, against the specification's 65%. ``LANES`` therefore stays at 4,
and the allocator grants single-choice inputs first, which the model puts at
68.4% and the allocator's own harness at 68.8% (200,000 cycles). The partition
is 2,751 cells (13%) over its estimate and the spine 7,574 cells (42%) over
its own. The spine's excess is the allocator (about 10,200 cells, with its
32 request queues, output-lane credit counters and the credit registers
beside it) and the 2,056 crossbar output registers, which the plan's
estimate did not separate.

Open
----

The partition's worst synthesized paths end at ``xb_ann_egress`` (-121 ps)
and at the ingress egress field (-71 ps), both from the lane buffer's
descriptors. They are RTL structure and are taken up with the lane arbiter.
