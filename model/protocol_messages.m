-- ----------------------------------------------------------------------------
-- protocol_messages.m
-- Message model of announcements, grants, flits and link credits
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
  CHANNEL      : 1;

  -- The egress raises its link only after every flit granted before the
  -- link dropped has reached it.  False is the protocol as first written.
  LINK_UP_WAITS_FOR_FLUSH : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  InputId  : 0..INPUTS-1;
  OutputId : 0..OUTPUTS-1;
  LaneId   : 0..LANES-1;
  Slot     : 0..QUEUE_DEPTH-1;
  Position : 0..CHANNEL-1;
  Kind     : enum { HEAD, BODY, TAIL, SINGLE };
  Frame    : enum { IDLE, PACKET };
  StatusKind : enum { CREDIT, LINK_UP, LINK_DOWN };

  Flit : record
    input  : InputId;
    lane   : LaneId;
    kind   : Kind;
    egress : OutputId;
  end;

  FlitQueue : record
    count : 0..QUEUE_DEPTH;
    slot  : array [Slot] of Flit;
  end;

  FlitChannel : record
    count : 0..CHANNEL;
    slot  : array [Position] of Flit;
  end;

  -- A crossbar place is taken at the grant and filled at the launch, so
  -- flits reach an output in grant order, as with the fixed pipeline.
  Place : record
    input  : InputId;
    lane   : LaneId;
    filled : boolean;
    flit   : Flit;
  end;

  CrossbarChannel : record
    count : 0..INPUTS*QUEUE_DEPTH;
    slot  : array [0..INPUTS*QUEUE_DEPTH-1] of Place;
  end;

  LaneChannel : record
    count : 0..CHANNEL;
    slot  : array [Position] of LaneId;
  end;

  Status : record
    kind : StatusKind;
    lane : LaneId;
  end;

  StatusChannel : record
    count : 0..CHANNEL;
    slot  : array [Position] of Status;
  end;

  Owner : record
    busy  : boolean;
    input : InputId;
  end;

var
  -- lane arbiter and its traffic source
  source_open   : array [InputId] of array [LaneId] of boolean;
  source_egress : array [InputId] of array [LaneId] of OutputId;
  outstanding   : array [InputId] of array [LaneId] of 0..QUEUE_DEPTH;
  prefetch      : array [InputId] of array [LaneId] of FlitQueue;

  -- messages
  announce : array [InputId] of FlitChannel;
  grant    : array [InputId] of LaneChannel;
  crossbar : array [OutputId] of CrossbarChannel;
  wire     : array [OutputId] of FlitChannel;
  back     : array [OutputId] of LaneChannel;
  status   : array [OutputId] of StatusChannel;

  -- allocator
  queue      : array [InputId] of array [LaneId] of FlitQueue;
  owner      : array [OutputId] of array [LaneId] of Owner;
  credit     : array [OutputId] of array [LaneId] of 0..LANE_DEPTH;
  allocator_up : array [OutputId] of boolean;

  -- egress and link
  link_up   : array [OutputId] of boolean;
  open      : array [OutputId] of array [LaneId] of Owner;
  in_flight : array [OutputId] of 0..INPUTS*LANES*QUEUE_DEPTH;

  -- link partner
  far_held      : array [OutputId] of array [LaneId] of 0..LANE_DEPTH;
  far_ungranted : array [OutputId] of array [LaneId] of -1..LANE_DEPTH;
  far_frame     : array [OutputId] of array [LaneId] of Frame;
  far_close     : array [OutputId] of array [LaneId] of boolean;

  -- traffic stopped: sources only finish open packets
  stopping   : boolean;

-- ----------------------------------------------------------------------------
-- Channel helpers
-- ----------------------------------------------------------------------------

procedure flit_send(var c: FlitChannel; f: Flit);
begin
  if c.count = CHANNEL then
    error "flit channel overflow";
  end;
  c.slot[c.count] := f;
  c.count := c.count + 1;
end;

procedure flit_drop(var c: FlitChannel);
begin
  for k: Position do
    if k < c.count - 1 then
      c.slot[k] := c.slot[k + 1];
    end;
  end;
  undefine c.slot[c.count - 1];
  c.count := c.count - 1;
end;

procedure flit_clear(var c: FlitChannel);
begin
  c.count := 0;
  undefine c.slot;
end;

procedure queue_push(var q: FlitQueue; f: Flit);
begin
  if q.count = QUEUE_DEPTH then
    error "queue overflow";
  end;
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure queue_pop(var q: FlitQueue);
begin
  for k: Slot do
    if k < q.count - 1 then
      q.slot[k] := q.slot[k + 1];
    end;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure lane_send(var c: LaneChannel; l: LaneId);
begin
  if c.count = CHANNEL then
    error "lane channel overflow";
  end;
  c.slot[c.count] := l;
  c.count := c.count + 1;
end;

procedure lane_drop(var c: LaneChannel);
begin
  for k: Position do
    if k < c.count - 1 then
      c.slot[k] := c.slot[k + 1];
    end;
  end;
  undefine c.slot[c.count - 1];
  c.count := c.count - 1;
end;

procedure status_send(var c: StatusChannel; k: StatusKind; l: LaneId);
begin
  if c.count = CHANNEL then
    error "status channel overflow";
  end;
  c.slot[c.count].kind := k;
  if k = CREDIT then
    c.slot[c.count].lane := l;
  else
    undefine c.slot[c.count].lane;
  end;
  c.count := c.count + 1;
end;

procedure status_drop(var c: StatusChannel);
begin
  for k: Position do
    if k < c.count - 1 then
      c.slot[k] := c.slot[k + 1];
    end;
  end;
  undefine c.slot[c.count - 1];
  c.count := c.count - 1;
end;

procedure free_owner(var o: Owner);
begin
  o.busy := false;
  undefine o.input;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for i: InputId do
    announce[i].count := 0;
    undefine announce[i].slot;
    grant[i].count := 0;
    undefine grant[i].slot;
    for l: LaneId do
      source_open[i][l] := false;
      undefine source_egress[i][l];
      outstanding[i][l] := 0;
      prefetch[i][l].count := 0;
      undefine prefetch[i][l].slot;
      queue[i][l].count := 0;
      undefine queue[i][l].slot;
    end;
  end;
  for o: OutputId do
    crossbar[o].count := 0;
    undefine crossbar[o].slot;
    flit_clear(wire[o]);
    back[o].count := 0;
    undefine back[o].slot;
    status[o].count := 0;
    undefine status[o].slot;
    allocator_up[o] := true;
    link_up[o] := true;
    in_flight[o] := 0;
    for l: LaneId do
      free_owner(owner[o][l]);
      credit[o][l] := LANE_DEPTH;
      free_owner(open[o][l]);
      far_held[o][l] := 0;
      far_ungranted[o][l] := 0;
      far_frame[o][l] := IDLE;
      far_close[o][l] := false;
    end;
  end;
  stopping := false;
end;

-- ----------------------------------------------------------------------------
-- Lane arbiter
-- ----------------------------------------------------------------------------

-- Input 1 uses lane 0 only, and lane 1 carries single-flit packets, so that
-- lane 0 of the output is contended by both inputs.
ruleset i: InputId; l: LaneId; k: Kind; e: OutputId do
  rule "announce"
    outstanding[i][l] < QUEUE_DEPTH & announce[i].count < CHANNEL &
    (stopping -> source_open[i][l]) &
    !(i = 1 & l = 1) & (l = 1 -> k = SINGLE) & k != BODY &
    (source_open[i][l] -> k = TAIL & e = 0) &
    (!source_open[i][l] -> (k = HEAD | k = SINGLE))
  ==>
  var
    f : Flit;
  begin
    f.input := i;
    f.lane := l;
    f.kind := k;
    if source_open[i][l] then
      f.egress := source_egress[i][l];
    else
      f.egress := e;
    end;
    if k = HEAD then
      source_open[i][l] := true;
      source_egress[i][l] := e;
    elsif k = TAIL then
      source_open[i][l] := false;
      undefine source_egress[i][l];
    end;
    outstanding[i][l] := outstanding[i][l] + 1;
    queue_push(prefetch[i][l], f);
    flit_send(announce[i], f);
  end;
end;

ruleset i: InputId do
  rule "grant arrives"
    grant[i].count > 0
  ==>
  var
    l     : LaneId;
    f     : Flit;
    place : -1..INPUTS*QUEUE_DEPTH-1;
  begin
    l := grant[i].slot[0];
    lane_drop(grant[i]);
    if outstanding[i][l] = 0 then
      error "grant for a lane with nothing announced";
    end;
    if prefetch[i][l].count = 0 then
      error "grant finds an empty prefetch";
    end;
    f := prefetch[i][l].slot[0];
    queue_pop(prefetch[i][l]);
    outstanding[i][l] := outstanding[i][l] - 1;
    place := -1;
    for k: 0..INPUTS*QUEUE_DEPTH-1 do
      if place = -1 & k < crossbar[f.egress].count then
        if crossbar[f.egress].slot[k].input = i & !crossbar[f.egress].slot[k].filled then
          place := k;
        end;
      end;
    end;
    if place = -1 then
      error "launch without a crossbar place";
    end;
    if crossbar[f.egress].slot[place].lane != l then
      error "launched flit is not of the granted lane";
    end;
    crossbar[f.egress].slot[place].filled := true;
    crossbar[f.egress].slot[place].flit := f;
  end;
end;

-- ----------------------------------------------------------------------------
-- Allocator
-- ----------------------------------------------------------------------------

ruleset i: InputId do
  rule "announcement arrives"
    announce[i].count > 0
  ==>
  var
    f : Flit;
  begin
    f := announce[i].slot[0];
    flit_drop(announce[i]);
    queue_push(queue[i][f.lane], f);
  end;
end;

ruleset i: InputId; l: LaneId do
  rule "grant"
    queue[i][l].count > 0 & grant[i].count < CHANNEL &
    credit[queue[i][l].slot[0].egress][l] > 0 &
    ((queue[i][l].slot[0].kind = HEAD | queue[i][l].slot[0].kind = SINGLE)
       -> !owner[queue[i][l].slot[0].egress][l].busy)
  ==>
  var
    f : Flit;
    o : OutputId;
  begin
    f := queue[i][l].slot[0];
    o := f.egress;
    if f.kind = BODY | f.kind = TAIL then
      if !owner[o][l].busy then
        error "body or tail request on a free output lane";
      end;
      if owner[o][l].input != i then
        error "body or tail request on an output lane owned by another input";
      end;
    end;
    if credit[o][l] = 0 then
      error "grant without output lane credit";
    end;
    queue_pop(queue[i][l]);
    credit[o][l] := credit[o][l] - 1;
    if f.kind = HEAD then
      owner[o][l].busy := true;
      owner[o][l].input := i;
    elsif f.kind = TAIL then
      free_owner(owner[o][l]);
    end;
    in_flight[o] := in_flight[o] + 1;
    lane_send(grant[i], l);
    crossbar[o].slot[crossbar[o].count].input := i;
    crossbar[o].slot[crossbar[o].count].lane := l;
    crossbar[o].slot[crossbar[o].count].filled := false;
    undefine crossbar[o].slot[crossbar[o].count].flit;
    crossbar[o].count := crossbar[o].count + 1;
  end;
end;

-- Credits that arrive while the link is seen down are ignored.
ruleset o: OutputId do
  rule "status arrives"
    status[o].count > 0
  ==>
  var
    m : Status;
  begin
    m := status[o].slot[0];
    status_drop(status[o]);
    switch m.kind
    case CREDIT:
      if allocator_up[o] then
        if credit[o][m.lane] + CREDIT_FLITS > LANE_DEPTH then
          error "credit above the partner's space";
        end;
        credit[o][m.lane] := credit[o][m.lane] + CREDIT_FLITS;
      end;
    case LINK_DOWN:
      if !allocator_up[o] then
        error "link down while the link is down";
      end;
      allocator_up[o] := false;
      for l: LaneId do
        credit[o][l] := 0;
      end;
    case LINK_UP:
      if allocator_up[o] then
        error "link up while the link is up";
      end;
      allocator_up[o] := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Egress
-- ----------------------------------------------------------------------------

ruleset o: OutputId do
  rule "flit reaches egress"
    crossbar[o].count > 0 & crossbar[o].slot[0].filled &
    (link_up[o] -> wire[o].count < CHANNEL)
  ==>
  var
    f : Flit;
  begin
    f := crossbar[o].slot[0].flit;
    for k: 0..INPUTS*QUEUE_DEPTH-1 do
      if k < crossbar[o].count - 1 then
        crossbar[o].slot[k] := crossbar[o].slot[k + 1];
      end;
    end;
    undefine crossbar[o].slot[crossbar[o].count - 1];
    crossbar[o].count := crossbar[o].count - 1;
    in_flight[o] := in_flight[o] - 1;

    if f.kind = HEAD | f.kind = SINGLE then
      if open[o][f.lane].busy then
        error "two packets interleave on one output lane";
      end;
      if f.kind = HEAD then
        open[o][f.lane].busy := true;
        open[o][f.lane].input := f.input;
      end;
    else
      if !open[o][f.lane].busy then
        error "body or tail outside a packet on an output lane";
      end;
      if open[o][f.lane].input != f.input then
        error "two packets interleave on one output lane";
      end;
      if f.kind = TAIL then
        free_owner(open[o][f.lane]);
      end;
    end;

    if link_up[o] then
      flit_send(wire[o], f);
    end;
  end;
end;

ruleset o: OutputId do
  rule "link credit reaches egress"
    back[o].count > 0 & status[o].count < CHANNEL
  ==>
  begin
    status_send(status[o], CREDIT, back[o].slot[0]);
    lane_drop(back[o]);
  end;
end;

-- Both ends see the link drop at once.  The wire loses what it carries, and
-- the partner recounts its space.
ruleset o: OutputId; reset: boolean do
  rule "link drops"
    link_up[o] & status[o].count < CHANNEL & !stopping
  ==>
  begin
    link_up[o] := false;
    flit_clear(wire[o]);
    back[o].count := 0;
    undefine back[o].slot;
    status_send(status[o], LINK_DOWN, 0);
    for l: LaneId do
      if reset then
        far_held[o][l] := 0;
        far_frame[o][l] := IDLE;
        far_close[o][l] := false;
      end;
      if far_frame[o][l] = PACKET then
        far_frame[o][l] := IDLE;
        far_close[o][l] := true;
      end;
    end;
  end;
end;

ruleset o: OutputId do
  rule "link rises"
    !link_up[o] & status[o].count < CHANNEL &
    (LINK_UP_WAITS_FOR_FLUSH -> !allocator_up[o] & in_flight[o] = 0)
  ==>
  begin
    link_up[o] := true;
    for l: LaneId do
      far_ungranted[o][l] := LANE_DEPTH - far_held[o][l] - (far_close[o][l] ? 1 : 0);
    end;
    status_send(status[o], LINK_UP, 0);
  end;
end;

-- ----------------------------------------------------------------------------
-- Link partner
-- ----------------------------------------------------------------------------

ruleset o: OutputId do
  rule "flit reaches partner"
    wire[o].count > 0
  ==>
  var
    f : Flit;
  begin
    f := wire[o].slot[0];
    flit_drop(wire[o]);
    if far_frame[o][f.lane] = IDLE & (f.kind = BODY | f.kind = TAIL) then
      far_ungranted[o][f.lane] := far_ungranted[o][f.lane] + 1;
    else
      if far_frame[o][f.lane] = PACKET & (f.kind = HEAD | f.kind = SINGLE) then
        error "head on an open lane at the partner";
      end;
      if far_held[o][f.lane] = LANE_DEPTH then
        error "partner overrun";
      end;
      far_held[o][f.lane] := far_held[o][f.lane] + 1;
      if f.kind = HEAD then
        far_frame[o][f.lane] := PACKET;
      elsif f.kind = TAIL then
        far_frame[o][f.lane] := IDLE;
      end;
    end;
  end;
end;

ruleset o: OutputId; l: LaneId do
  rule "partner writes closing tail"
    far_close[o][l] & far_held[o][l] < LANE_DEPTH
  ==>
  begin
    far_held[o][l] := far_held[o][l] + 1;
    far_close[o][l] := false;
  end;
end;

ruleset o: OutputId; l: LaneId do
  rule "partner drains"
    far_held[o][l] > 0
  ==>
  begin
    far_held[o][l] := far_held[o][l] - 1;
    if link_up[o] then
      far_ungranted[o][l] := far_ungranted[o][l] + 1;
    end;
  end;
end;

ruleset o: OutputId; l: LaneId do
  rule "partner returns credit"
    link_up[o] & far_ungranted[o][l] >= CREDIT_FLITS & back[o].count < CHANNEL
  ==>
  begin
    far_ungranted[o][l] := far_ungranted[o][l] - CREDIT_FLITS;
    lane_send(back[o], l);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- The partner recounts its space while the link is down.
invariant "partner space negative only for a waiting closing tail"
  forall o: OutputId do forall l: LaneId do
    link_up[o] -> far_ungranted[o][l] >= 0 | far_close[o][l]
  end end;

-- Quiescent: every link up, every channel and queue empty, every output
-- lane free and no space lost.  Less than a whole credit may stay with the
-- partner, because credits return in units of two flits.
function quiescent(): boolean;
begin
  return
  (forall i: InputId do
     announce[i].count = 0 & grant[i].count = 0 &
     (forall l: LaneId do
        !source_open[i][l] & prefetch[i][l].count = 0 & queue[i][l].count = 0
      end)
   end)
  &
  (forall o: OutputId do
     link_up[o] & allocator_up[o] & crossbar[o].count = 0 &
     wire[o].count = 0 & back[o].count = 0 & status[o].count = 0 &
     (forall l: LaneId do
        !owner[o][l].busy & credit[o][l] + far_ungranted[o][l] = LANE_DEPTH &
        far_held[o][l] = 0 & !far_close[o][l]
      end)
   end);
end;

rule "traffic stops"
  !stopping
==>
begin
  stopping := true;
end;

-- Once traffic stops, every run must end here.  Any other state without a
-- next step is a deadlock.
rule "quiescent"
  stopping & quiescent()
==>
begin
end;
