..
   -------------------------------------------------------------------------
   design_review.rst
   Plan faults, their fixes and the tests that cover them
   -------------------------------------------------------------------------

=========================
BANNOCK-XBAR plan review
=========================

1. Plan review
==============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each fault below has a failing case, a fix
now in the specification or the design, and the run that covers it. Bench
runs are named by their ``+test`` argument in ``design.json``.

.. table:: Faults found in the plan

   ===  ==================================================  ========  ==================================================  ====================================
   No.  Failing case                                        Severity  Fix                                                 Covered by
   ===  ==================================================  ========  ==================================================  ====================================
   1    One lane streams while a single-flit packet on      High      Every announced flit is read into a 4-flit          bench ``lanes``, ``permutation``;
        another lane is announced; with a 2-flit read at              prefetch per lane in the cycle of its               prefetch assertions in
        grant, a grant can find the prefetch empty, and a             announcement, matching the 4-entry queue            ``port_lane_arbiter``
        grant cannot be refused
   2    A single row bus word is followed by an idle        High      The valid flop runs on the free clock with its      bench ``rowbus`` (single words,
        cycle; the valid flop sits behind the gate that it            reset; only the 128 data flops are gated            gaps)
        enables, so the word repeats
   3    ``core_rst_n`` alone with a lane full: no credit    High      Credits are granted by return from counters at 0,   bench ``core_reset``
        ever returns, or stale credits overrun the lane               ``ready`` and ``peer_ready`` define the link, and
                                                                      link-up grants the whole free space
   4    A ring reset alone makes the core side see a new    High      Both halves clear while either domain is in reset,  bench ``ring_reset``, ``core_reset``
        request, and a core reset alone replays the last              through two-flop synchronizers of the other
        write                                                         domain's reset
   5    A corrupted tail type leaves a packet open and its  Medium    Flits dropped for route or framing errors on a      bench ``errors`` (a head turned
        dropped flits are never refunded, so the partner              valid lane are refunded at once; overruns and bad   body, then 64 flits on the lane)
        loses space                                                   lanes are not
   6    A reply head with pointer 12 reads ``pool[11]``,    Medium    A reply pointer of 0 or above 10 is a route error   bench ``route`` (0, 10, 11, 31 and
        which lies in the lane and poison bits                                                                            9, 10, 31)
   7    Two row stages in the spine give four cycles, not   High      One ``row_stage`` in the spine, in row 1            bench ``rowbus`` (``FIGURE
        three                                                                                                             rowbus_cycles``)
   8    Row registers near the link edge, but               Medium    Each row register sits at its input pin; the        partition budgets in the
        ``row_inner_in`` budgeted as registered at the pin            outputs are budgeted as crossing the partition      constraints; placed timing of both
                                                                                                                          levels
   9    The first outline holds 53.6% before taps, above    Medium    The outline is sized from synthesis with taps at    ``make check-floorplan`` in CI
        the required start of 53%                                     53%                                                 (``utilization.start``)
   R1   SRAM inputs need about 50 ps of hold at FF, about   Risk      Room for five buffers an input is left beside the   not yet measured: hold repair comes
        3,500 buffers a partition                                     SRAM pins                                           with the clock tree
   R2   The top's 2.1% share of IR drop at about 2 W/mm2    Risk      Bump sources on M9 no more than 50 um apart on      run 05: 16.3% at 3.4 W/mm2; run 06
        holds only with bumps close together                          each rail in the sign-off configuration; M8 and     run 3: 1.27% VDD, 1.30% VSS
                                                                      M9 at 2 um every 6.25 um a rail, partition pins
                                                                      in 18 um shapes (plan, section 6)
   ===  ==================================================  ========  ==================================================  ====================================

2. Second review
================

A second reading of the plan gave the cases below. Each held for the plan as
it then stood.

.. table:: Faults found in the second review

   ===  ==================================================  ========  ==================================================  ====================================
   No.  Failing case                                        Severity  Fix                                                 Covered by
   ===  ==================================================  ========  ==================================================  ====================================
   S1   A partner resets alone inside a packet; the tail    High      At link-down every open packet gets a closing       bench ``partner`` (a packet loses
        never comes and its output lane stays owned                   tail; an unexpected head becomes that tail          its tail), ``errors``
   S2   A partner resets alone after it was granted every   High      While the link is down each lane's ungranted space  bench ``partner``
        credit; the receiver grants nothing again                     is its capacity less the flits it holds
   S3   Egress held its last eight credits back, so a       High      The allocator counts each output lane's credits     bench ``partner`` (one credit a
        partner with one credit, or one that frees space              and grants while the count is above 0               lane, and space freed after the CRC)
        only after the CRC, hangs
   S4   A core reset of eight cycles replays the last ring  High      After its reset the core half is disarmed until it  bench ``core_reset`` (8-cycle reset
        write                                                         sees the request low, and refuses a request found   after a write, and one while a write
                                                                      already raised                                      crosses)
   S5   A ring reply collides with a following frame        Medium    One access outstanding on the whole ring            bench ``ring``; ring stop assertion
   ===  ==================================================  ========  ==================================================  ====================================

3. Faults found during design
=============================

The design work found the faults below in the specification as first
written. Each was fixed there and in the design.

.. table:: Faults found during design

   ===  ==================================================  ========  ==================================================  ====================================
   No.  Failing case                                        Severity  Fix                                                 Covered by
   ===  ==================================================  ========  ==================================================  ====================================
   D1   Uniform random traffic gave 64.8% at the lowest     High      Inputs that requested one output in the previous    ``make test-allocator`` (uniform);
        port with the plain one-iteration allocator, under            cycle are granted first                             bench ``workload``
        the required 65%
   D2   With single-choice inputs first, an input asking    High      An input that loses for seven cycles in a row       ``make test-allocator`` (starvation)
        for two outputs held by single-choice inputs is               joins the favoured class
        never served
   D3   After a link drop with a full lane, the partner     High      No credit is returned while a closing tail is       bench ``partner``, ``errors``
        streams other lanes, a new head is written ahead              owed, and a flit without granted space is an        (overrun)
        of the closing tail, and the old packet's output              overrun
        lane stays owned
   D4   A core reset while a ring response crosses could    Medium    The refusal travels on its own synchronized line;   bench ``core_reset`` (reset while a
        garble the response's status                                  the response flops change only when an access is    write crosses)
                                                                      performed
   D5   Link credits ran from every row straight into the   Low       One register beside the allocator; a credit         placed timing of the tile
        allocator's counters, 92 ps short at placement                reaches the count at C+3
   D6   When the permutation changes, a head left on input  High      The guard counts per input lane: a lane whose       bench permutation (failed at seed 1
        4 for output 3 waits behind input 0, which asks               oldest announcement waits 63 cycles with credit     before the fix); ``make
        for one output and is favoured on the same output             starves until its tail is granted; its input ranks  test-allocator`` (starvation)
        lane packet after packet; the guard never fires               first at that output, last at the others, and
        because input 4 is served on its other output, and            takes that lane first (commit 83bc533). The D2
        the slowest port moves 99%                                    guard per input is replaced by it
   ===  ==================================================  ========  ==================================================  ====================================

4. Faults found by the protocol models
======================================

The protocol models (see the protocol model note) found the faults below.
Each counterexample became a bench case.

.. table:: Faults found by the protocol models

   ===  ==================================================  ========  ==================================================  ====================================
   No.  Failing case                                        Severity  Fix                                                 Covered by
   ===  ==================================================  ========  ==================================================  ====================================
   M1   A link drops while a full lane holds an open        High      The counter is signed, and no credit is returned    bench closing (port 6 grants nothing
        packet; the recount of ungranted space gives -1,              until it holds a whole credit                       while its tail has no entry); model
        which an unsigned counter wraps                                                                                   pipeline_input_link
   M2   The output link drops for one cycle; a flit         High      ready is held low for nine cycles after every link  bench partner (one-cycle drops of
        granted on credit held from before the drop                   drop, so such flits are discarded at the link       peer_ready); model
        reaches the partner after it recounted its space,             register                                            pipeline_output_link
        which overruns it
   M3   A single-flit packet and a head from two inputs     Medium    Every input has the same grant-to-output latency,   per-lane order checks of every bench
        are granted one output lane in turn; with unequal             and a spare crossbar stage would be added on every  run; model protocol_messages
        latency the head arrives first and the packets                input
        interleave
   ===  ==================================================  ========  ==================================================  ====================================

5. Weaknesses found by probes
=============================

The weaknesses below were found by runs beyond the bench's own (more seeds,
the mutant check's survivors). The last column gives what covers each now.
W1 stays listed because its figure rests on the measurement rule, W2
because the tile's mutant check, which runs the bench alone, still counts
its survivors, and W3 to W5 because the mutant checks of run 13 still
count theirs.

.. table:: Open weaknesses

   ===  ==================================================  ==================================================  ========================================
   No.  Finding                                             Cause                                               Status
   ===  ==================================================  ==================================================  ========================================
   W1   The bench permutation run passes at +seed=1, and    After the permutation changes, an input pair holds  The second window opens once every
        at 47 of 48 seeds from 1 to 48 on the RTL           unequal numbers of flits for its old outputs, so    packet of the first permutation has been
        (83bc533); at seed 38 port 4 loses one flit in the  one output must idle for the difference. At seed    delivered, and not before 200 cycles
        first cycle of the second 800-cycle window          38 output 4 idles in 58 cycles after the change,    (interface specification, section 14).
                                                            each while input 1, its only source under the new   Bench permutation (7541021) gives 100%
                                                            permutation, sends its last old packets to output   at seeds 1 to 48, with the window
                                                            6 (the last granted 196 cycles after the change).   opening after 200 cycles at 47 seeds and
                                                            The last idle cycle falls at the start of the       202 at seed 38
                                                            window and no port idles in the rest of it, so
                                                            there is no bubble in steady traffic
   W2   Six mutants of the allocator survive the bench in   No bench run depends on the exact 63-cycle wait,    make test-allocator kills five in its
        the tile's mutant check (run 05, run 2): wait       on a starving input ranking last at its other       starving_wait and lane_order runs, as
        count bit 1 inverted on refusal (input 2, lane 0),  outputs, or on the order in which an input takes    make test-allocator-cases shows on each
        the starving flag stuck at 0 in the rank of input   its lanes when several are granted. The entry that  mutant's case in tests/cases. The write
        3 at output 5, rank bit 0 stuck at 1 out of reset   the stuck write enable overwrites is free or        enable is proved equal at the
        (input 4 at output 1), the egress entry write       already copied to the front register, so the        allocator's ports for announcements
        enable of input 0, lane 1 stuck at 1, the starving  grants never change                                 within section 8.1 of the interface
        flag set on every refusal (input 2, lane 0) and                                                         specification, by induction (make
        the lane pointer of input 2 held                                                                        prove-allocator-queue), and only the
                                                                                                                allocator's own front register assertion
                                                                                                                fails on it. The tile's mutant check
                                                                                                                runs the bench alone and still counts
                                                                                                                all six
   W3   The partition's mutant check leaves the ring        The node's armed flag clears at the first edge      No port-visible behaviour that the
        node's access term 'core_rst_n && ring_ready_seen'  that sees either reset, so the mutant adds an       specification forbids differs, by the
        stuck at 1 (run 13, whole run of e1e4a06)           access only in the cycle in which a request has     reasoning in the cause column; the
                                                            just been seen. Under a core reset the counters     twelve bench runs pass with the mutant
                                                            and link_enable keep their reset and the reply is   made by hand in port 0. No case is
                                                            status 01. Under a ring reset the request was cut   written for it
                                                            by that reset, and the specification lets such an
                                                            access take effect or not (interface
                                                            specification, sections 11.1 and 12)
   W4   The tile's mutant check leaves bit 4 of the error   No bench run takes a counter to saturation, which   A case that drives one counter of each
        counters' saturation compare inverted (run 13), so  needs 65,535 events                                 port to saturation catches it, and
        a counter would stop at 65,519 instead of 65,535                                                        passes on the RTL, in a scratch run of
                                                                                                                65,540 cycles, 10.3 s in the simulator;
                                                                                                                it needs a bench run of its own and a
                                                                                                                longer watchdog, and is not committed
   W5   The partition's control draw leaves the lane        Not analysed                                        Not covered
        arbiter's launch_valid stuck at 1 in its grant
        decode and the ring node's request_control
        inverted (run 13)
   ===  ==================================================  ==================================================  ========================================
