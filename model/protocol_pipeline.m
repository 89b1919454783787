-- ----------------------------------------------------------------------------
-- protocol_pipeline.m
-- Cycle model of announcement, grant, credit and egress pipeline
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  INPUTS       : 2;
  OUTPUTS      : 1;
  LANES        : 2;
  QUEUE_DEPTH  : 2;
  LANE_DEPTH   : 2;
  CREDIT_FLITS : 2;

  -- Far end lane subsets drained at one edge: 2^(OUTPUTS*LANES)
  DRAIN_SETS   : 4;

  -- Edges for which a link must be seen down before it may rise again.
  -- One edge is the protocol as first written (peer_ready may drop for a
  -- single cycle); the output link needs 7.
  INPUT_HOLD   : 1;
  OUTPUT_HOLD  : 7;

  -- ==========================================================================
  -- Configuration (model/Makefile derives each run from these)
  -- ==========================================================================

  INPUT_LINKS_DROP     : 1;
  OUTPUT_LINKS_DROP    : 1;
  BODY_FLITS           : false;
  LANE_1_USED          : true;
  MARKED_FLITS         : true;
  FIRST_PARTNER_EAGER  : false;
  SECOND_PARTNER_EAGER : true;
  FAR_END_EAGER        : false;

  -- Edges without progress, after traffic stops, that count as a deadlock
  WATCHDOG     : 16;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  InputId   : 0..INPUTS-1;
  OutputId  : 0..OUTPUTS-1;
  LaneId    : 0..LANES-1;
  Requester : 0..INPUTS*LANES-1;
  Slot      : 0..QUEUE_DEPTH-1;
  Entry     : 0..LANE_DEPTH-1;
  Mark      : 0..2;
  Kind      : enum { HEAD, BODY, TAIL, SINGLE };
  Frame     : enum { IDLE, PACKET };
  Choice    : 0..LANES*2*OUTPUTS;
  DrainSet  : 0..DRAIN_SETS-1;

  Flit : record
    lane   : LaneId;
    kind   : Kind;
    egress : OutputId;
    source : InputId;
    mark   : Mark;
  end;

  FlitReg : record
    valid : boolean;
    flit  : Flit;
  end;

  FlitQueue : record
    count : 0..QUEUE_DEPTH;
    slot  : array [Slot] of Flit;
  end;

  LaneBuffer : record
    count : 0..LANE_DEPTH;
    slot  : array [Entry] of Flit;
  end;

  Request : record
    kind   : Kind;
    egress : OutputId;
  end;

  RequestQueue : record
    count : 0..QUEUE_DEPTH;
    slot  : array [Slot] of Request;
  end;

  GrantReg : record
    valid  : boolean;
    lane   : LaneId;
    kind   : Kind;
    egress : OutputId;
  end;

  SelectReg : record
    valid : boolean;
    input : InputId;
  end;

  CreditReg : record
    valid : boolean;
    lane  : LaneId;
  end;

  Owner : record
    busy  : boolean;
    input : InputId;
  end;

  Space : -1..LANE_DEPTH;

  State : record
    -- upstream partner and input link
    up_in          : array [InputId] of boolean;
    down_in        : array [InputId] of 0..INPUT_HOLD;
    partner_credit : array [InputId] of array [LaneId] of 0..LANE_DEPTH;
    partner_open   : array [InputId] of array [LaneId] of boolean;

    -- receiver
    rx            : array [InputId] of FlitReg;
    frame         : array [InputId] of array [LaneId] of Frame;
    packet_egress : array [InputId] of array [LaneId] of OutputId;
    close_pending : array [InputId] of array [LaneId] of boolean;
    ungranted     : array [InputId] of array [LaneId] of Space;
    buffer        : array [InputId] of array [LaneId] of LaneBuffer;
    credit_out    : array [InputId] of CreditReg;
    credit_rr     : array [InputId] of LaneId;

    -- lane arbiter
    announce_rr  : array [InputId] of LaneId;
    outstanding  : array [InputId] of array [LaneId] of 0..QUEUE_DEPTH;
    announcement : array [InputId] of FlitReg;
    prefetch     : array [InputId] of array [LaneId] of FlitQueue;
    grant_in     : array [InputId] of GrantReg;
    launch       : array [InputId] of FlitReg;

    -- allocator
    queue     : array [InputId] of array [LaneId] of RequestQueue;
    owner     : array [OutputId] of array [LaneId] of Owner;
    credit    : array [OutputId] of array [LaneId] of 0..LANE_DEPTH;
    output_rr : array [OutputId] of Requester;
    input_rr  : array [InputId] of LaneId;
    grant     : array [InputId] of GrantReg;
    select_1  : array [OutputId] of SelectReg;
    select_2  : array [OutputId] of SelectReg;

    -- crossbar output, egress and output link
    crossbar_out : array [OutputId] of FlitReg;
    egress_in    : array [OutputId] of FlitReg;
    link_tx      : array [OutputId] of FlitReg;
    link_credit  : array [OutputId] of CreditReg;
    xb_credit    : array [OutputId] of CreditReg;
    xb_link_up   : array [OutputId] of boolean;
    up_out       : array [OutputId] of boolean;
    down_out     : array [OutputId] of 0..OUTPUT_HOLD;

    -- downstream partner
    far_held       : array [OutputId] of array [LaneId] of 0..LANE_DEPTH;
    far_ungranted  : array [OutputId] of array [LaneId] of Space;
    far_frame      : array [OutputId] of array [LaneId] of Frame;
    far_close      : array [OutputId] of array [LaneId] of boolean;
    far_credit_out : array [OutputId] of CreditReg;
    far_credit_rr  : array [OutputId] of LaneId;

    -- order and framing observers
    mark_in    : Mark;
    mark_input : InputId;
    mark_lane  : LaneId;
    mark_out   : Mark;
    open       : array [OutputId] of array [LaneId] of Owner;

    -- traffic stopped: partners only finish open packets and drain
    stopping    : boolean;
    idle_cycles : 0..WATCHDOG;
  end;

var
  s : State;

-- ----------------------------------------------------------------------------
-- Traffic
-- ----------------------------------------------------------------------------

-- Input 0 uses both lanes and input 1 lane 0 only, so lane 0 of output 0 is
-- contended by two inputs and input 0's lanes contend for its announcement
-- and its grant.  Lane 1 carries single-flit packets only.
function legal_traffic(i: InputId; l: LaneId; k: Kind): boolean;
begin
  if i = 1 & l = 1 then
    return false;
  end;
  if l = 1 then
    return LANE_1_USED & k = SINGLE;
  end;
  return BODY_FLITS | k != BODY;
end;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------

procedure flit_queue_pop(var q: FlitQueue);
begin
  for k: Slot do
    if k < q.count - 1 then
      q.slot[k] := q.slot[k + 1];
    end;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure flit_queue_push(var q: FlitQueue; f: Flit);
begin
  if q.count = QUEUE_DEPTH then
    error "prefetch overflow";
  end;
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure request_pop(var q: RequestQueue);
begin
  for k: Slot do
    if k < q.count - 1 then
      q.slot[k] := q.slot[k + 1];
    end;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure buffer_pop(var b: LaneBuffer);
begin
  for k: Entry do
    if k < b.count - 1 then
      b.slot[k] := b.slot[k + 1];
    end;
  end;
  undefine b.slot[b.count - 1];
  b.count := b.count - 1;
end;

procedure buffer_push(var b: LaneBuffer; f: Flit);
begin
  if b.count = LANE_DEPTH then
    error "receiver overrun";
  end;
  b.slot[b.count] := f;
  b.count := b.count + 1;
end;

procedure clear_flit_reg(var r: FlitReg);
begin
  r.valid := false;
  undefine r.flit;
end;

procedure clear_credit_reg(var r: CreditReg);
begin
  r.valid := false;
  undefine r.lane;
end;

procedure clear_grant_reg(var r: GrantReg);
begin
  r.valid := false;
  undefine r.lane;
  undefine r.kind;
  undefine r.egress;
end;

procedure clear_select_reg(var r: SelectReg);
begin
  r.valid := false;
  undefine r.input;
end;

procedure free_owner(var o: Owner);
begin
  o.busy := false;
  undefine o.input;
end;

function ingress_held(var t: State; i: InputId; l: LaneId): 0..LANE_DEPTH + 1;
begin
  if t.rx[i].valid & t.rx[i].flit.lane = l then
    return t.buffer[i][l].count + 1;
  end;
  return t.buffer[i][l].count;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for i: InputId do
    s.up_in[i] := true;
    s.down_in[i] := 0;
    clear_flit_reg(s.rx[i]);
    clear_credit_reg(s.credit_out[i]);
    s.credit_rr[i] := 0;
    s.announce_rr[i] := 0;
    clear_flit_reg(s.announcement[i]);
    clear_grant_reg(s.grant_in[i]);
    clear_flit_reg(s.launch[i]);
    s.input_rr[i] := 0;
    clear_grant_reg(s.grant[i]);
    for l: LaneId do
      s.partner_credit[i][l] := LANE_DEPTH;
      s.partner_open[i][l] := false;
      s.frame[i][l] := IDLE;
      undefine s.packet_egress[i][l];
      s.close_pending[i][l] := false;
      s.ungranted[i][l] := 0;
      s.buffer[i][l].count := 0;
      undefine s.buffer[i][l].slot;
      s.outstanding[i][l] := 0;
      s.prefetch[i][l].count := 0;
      undefine s.prefetch[i][l].slot;
      s.queue[i][l].count := 0;
      undefine s.queue[i][l].slot;
    end;
  end;

  for o: OutputId do
    s.output_rr[o] := 0;
    clear_select_reg(s.select_1[o]);
    clear_select_reg(s.select_2[o]);
    clear_flit_reg(s.crossbar_out[o]);
    clear_flit_reg(s.egress_in[o]);
    clear_flit_reg(s.link_tx[o]);
    clear_credit_reg(s.link_credit[o]);
    clear_credit_reg(s.xb_credit[o]);
    s.xb_link_up[o] := true;
    s.up_out[o] := true;
    s.down_out[o] := 0;
    clear_credit_reg(s.far_credit_out[o]);
    s.far_credit_rr[o] := 0;
    for l: LaneId do
      free_owner(s.owner[o][l]);
      s.credit[o][l] := LANE_DEPTH;
      s.far_held[o][l] := 0;
      s.far_ungranted[o][l] := 0;
      s.far_frame[o][l] := IDLE;
      s.far_close[o][l] := false;
      free_owner(s.open[o][l]);
    end;
  end;

  s.mark_in := 0;
  undefine s.mark_input;
  undefine s.mark_lane;
  s.mark_out := 0;
  s.stopping := false;
  s.idle_cycles := 0;
end;

-- ----------------------------------------------------------------------------
-- Upstream partner
-- ----------------------------------------------------------------------------

-- Choice 0 is an idle link.  The others name the lane, whether the flit
-- ends its packet, and the egress of a new packet; the type follows from
-- whether the partner has the lane's packet open.
function choice_lane(c: Choice): LaneId;
begin
  return (c - 1) / (2 * OUTPUTS);
end;

function choice_ends(c: Choice): boolean;
begin
  return ((c - 1) / OUTPUTS) % 2 = 1;
end;

function choice_egress(c: Choice): OutputId;
begin
  return (c - 1) % OUTPUTS;
end;

function choice_kind(i: InputId; c: Choice): Kind;
begin
  if s.partner_open[i][choice_lane(c)] then
    return (choice_ends(c) ? TAIL : BODY);
  end;
  return (choice_ends(c) ? SINGLE : HEAD);
end;

-- The partner sends only with credit and only while the link is up.  An
-- eager partner never pauses while it can send.  Once traffic stops, a
-- partner only finishes open packets, and does so without pause.
function send_legal(i: InputId; c: Choice): boolean;
var
  l: LaneId;
begin
  if c = 0 then
    if s.stopping | (i = 0 & FIRST_PARTNER_EAGER) | (i = 1 & SECOND_PARTNER_EAGER) then
      return !(exists x: Choice do x != 0 & send_legal(i, x) end);
    end;
    return true;
  end;
  l := choice_lane(c);
  if !s.up_in[i] | s.partner_credit[i][l] = 0 | !legal_traffic(i, l, choice_kind(i, c)) then
    return false;
  end;
  if s.partner_open[i][l] then
    return choice_egress(c) = 0;
  end;
  return !s.stopping;
end;

function drains(d: DrainSet; o: OutputId; l: LaneId): boolean;
begin
  switch o * LANES + l
  case 0: return d % 2 = 1;
  case 1: return (d / 2) % 2 = 1;
  case 2: return (d / 4) % 2 = 1;
  else    return (d / 8) % 2 = 1;
  end;
end;

function drain_legal(d: DrainSet): boolean;
begin
  return forall o: OutputId do forall l: LaneId do
    (drains(d, o, l) -> s.far_held[o][l] > 0) &
    ((s.stopping | FAR_END_EAGER) -> (drains(d, o, l) | s.far_held[o][l] = 0))
  end end;
end;

-- Two flits of one lane are marked, in order, as they are accepted.  Only a
-- flit that framing will write is marked, so the pair must leave in order.
ruleset i: InputId do
  rule "mark accepted flit"
    MARKED_FLITS & s.rx[i].valid & s.mark_in < 2 & s.rx[i].flit.mark = 0 &
    (s.frame[i][s.rx[i].flit.lane] = PACKET
       -> (s.rx[i].flit.kind = BODY | s.rx[i].flit.kind = TAIL)) &
    (s.frame[i][s.rx[i].flit.lane] = IDLE
       -> (s.rx[i].flit.kind = HEAD | s.rx[i].flit.kind = SINGLE)) &
    (s.mark_in = 1 -> (s.mark_input = i & s.mark_lane = s.rx[i].flit.lane))
  ==>
  begin
    s.mark_in := s.mark_in + 1;
    s.rx[i].flit.mark := s.mark_in;
    s.mark_input := i;
    s.mark_lane := s.rx[i].flit.lane;
  end;
end;

-- ----------------------------------------------------------------------------
-- Links and downstream partner
-- ----------------------------------------------------------------------------

-- A partner reset clears the partner.  A pause (link_enable low on either
-- side) keeps it, and the cut packet continues after the link rises.
ruleset i: InputId; reset: boolean do
  rule "input link drops"
    s.up_in[i] & i < INPUT_LINKS_DROP & !s.stopping
  ==>
  begin
    s.up_in[i] := false;
    s.down_in[i] := 0;
    for l: LaneId do
      s.partner_credit[i][l] := 0;
      if reset then
        s.partner_open[i][l] := false;
      end;
    end;
  end;
end;

ruleset i: InputId do
  rule "input link rises"
    !s.up_in[i] & s.down_in[i] = INPUT_HOLD
  ==>
  begin
    s.up_in[i] := true;
  end;
end;

ruleset o: OutputId; reset: boolean do
  rule "output link drops"
    s.up_out[o] & o < OUTPUT_LINKS_DROP & !s.stopping
  ==>
  begin
    s.up_out[o] := false;
    s.down_out[o] := 0;
    if reset then
      clear_credit_reg(s.far_credit_out[o]);
      for l: LaneId do
        s.far_held[o][l] := 0;
        s.far_frame[o][l] := IDLE;
        s.far_close[o][l] := false;
      end;
    end;
  end;
end;

ruleset o: OutputId do
  rule "output link rises"
    !s.up_out[o] & s.down_out[o] = OUTPUT_HOLD
  ==>
  begin
    s.up_out[o] := true;
  end;
end;

-- Quiescent: every link up, every queue and register empty, every output
-- lane free and no space lost.  Less than a whole credit may stay with a
-- receiver, because credits return in units of two flits.
function quiescent(): boolean;
begin
  return
  (forall i: InputId do
     s.up_in[i] & !s.rx[i].valid &
     !s.announcement[i].valid & !s.grant[i].valid & !s.grant_in[i].valid &
     !s.launch[i].valid & !s.credit_out[i].valid &
     (forall l: LaneId do
        s.partner_credit[i][l] + s.ungranted[i][l] = LANE_DEPTH & !s.partner_open[i][l] &
        s.buffer[i][l].count = 0 & s.prefetch[i][l].count = 0 &
        s.queue[i][l].count = 0 & !s.close_pending[i][l] & s.frame[i][l] = IDLE
      end)
   end)
  &
  (forall o: OutputId do
     s.up_out[o] & s.xb_link_up[o] &
     !s.crossbar_out[o].valid & !s.egress_in[o].valid & !s.link_tx[o].valid &
     !s.far_credit_out[o].valid & !s.link_credit[o].valid & !s.xb_credit[o].valid &
     !s.select_1[o].valid & !s.select_2[o].valid &
     (forall l: LaneId do
        !s.owner[o][l].busy & s.credit[o][l] + s.far_ungranted[o][l] = LANE_DEPTH &
        s.far_held[o][l] = 0 & !s.far_close[o][l]
      end)
   end);
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure clock_edge(c0: Choice; c1: Choice; d: DrainSet);
var
  n           : State;
  f           : Flit;
  written     : boolean;
  refund      : boolean;
  eligible    : boolean;
  picked      : boolean;
  lane        : LaneId;
  held        : 0..LANE_DEPTH + 1;
  count       : -1..QUEUE_DEPTH + 1;
  space       : -2..LANE_DEPTH + CREDIT_FLITS + 2;
  requester   : Requester;
  offered     : array [InputId] of array [LaneId] of boolean;
  target      : OutputId;
  front       : Request;
  credit_sum  : -1..LANE_DEPTH + CREDIT_FLITS;
  source      : InputId;
  c           : Choice;
  progress    : boolean;
begin
  n := s;
  progress := false;

  -- ==========================================================================
  -- Input link, receiver and credit return
  -- ==========================================================================

  for i: InputId do

    -- link input register
    c := (i = 0 ? c0 : c1);
    clear_flit_reg(n.rx[i]);
    if c != 0 then
      lane := choice_lane(c);
      n.rx[i].valid := true;
      n.rx[i].flit.lane := lane;
      n.rx[i].flit.kind := choice_kind(i, c);
      n.rx[i].flit.source := i;
      n.rx[i].flit.mark := 0;
      if !s.partner_open[i][lane] then
        n.rx[i].flit.egress := choice_egress(c);
      end;
      n.partner_credit[i][lane] := s.partner_credit[i][lane] - 1;
      n.partner_open[i][lane] := !choice_ends(c);
    end;

    if s.up_in[i] then
      n.down_in[i] := 0;
    elsif s.down_in[i] < INPUT_HOLD then
      n.down_in[i] := s.down_in[i] + 1;
    end;

    -- credit at the partner
    if !s.up_in[i] then
      for l: LaneId do
        n.partner_credit[i][l] := 0;
      end;
    elsif s.credit_out[i].valid then
      lane := s.credit_out[i].lane;
      if n.partner_credit[i][lane] + CREDIT_FLITS > LANE_DEPTH then
        error "partner credit above lane depth";
      end;
      n.partner_credit[i][lane] := n.partner_credit[i][lane] + CREDIT_FLITS;
    end;

    -- announcement: one lane a cycle, round robin, present flits only
    picked := false;
    for step: LaneId do
      lane := (s.announce_rr[i] + step) % LANES;
      eligible := s.buffer[i][lane].count > 0;
      count := s.outstanding[i][lane];
      if s.grant_in[i].valid then
        if s.grant_in[i].lane = lane then
          count := count - 1;
        end;
      end;
      if count < 0 then
        error "grant for a lane with nothing announced";
      end;
      n.outstanding[i][lane] := count;
      if !picked & eligible & count < QUEUE_DEPTH then
        picked := true;
        progress := true;
        n.announcement[i].valid := true;
        n.announcement[i].flit := s.buffer[i][lane].slot[0];
        n.announce_rr[i] := (lane + 1) % LANES;
        n.outstanding[i][lane] := count + 1;
        buffer_pop(n.buffer[i][lane]);
        if s.up_in[i] then
          n.ungranted[i][lane] := n.ungranted[i][lane] + 1;
        end;
      end;
    end;
    if !picked then
      clear_flit_reg(n.announcement[i]);
    end;

    -- framing and write of the flit in the link input register
    written := false;
    if s.rx[i].valid then
      f := s.rx[i].flit;
      lane := f.lane;
      refund := false;
      if s.frame[i][lane] = IDLE then
        if f.kind = HEAD | f.kind = SINGLE then
          if s.buffer[i][lane].count = LANE_DEPTH then
            error "receiver overrun";
          end;
          buffer_push(n.buffer[i][lane], f);
          written := true;
          progress := true;
          if f.kind = HEAD then
            n.frame[i][lane] := PACKET;
            n.packet_egress[i][lane] := f.egress;
          end;
        else
          refund := true;
        end;
      else
        if f.kind = HEAD | f.kind = SINGLE then
          error "head on an open lane from a well-behaved partner";
        end;
        if s.buffer[i][lane].count = LANE_DEPTH then
          error "receiver overrun";
        end;
        f.egress := s.packet_egress[i][lane];
        buffer_push(n.buffer[i][lane], f);
        written := true;
        progress := true;
        if f.kind = TAIL then
          n.frame[i][lane] := IDLE;
          if !s.close_pending[i][lane] then
            undefine n.packet_egress[i][lane];
          end;
        end;
      end;
      if refund & s.up_in[i] then
        n.ungranted[i][lane] := n.ungranted[i][lane] + 1;
      end;
      progress := true;
    end;

    -- closing tail: a cycle without a write, lowest lane first
    if !written then
      picked := false;
      for l: LaneId do
        if !picked & s.close_pending[i][l] & s.buffer[i][l].count < LANE_DEPTH then
          picked := true;
          progress := true;
          f.lane := l;
          f.kind := TAIL;
          f.egress := s.packet_egress[i][l];
          f.source := i;
          f.mark := 0;
          buffer_push(n.buffer[i][l], f);
          n.close_pending[i][l] := false;
          if n.frame[i][l] = IDLE then
            undefine n.packet_egress[i][l];
          end;
        end;
      end;
    end;

    -- link down: open packets close, space is recounted
    if !s.up_in[i] then
      for l: LaneId do
        if n.frame[i][l] = PACKET then
          n.frame[i][l] := IDLE;
          n.close_pending[i][l] := true;
        end;
      end;
      for l: LaneId do
        space := LANE_DEPTH - ingress_held(n, i, l);
        if n.close_pending[i][l] then
          space := space - 1;
        end;
        if space < -1 then
          error "recounted ungranted space is negative";
        end;
        n.ungranted[i][l] := space;
      end;
    end;

    -- credit return, one a cycle, round robin over lanes with a whole credit
    clear_credit_reg(n.credit_out[i]);
    if s.up_in[i] then
      picked := false;
      for step: LaneId do
        lane := (s.credit_rr[i] + step) % LANES;
        if !picked & s.ungranted[i][lane] >= CREDIT_FLITS then
          picked := true;
          progress := true;
          n.credit_out[i].valid := true;
          n.credit_out[i].lane := lane;
          n.credit_rr[i] := (lane + 1) % LANES;
          n.ungranted[i][lane] := n.ungranted[i][lane] - CREDIT_FLITS;
        end;
      end;
    end;

    -- prefetch: pop for the launch, then push the read data
    clear_flit_reg(n.launch[i]);
    if s.grant_in[i].valid then
      lane := s.grant_in[i].lane;
      if s.prefetch[i][lane].count = 0 then
        error "grant finds an empty prefetch";
      end;
      f := s.prefetch[i][lane].slot[0];
      if f.kind != s.grant_in[i].kind | f.egress != s.grant_in[i].egress then
        error "launched flit is not the one the allocator granted";
      end;
      n.launch[i].valid := true;
      n.launch[i].flit := f;
      flit_queue_pop(n.prefetch[i][lane]);
    end;
    if s.announcement[i].valid then
      flit_queue_push(n.prefetch[i][s.announcement[i].flit.lane], s.announcement[i].flit);
    end;

    n.grant_in[i] := s.grant[i];
  end;

  -- ==========================================================================
  -- Allocator
  -- ==========================================================================

  -- requests
  for i: InputId do
    for l: LaneId do
      offered[i][l] := false;
    end;
  end;

  -- output stage: each output offers one grant, round robin over requesters
  for o: OutputId do
    picked := false;
    for step: Requester do
      requester := (s.output_rr[o] + step) % (INPUTS * LANES);
      source := requester / LANES;
      lane := requester % LANES;
      if !picked & s.queue[source][lane].count > 0 then
        front := s.queue[source][lane].slot[0];
        if front.egress = o & s.credit[o][lane] > 0 then
          if front.kind = HEAD | front.kind = SINGLE then
            eligible := !s.owner[o][lane].busy;
          else
            if !s.owner[o][lane].busy then
              error "body or tail request on a free output lane";
            end;
            if s.owner[o][lane].input != source then
              error "body or tail request on an output lane owned by another input";
            end;
            eligible := true;
          end;
          if eligible then
            picked := true;
            offered[source][lane] := true;
          end;
        end;
      end;
    end;
  end;

  -- input stage: each input accepts one offer, round robin over lanes
  for i: InputId do
    clear_grant_reg(n.grant[i]);
    picked := false;
    for step: LaneId do
      lane := (s.input_rr[i] + step) % LANES;
      if !picked & offered[i][lane] then
        picked := true;
        progress := true;
        front := s.queue[i][lane].slot[0];
        target := front.egress;
        n.grant[i].valid := true;
        n.grant[i].lane := lane;
        n.grant[i].kind := front.kind;
        n.grant[i].egress := target;
        request_pop(n.queue[i][lane]);
        n.input_rr[i] := (lane + 1) % LANES;
        n.output_rr[target] := (i * LANES + lane + 1) % (INPUTS * LANES);
        if front.kind = HEAD then
          n.owner[target][lane].busy := true;
          n.owner[target][lane].input := i;
        elsif front.kind = TAIL then
          free_owner(n.owner[target][lane]);
        end;
      end;
    end;
  end;

  -- queue load from the announcement registers
  for i: InputId do
    if s.announcement[i].valid then
      f := s.announcement[i].flit;
      if s.queue[i][f.lane].count = QUEUE_DEPTH then
        error "allocator queue overflow";
      end;
      n.queue[i][f.lane].slot[n.queue[i][f.lane].count].kind := f.kind;
      n.queue[i][f.lane].slot[n.queue[i][f.lane].count].egress := f.egress;
      n.queue[i][f.lane].count := n.queue[i][f.lane].count + 1;
    end;
  end;

  -- output lane credit counters
  for o: OutputId do
    for l: LaneId do
      credit_sum := s.credit[o][l];
      for i: InputId do
        if n.grant[i].valid then
          if n.grant[i].egress = o & n.grant[i].lane = l then
            credit_sum := credit_sum - 1;
          end;
        end;
      end;
      if credit_sum < 0 then
        error "output lane credit negative";
      end;
      if s.xb_credit[o].valid then
        if s.xb_credit[o].lane = l then
          credit_sum := credit_sum + CREDIT_FLITS;
        end;
      end;
      if !s.xb_link_up[o] then
        credit_sum := 0;
      end;
      if credit_sum > LANE_DEPTH then
        error "output lane credit above the far end's space";
      end;
      n.credit[o][l] := credit_sum;
    end;
  end;

  -- ==========================================================================
  -- Crossbar, egress and output link
  -- ==========================================================================

  for o: OutputId do
    clear_select_reg(n.select_1[o]);
    for i: InputId do
      if s.grant[i].valid then
        if s.grant[i].egress = o then
          n.select_1[o].valid := true;
          n.select_1[o].input := i;
        end;
      end;
    end;
    n.select_2[o] := s.select_1[o];

    clear_flit_reg(n.crossbar_out[o]);
    if s.select_2[o].valid then
      source := s.select_2[o].input;
      if !s.launch[source].valid then
        error "crossbar selects an empty launch register";
      end;
      if s.launch[source].flit.egress != o then
        error "crossbar selects a flit for another output";
      end;
      n.crossbar_out[o] := s.launch[source];
    end;

    n.egress_in[o] := s.crossbar_out[o];

    -- link output register; a flit that reaches it while the link is down
    -- is discarded
    clear_flit_reg(n.link_tx[o]);
    if s.egress_in[o].valid then
      f := s.egress_in[o].flit;

      -- framing seen on the output lane
      if f.kind = HEAD | f.kind = SINGLE then
        if s.open[o][f.lane].busy then
          error "two packets interleave on one output lane";
        end;
        if f.kind = HEAD then
          n.open[o][f.lane].busy := true;
          n.open[o][f.lane].input := f.source;
        end;
      else
        if !s.open[o][f.lane].busy then
          error "body or tail outside a packet on an output lane";
        end;
        if s.open[o][f.lane].input != f.source then
          error "two packets interleave on one output lane";
        end;
        if f.kind = TAIL then
          free_owner(n.open[o][f.lane]);
        end;
      end;

      -- order of the marked pair
      if f.mark != 0 then
        if f.mark != s.mark_out + 1 then
          error "flits of one lane leave out of order";
        end;
        n.mark_out := f.mark;
      end;

      if s.up_out[o] then
        n.link_tx[o] := s.egress_in[o];
      end;
    end;

    -- far end drains
    for l: LaneId do
      if drains(d, o, l) then
        n.far_held[o][l] := s.far_held[o][l] - 1;
        progress := true;
        if s.up_out[o] then
          n.far_ungranted[o][l] := n.far_ungranted[o][l] + 1;
        end;
      end;
    end;

    -- far end: acceptance, framing and space
    written := false;
    if s.link_tx[o].valid & s.up_out[o] then
      f := s.link_tx[o].flit;
      if s.far_frame[o][f.lane] = IDLE & (f.kind = BODY | f.kind = TAIL) then
        n.far_ungranted[o][f.lane] := n.far_ungranted[o][f.lane] + 1;
        progress := true;
      else
        written := true;
        progress := true;
        if s.far_frame[o][f.lane] = PACKET & (f.kind = HEAD | f.kind = SINGLE) then
          error "head on an open lane at the far end";
        end;
        if s.far_held[o][f.lane] = LANE_DEPTH then
          error "far end overrun";
        end;
        n.far_held[o][f.lane] := n.far_held[o][f.lane] + 1;
        if f.kind = HEAD then
          n.far_frame[o][f.lane] := PACKET;
        elsif f.kind = TAIL then
          n.far_frame[o][f.lane] := IDLE;
        end;
      end;
    end;

    -- far end closing tail, in a cycle without a write
    if !written then
      picked := false;
      for l: LaneId do
        if !picked & s.far_close[o][l] & s.far_held[o][l] < LANE_DEPTH then
          picked := true;
          progress := true;
          n.far_held[o][l] := n.far_held[o][l] + 1;
          n.far_close[o][l] := false;
        end;
      end;
    end;

    if !s.up_out[o] then
      for l: LaneId do
        if n.far_frame[o][l] = PACKET then
          n.far_frame[o][l] := IDLE;
          n.far_close[o][l] := true;
        end;
        space := LANE_DEPTH - n.far_held[o][l];
        if n.far_close[o][l] then
          space := space - 1;
        end;
        if space < -1 then
          error "far end recounted space is negative";
        end;
        n.far_ungranted[o][l] := space;
      end;
    end;

    -- far end credit return
    clear_credit_reg(n.far_credit_out[o]);
    if s.up_out[o] then
      picked := false;
      for step: LaneId do
        lane := (s.far_credit_rr[o] + step) % LANES;
        if !picked & s.far_ungranted[o][lane] >= CREDIT_FLITS then
          picked := true;
          progress := true;
          n.far_credit_out[o].valid := true;
          n.far_credit_out[o].lane := lane;
          n.far_credit_rr[o] := (lane + 1) % LANES;
          n.far_ungranted[o][lane] := n.far_ungranted[o][lane] - CREDIT_FLITS;
        end;
      end;
    end;

    -- credit path to the allocator
    if s.far_credit_out[o].valid & s.up_out[o] then
      n.link_credit[o] := s.far_credit_out[o];
    else
      clear_credit_reg(n.link_credit[o]);
    end;
    n.xb_credit[o] := s.link_credit[o];
    n.xb_link_up[o] := s.up_out[o];

    if s.up_out[o] then
      n.down_out[o] := 0;
    elsif s.down_out[o] < OUTPUT_HOLD then
      n.down_out[o] := s.down_out[o] + 1;
    end;
  end;

  -- ==========================================================================
  -- Stopped traffic: links rise when allowed, and progress is watched
  -- ==========================================================================

  if s.stopping then
    for i: InputId do
      if !s.up_in[i] & s.down_in[i] = INPUT_HOLD then
        n.up_in[i] := true;
        progress := true;
      end;
    end;
    for o: OutputId do
      if !s.up_out[o] & s.down_out[o] = OUTPUT_HOLD then
        n.up_out[o] := true;
        progress := true;
      end;
      if s.xb_credit[o].valid then
        progress := true;
      end;
    end;
    for i: InputId do
      if s.credit_out[i].valid then
        progress := true;
      end;
    end;
    if progress then
      n.idle_cycles := 0;
    elsif s.idle_cycles + 1 = WATCHDOG then
      error "no progress after traffic stopped";
    else
      n.idle_cycles := s.idle_cycles + 1;
    end;
  end;

  s := n;
end;

ruleset c0: Choice; c1: Choice; d: DrainSet do
  rule "clock"
    send_legal(0, c0) & send_legal(1, c1) & drain_legal(d) &
    !(s.stopping & quiescent())
  ==>
  begin
    clock_edge(c0, c1, d);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A closing tail waiting for an entry of a full lane holds the recounted
-- space at -1 until an entry is freed.  The space is recounted at each edge
-- while the link is down, so it is checked only while the link is up.
invariant "ungranted space negative only for a waiting closing tail"
  forall i: InputId do forall l: LaneId do
    s.up_in[i] -> s.ungranted[i][l] >= 0 | s.close_pending[i][l]
  end end;

invariant "far end space negative only for a waiting closing tail"
  forall o: OutputId do forall l: LaneId do
    s.up_out[o] -> s.far_ungranted[o][l] >= 0 | s.far_close[o][l]
  end end;

rule "traffic stops"
  !s.stopping
==>
begin
  s.stopping := true;
  s.idle_cycles := 0;
end;

-- Once traffic stops, every run must end here.
rule "quiescent"
  s.stopping & quiescent()
==>
begin
end;
