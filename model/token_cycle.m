-- Flow table, token tables and packet order of one satellite, cycle by cycle
-- Left out: a change of urgency alone. Urgency is fixed per flow (flow 0 urgent, flow 1
-- not), and a class change within one link waits for the drain like any other change.

const
  FLOWS : 2;
  LIMIT : 1;
  CLASSES : 3;
  DEPTH : 2;
  BUGGY_DRAIN : false;

type
  -- The satellite is link 0 of both backbones and link 1 is idle, so nothing is evicted
  backbone_t : 0..1;
  flow_t : 0..FLOWS-1;
  class_t : 0..CLASSES-1;
  position_t : 0..DEPTH-1;
  fill_t : 0..DEPTH;
  entry_t : 0..DEPTH-1;
  count_t : 0..LIMIT;
  retire_t : 0..2*CLASSES;   -- queue backbone*CLASSES+class, 2*CLASSES retires nothing
  age_t : 0..2*CLASSES*DEPTH-1;

  request_kind_t : enum { claim, release };
  request_t : record
    valid : boolean;
    kind : request_kind_t;
    flow : flow_t;
    promote : boolean;
  end;

  reply_kind_t : enum { grant, deny };
  answer_t : record
    reply_valid : boolean;
    reply : reply_kind_t;
    flow : flow_t;
    free : count_t;
  end;

  claim_state_t : enum { idle, pending, sent };

  route_t : record
    link : backbone_t;
    class : class_t;
  end;

  -- The satellite numbers the packets of each queue. Here a number is kept relative to
  -- the queue head (the number less the satellite's count of retired packets), which is
  -- exact while at most DEPTH packets wait and keeps equal states together.
  record_t : record
    valid : boolean;
    link : backbone_t;
    class : class_t;
    number : position_t;
  end;

  flow_state_t : record
    active : boolean;
    hold : array [backbone_t] of boolean;
    release : array [backbone_t] of boolean;
    claim : claim_state_t;
    target : backbone_t;
    promote : boolean;
    route : route_t;
    drain : record_t;
    changed : boolean;       -- route changed since the flow last sent
  end;

  -- The age is not in the hardware: it counts the older unretired packets of the flow
  packet_t : record
    flow : flow_t;
    age : age_t;
  end;

  queue_t : record
    fill : fill_t;
    entry : array [entry_t] of packet_t;
  end;

var
  flows : array [flow_t] of flow_state_t;
  free : array [backbone_t] of count_t;
  holds : array [backbone_t] of array [flow_t] of boolean;

  -- Channel registers, in order along the loop
  satellite_out : array [backbone_t] of request_t;
  backbone_in : array [backbone_t] of request_t;
  backbone_out : array [backbone_t] of answer_t;
  satellite_in : array [backbone_t] of answer_t;

  queue : array [backbone_t] of array [class_t] of queue_t;


function queue_link(q : retire_t) : backbone_t;
begin
  return q / CLASSES;
end;

function queue_class(q : retire_t) : class_t;
begin
  return q % CLASSES;
end;

function outstanding(b : backbone_t) : 0..FLOWS;
var n : 0..FLOWS;
begin
  n := 0;
  for f : flow_t do
    if flows[f].claim != idle & flows[f].target = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function held(b : backbone_t) : count_t;
var n : count_t;
begin
  n := 0;
  for f : flow_t do
    if holds[b][f] then
      n := n + 1;
    end;
  end;
  return n;
end;

function unretired(f : flow_t) : age_t;
var n : age_t;
begin
  n := 0;
  for b : backbone_t do
    for c : class_t do
      for e : entry_t do
        if e < queue[b][c].fill & queue[b][c].entry[e].flow = f then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

procedure queue_claim(f : flow_t; b : backbone_t; promote : boolean);
begin
  assert flows[f].claim = idle "two claims for one flow";
  flows[f].claim := pending;
  flows[f].target := b;
  flows[f].promote := promote;
end;

procedure clear_claim(f : flow_t);
begin
  flows[f].claim := idle;
  undefine flows[f].target;
  undefine flows[f].promote;
end;

procedure give_back(f : flow_t; b : backbone_t);
begin
  flows[f].hold[b] := false;
  flows[f].release[b] := true;
end;


-- Backbone logic on its input register, written to its output register
procedure backbone_cycle(b : backbone_t);
var f : flow_t;
begin
  undefine backbone_out[b];
  backbone_out[b].reply_valid := false;

  if backbone_in[b].valid then
    f := backbone_in[b].flow;
    if backbone_in[b].kind = claim then
      backbone_out[b].reply_valid := true;
      backbone_out[b].flow := f;
      -- A holder would be granted again, but it never claims with its release sent first
      if holds[b][f] then
        error "claim from a flow that holds the token";
      elsif free[b] > 0 then
        holds[b][f] := true;
        free[b] := free[b] - 1;
        backbone_out[b].reply := grant;
      else
        backbone_out[b].reply := deny;
      end;
    elsif holds[b][f] then
      holds[b][f] := false;
      free[b] := free[b] + 1;
    end;
  end;

  backbone_out[b].free := free[b];
end;


-- Satellite: replies seen this cycle
procedure take_reply(b : backbone_t);
var f : flow_t;
begin
  if satellite_in[b].reply_valid then
    f := satellite_in[b].flow;
    alias flow : flows[f] do
      if flow.claim != sent | flow.target != b | flow.hold[b] | flow.release[b] then
        error "reply without a claim outstanding";
      end;
      clear_claim(f);

      if satellite_in[b].reply = grant then
        if !flow.active then
          give_back(f, b);
        elsif b = 1 & flow.hold[0] then
          error "grant on the lower backbone for a flow on the higher one";
        else
          flow.hold[b] := true;
          if b = 0 & flow.hold[1] then
            give_back(f, 1);
          end;
        end;
      elsif flow.active & b = 0 & !flow.hold[1] then
        queue_claim(f, 1, false);
      end;
    end;
  end;
end;


startstate "reset"
begin
  for b : backbone_t do
    free[b] := LIMIT;
    for f : flow_t do
      holds[b][f] := false;
    end;

    undefine satellite_out[b];
    satellite_out[b].valid := false;
    undefine backbone_in[b];
    backbone_in[b].valid := false;
    undefine backbone_out[b];
    backbone_out[b].reply_valid := false;
    backbone_out[b].free := LIMIT;
    undefine satellite_in[b];
    satellite_in[b].reply_valid := false;
    satellite_in[b].free := LIMIT;

    for c : class_t do
      undefine queue[b][c];
      queue[b][c].fill := 0;
    end;
  end;

  for f : flow_t do
    undefine flows[f];
    flows[f].active := false;
    flows[f].claim := idle;
    for b : backbone_t do
      flows[f].hold[b] := false;
      flows[f].release[b] := false;
    end;
    flows[f].route.link := 0;
    flows[f].route.class := 2;
    flows[f].drain.valid := false;
    flows[f].changed := false;
  end;
end;


-- One clock cycle. The activity is that of a window end (unchanged if no window ends),
-- each link takes at most one packet and the root retires at most one packet.
ruleset active0 : boolean; active1 : boolean;
        send0 : boolean; send1 : boolean; retiring : retire_t do
  rule "cycle"
    (!send0 | (!(flows[0].changed & flows[0].drain.valid)
               & queue[flows[0].route.link][flows[0].route.class].fill < DEPTH))
    & (!send1 | (!(flows[1].changed & flows[1].drain.valid)
                 & queue[flows[1].route.link][flows[1].route.class].fill < DEPTH))
    & !(send0 & send1 & flows[0].route.link = flows[1].route.link)
    & (retiring = 2*CLASSES | queue[queue_link(retiring)][queue_class(retiring)].fill > 0)
  ==>
  var active : array [flow_t] of boolean;
      send : array [flow_t] of boolean;
      newly : array [flow_t] of boolean;
      spare : array [backbone_t] of boolean;
      route : route_t;
      old_route : array [flow_t] of route_t;
      chosen : boolean;
      head : packet_t;
      c : class_t;
      link : backbone_t;
  begin
    active[0] := active0;
    active[1] := active1;
    send[0] := send0;
    send[1] := send1;
    for f : flow_t do
      old_route[f] := flows[f].route;
    end;

    -- Root retires one packet, and the satellite learns of it at the edge
    if retiring != 2*CLASSES then
      link := queue_link(retiring);
      c := queue_class(retiring);
      alias q : queue[link][c] do
        head := q.entry[0];
        if head.age != 0 then
          error "packet retired ahead of an older packet of its flow";
        end;
        for bb : backbone_t do
          for cc : class_t do
            for e : entry_t do
              if e < queue[bb][cc].fill & queue[bb][cc].entry[e].flow = head.flow
                 & queue[bb][cc].entry[e].age > 0 then
                queue[bb][cc].entry[e].age := queue[bb][cc].entry[e].age - 1;
              end;
            end;
          end;
        end;
        for f : flow_t do
          if flows[f].drain.valid & flows[f].drain.link = link & flows[f].drain.class = c then
            if flows[f].drain.number = 0 then
              undefine flows[f].drain;
              flows[f].drain.valid := false;
            else
              flows[f].drain.number := flows[f].drain.number - 1;
            end;
          end;
        end;
        for e : entry_t do
          if e + 1 < q.fill then
            q.entry[e] := q.entry[e + 1];
          end;
        end;
        undefine q.entry[q.fill - 1];
        q.fill := q.fill - 1;
      end;
    end;

    -- Packets on the routes held at the start of the cycle
    for f : flow_t do
      if send[f] then
        alias flow : flows[f] do
          alias q : queue[flow.route.link][flow.route.class] do
            q.entry[q.fill].flow := f;
            q.entry[q.fill].age := unretired(f);
            flow.drain.valid := true;
            flow.drain.link := flow.route.link;
            flow.drain.class := flow.route.class;
            flow.drain.number := q.fill;
            q.fill := q.fill + 1;
          end;
        end;
      end;
    end;

    -- Replies from both backbones, then the window end
    for b : backbone_t do
      take_reply(b);
    end;

    for f : flow_t do
      newly[f] := false;
      alias flow : flows[f] do
        if !active[f] then
          if flow.active then
            for b : backbone_t do
              if flow.hold[b] then
                give_back(f, b);
              end;
            end;
            if flow.claim = pending then
              clear_claim(f);
            end;
          end;
          flow.active := false;
        else
          newly[f] := !flow.active;
          flow.active := true;
        end;
      end;
    end;

    -- Claims, against the counts seen this cycle less the claims still unanswered
    for b : backbone_t do
      spare[b] := satellite_in[b].free > outstanding(b);
    end;
    for f : flow_t do
      alias flow : flows[f] do
        if flow.active & flow.claim = idle & !flow.hold[0] then
          if newly[f] then
            if spare[0] then
              queue_claim(f, 0, false);
            else
              queue_claim(f, 1, false);
            end;
          elsif spare[0] then
            queue_claim(f, 0, true);
          elsif !flow.hold[1] & spare[1] then
            queue_claim(f, 1, false);
          end;
        end;
      end;
    end;

    -- Registers along the channel loop, from the satellite end back
    for b : backbone_t do
      satellite_in[b] := backbone_out[b];
      backbone_cycle(b);
      backbone_in[b] := satellite_out[b];

      -- One message per channel and cycle, lowest flow first
      -- Fix: releases go ahead of claims, so a flow's claim never passes its own release
      undefine satellite_out[b];
      satellite_out[b].valid := false;
      chosen := false;
      for f : flow_t do
        if !chosen & flows[f].release[b] then
          satellite_out[b].valid := true;
          satellite_out[b].kind := release;
          satellite_out[b].flow := f;
          flows[f].release[b] := false;
          chosen := true;
        end;
      end;
      for f : flow_t do
        if !chosen & flows[f].claim = pending & flows[f].target = b & !flows[f].release[b] then
          satellite_out[b].valid := true;
          satellite_out[b].kind := claim;
          satellite_out[b].flow := f;
          satellite_out[b].promote := flows[f].promote;
          flows[f].claim := sent;
          chosen := true;
        end;
      end;
    end;

    -- Routes, with the drain wait on any change
    for f : flow_t do
      alias flow : flows[f] do
        route.link := old_route[f].link;
        route.class := 2;
        for b : backbone_t do
          if flow.active & flow.hold[b] then
            route.link := b;
            if f = 0 then
              route.class := 0;
            else
              route.class := 1;
            end;
          end;
        end;

        if route.link != old_route[f].link | route.class != old_route[f].class then
          if flow.changed & !send[f] & flow.drain.valid & flow.drain.link = 0
             & flow.drain.class = 2 & route.link = 0 & route.class != 2 then
            cover "back on the higher backbone before sending, last packet still queued" true;
          end;
          if BUGGY_DRAIN & flow.changed & !send[f] then
            flow.changed := false;
          else
            flow.changed := true;
          end;
        elsif send[f] then
          flow.changed := false;
        end;
        flow.route := route;
      end;
    end;

  end;
end;


invariant "token conservation"
  forall b : backbone_t do free[b] + held(b) = LIMIT end;

invariant "no packet can retire ahead of an older one of its flow"
  forall b : backbone_t do forall c : class_t do
    queue[b][c].fill = 0 | queue[b][c].entry[0].age = 0
  end end;

invariant "drain record names an unretired packet"
  forall f : flow_t do
    !flows[f].drain.valid
    | (queue[flows[f].drain.link][flows[f].drain.class].fill
       > flows[f].drain.number)
  end;

invariant "held token is listed"
  forall b : backbone_t do forall f : flow_t do !flows[f].hold[b] | holds[b][f] end end;

invariant "one route per flow"
  forall f : flow_t do
    !(flows[f].hold[0] & flows[f].hold[1])
    & ((flows[f].route.class = 2) = !(flows[f].active & (flows[f].hold[0] | flows[f].hold[1])))
    & forall b : backbone_t do !flows[f].hold[b] | flows[f].route.link = b end
  end;
