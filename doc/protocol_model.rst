.. ----------------------------------------------------------------------------
.. protocol_model.rst
.. Model checking of the switch protocol
.. ----------------------------------------------------------------------------

=====================================
BANNOCK-XBAR switch protocol models
=====================================

1. Design
=========

The announcement, grant, output-lane ownership, link-credit and prefetch
protocol of the tile is checked with two Murphi models and the rumur model
checker before its RTL is final.  The message model (``model/protocol_messages.m``)
treats the lane arbiter, the allocator, the egress and the link partner as
processes that exchange messages over ordered channels with any delay.  It
checks that the protocol is correct whatever the timing.  The pipeline model
(``model/protocol_pipeline.m``) steps every register of the plan's pipeline at
each clock edge and checks the protocol at the cycle timing that the RTL
will have.

Both models are reduced to the smallest size at which requests still
collide.  The sizes are listed below.

=====================  =========  ========  ======================================
Size                   Design     Models    Effect of the reduction
=====================  =========  ========  ======================================
Inputs                 8          2         two inputs contend for lane 0
Outputs                8          1         no input receives two grants at once
Lanes                  4          2         lanes contend at announcement
Allocator queue        4          2         also the prefetch depth
Lane depth (flits)     64         2         one credit fills a lane
Credit size (flits)    8          2         space returns in units of 2 flits
Packet length (flits)  any        1 or 2    no body flits
Message channels       n/a        1         one message in flight per channel
=====================  =========  ========  ======================================

Input 0 carries traffic on both lanes and input 1 on lane 0 only, so lane 0
of the output is contended by both inputs while the two lanes of input 0
contend for its announcement slot and its single grant a cycle.  Lane 1
carries single-flit packets only.

2. Message model
================

Each message of the protocol is a Murphi record in a channel.  The messages
are listed below.

=================  ======================  =====================================
Message            From, to                Contents
=================  ======================  =====================================
announcement       lane arbiter, spine     input, lane, type, egress
grant              spine, lane arbiter     lane
flit               lane arbiter, egress    flit, in the place taken at the grant
link flit          egress, partner         flit, lost while the link is down
link credit        partner, egress         lane (one credit is 2 flits)
credit             egress, spine           lane, in order with link events
link up, down      egress, spine           none
=================  ======================  =====================================

Every message is checked against the state that receives it.  A grant for a
lane with nothing announced, a grant that finds an empty prefetch, a credit
that would raise a counter above the partner's space, a link event that
repeats the current state, a flit outside a packet on an output lane and a
flit that overruns the partner are errors.

The crossbar keeps the grant order of each output.  A place is taken in the
output's channel when the grant is made and filled when the input launches,
which stands for the equal grant-to-output latency of every input.

3. Pipeline model
=================

The pipeline model holds every table of the plan.  They are listed below
with the edge at which each is loaded, where ``A`` is the announcement edge
and ``G`` the grant edge.

=============================  ==========  =================================
Table or register              Edge        Contents
=============================  ==========  =================================
link input register            R0          flit from the partner
lane buffer                    R0+1        flits present, not announced
announcement register          A           lane, flit; SRAM entry freed
prefetch                       A+1         2 flits a lane
allocator queue                A+1         type and egress, 2 a lane
grant register                 G = A+2     lane (type and egress observed)
grant input register           G+1         lane
launch register                G+2         prefetch front of the lane
crossbar select                G+1, G+2    input for each output
crossbar output register       G+3         flit
egress input register          G+4         flit
link output register           G+5         flit, discarded while down
output-lane owner, credit      G           busy and input, flits of credit
outstanding announcements      A, G+1      per input and lane
receiver space (ungranted)     every edge  per input and lane
=============================  ==========  =================================

Credits from the link partner are registered at the link pins, again at the
spine pins (``xb_credit``), and added to the allocator's counter at the next
edge.  ``xb_link_up`` is a register of the link state, and the counters are
held at zero at every edge at which it is low.

Two partners are modelled.  The upstream partner of each input sends one
flit a cycle at most and only with credit.  The receiver frames each flit at
the edge after the link input register, which merges the framing and write
stages of the design into one.  The far end of the output holds 2 flits a
lane, frames every flit, writes closing tails and returns credit one a
cycle.  Either link can drop with or without a reset of its partner, and
a dropped link is seen down for at least the hold of decision 4.

4. Properties
=============

The properties are listed below with the way in which each is checked.

==========  ================================================  ==================
Group       Property                                          Check
==========  ================================================  ==================
ownership   an output lane has at most one owner              owner record
ownership   two packets never interleave on an output lane    observer at egress
data        a launched flit is the granted prefetch front     type and egress
data        no grant finds an empty prefetch                  error
data        the prefetch and allocator queue never overflow   error
order       flits of one lane leave in arrival order          marked pair
credits     no counter goes negative or above the space       error
credits     no receiver overruns                              error
deadlock    every flit is delivered once traffic stops        see below
==========  ================================================  ==================

Deadlock is checked without a liveness property, which rumur cannot prove
on these state spaces in time.  At any state a rule may stop traffic.
Partners then finish their open packets and only those, every link rises
once its hold has passed and the far end drains whenever it holds a flit.
The run must then reach the quiescent state, in which every queue and
register is empty, every link is up, no output lane is owned and no space
is lost.  A state without a next step is a deadlock (rumur's ``stuck``
check).  In the pipeline model, 16 edges without a write, read, grant,
drain or credit are also a failure.

Less than a whole credit can stay with a receiver, because it returns space
in units of 2 flits, so the quiescent state asks for the sender's credit
and the receiver's ungranted space to add up to the lane depth.

5. Decisions
============

The models forced the decisions below.  They go into the specification.

#. The receiver's ungranted space is a signed counter.  A link that drops
   while a lane is full and holds an open packet leaves the lane depth minus
   the held flits minus the pending closing tail at -1, and credits are
   returned only when the counter reaches a whole credit.
#. Flits already in the ingress pipeline when the link drops are framed
   with the lane's state before the drop, and only then does an open lane
   close.
#. While the link is down, the recount uses the held flits after the edge,
   so an entry freed by an announcement at the same edge is counted.
#. After an output link drops, it must stay down until the allocator's
   counters are held at zero and every flit granted before that has reached
   the link output register.  Either end may pulse ``ready`` for one cycle,
   so the hold is applied where ``ready`` is driven.  The pipeline model
   passes with a hold of 7 edges and fails with 1 (section 6.2); values
   between were not tried.  The design keeps ``ready`` low for nine cycles
   after a drop (interface specification, section 5.1).
#. Every input has the same grant-to-output latency at an output.  A spare
   crossbar stage, if one is added, is added on every input.
#. The model's output pointer runs over requesters in the order input
   times lanes plus lane, and the input's over lanes, both moving one past
   the accepted grant only.  The design's output grants an input and the
   input picks the lane, with inputs ranked first by starving lanes and
   single choice (interface specification, section 8.2).  The model leaves
   the ranks out.
#. A request uses the registered output-lane credit, so grants can still be
   made at the two edges after the link drops.  The hold in item 4 covers
   them.
#. A closing tail is written before any later flit of its lane.  At depth 2
   no credit can be returned while it is pending, so the model cannot reach
   the case.  The design returns no credit at all while a closing tail is
   owed (interface specification, section 5.2), which keeps this order at
   full depth for every partner that keeps the credit rule.

6. Counterexamples
==================

Each counterexample below was found by the models, minimised and turned
into a testbench case.

6.1 Negative ungranted space
----------------------------

Found by the pipeline model as first written, in which the recount was
checked for a negative result.  Lane 0 of output 0 has no credit (its link
is down).  Input 0 receives a head and a tail on lane 0, which are announced
and wait in the prefetch, then a single-flit packet and a head, which fill
both entries of the lane.  The input link then drops with the packet open.
The recount gives 2 - 2 - 1 = -1.  At full size the case is a lane of 64
held flits with an open packet when the link drops; the counter must hold
-1 and return no credit (decision 1).

6.2 Stale credit after a short link drop
----------------------------------------

Found by the message model with the egress free to raise the link at once
(``LINK_UP_WAITS_FOR_FLUSH`` false).  Output 0 drops and rises before the
allocator has seen the drop, so the allocator still holds 2 flits of old
credit while the partner, which recounted its space, grants 2 more.  Input 0
is granted against the old credit and the partner's space goes above its
depth.

The pipeline model gives the fault at the cycle level with ``OUTPUT_HOLD``
at 1 (257,379 states, 8 s).  Input 0 sends a two-flit packet on lane 0 to
output 0 and the head leaves.  The output link is then low for single
cycles three times.  At the edge after the second drop, while
``xb_link_up`` is still high, the allocator grants the tail against the
credit it held before the drop.  The tail reaches the link output register
five edges later, after the link has risen again.  The far end, which closed
the lane at the drop, discards the tail as a framing error and refunds its
entry, so the lane's ungranted space becomes 3 in a 2-flit lane.  At full
size the lane returns one credit of 8 flits too many and a later flit
overruns it.  The testbench case pulses ``peer_ready`` low for one cycle
while a packet streams to that output.

6.3 Crossbar order
------------------

Found by the message model before flits were kept in grant order at each
output.  Input 1 is granted a single-flit packet on lane 0 of output 0,
then input 0 is granted a head on the same lane.  The head reaches the
output first and the single-flit packet then arrives inside its packet.
The pipeline keeps the order because every input has the same latency
(decision 5).

6.4 Seeded fault
----------------

The grant rule of the message model was run once without its credit check.
The checker fails after 156 states.  Input 0 announces a single-flit packet
and input 1 a head, both on lane 0 of output 0.  The output link drops, the
allocator clears its credit, and the grant to input 0 that follows finds the
counter at zero ("grant without output lane credit").

7. Runs
=======

The models are run with ``make -C model all``, which generates each verifier
with ``rumur --threads 4 --deadlock-detection stuck``, compiles it with
``cc -O2 -mcx16`` and runs it under a 300 s limit.  A failure or a time-out
fails the target.  The pipeline model is run in four configurations, each
derived from the constants at the top of the model, because no single one
finishes in 300 s.  The configurations are listed below.

=====================  ===============================================================
Run                    Configuration
=====================  ===============================================================
protocol_messages      message model, both lanes, output link drops
pipeline_contention    both lanes, no link drops, both partners eager
pipeline_order         lane 0 only, no link drops, marked pair followed
pipeline_input_link    lane 0 only, input 0 link drops, far end eager
pipeline_output_link   lane 0 only, output link drops, input 1 partner eager
=====================  ===============================================================

An eager partner sends whenever it has credit and an eager far end drains
every flit at the next edge, which leaves out their idle cycles.  The
results of one run of ``make -C model all`` on the project machine are
listed below.  The whole run, with generation and compilation, took 21
minutes.

=====================  ============  ==========  ===========
Run                    States        Time (s)    Result
=====================  ============  ==========  ===========
protocol_messages      9,638,616     53          no error
pipeline_contention    675,880       36          no error
pipeline_order         3,691,463     203         no error
pipeline_input_link    1,988,749     75          no error
pipeline_output_link   4,967,100     244         no error
=====================  ============  ==========  ===========

8. Not covered
==============

The models leave out the cases below.  They fall to the testbench.

* Two outputs granting one input in one cycle (the input's accept
  pointer), and every case that needs more than two flits of a packet.
* A closing tail that waits behind writes to other lanes while its own
  lane receives credit (decision 8), which needs a deeper lane.
* A partner that breaks framing or credit: route and CRC errors, overruns
  and lanes of ``LANES`` or more.
* The reset of the tile's own core domain, the ring and the turn pool.
* Idle cycles of an eager partner or far end in the run that names it.
* Output link holds between 2 and 6 edges.
