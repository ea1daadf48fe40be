-- Token channels of two satellites and two backbones, one message at a time
-- Left out: window ends that come while claims or releases are still in flight, except a
-- single one that changes one flow. With more of them the run no longer fits five minutes.

const
  FLOWS : 2;
  LIMIT : 1;
  BUGGY_RELEASE : false;
  CHECK_SETTLING : false;

type
  -- Satellite s is link s of both backbones, and backbone 0 is the higher one of both
  satellite_t : 0..1;
  backbone_t : 0..1;
  flow_t : scalarset(FLOWS);
  flag_t : array [flow_t] of boolean;

  -- One over the limit, so that a leaked token fails an invariant rather than a range check
  count_t : 0..LIMIT+1;

  request_kind_t : enum { claim, release };
  request_t : record
    valid : boolean;
    kind : request_kind_t;
    flow : flow_t;
    promote : boolean;
  end;

  reply_kind_t : enum { grant, deny };
  answer_t : record
    evict_valid : boolean;
    evict_flow : flow_t;
    reply_valid : boolean;
    reply : reply_kind_t;
    reply_flow : flow_t;
    free : count_t;
    other : count_t;
  end;

  count_copy_t : record
    free : count_t;
    other : count_t;
  end;

  backbone_state_t : record
    free : count_t;
    holds : array [satellite_t] of flag_t;
  end;

  claim_state_t : enum { idle, queued, sent };

  flow_state_t : record
    active : boolean;
    hold : array [backbone_t] of boolean;
    release : array [backbone_t] of boolean;
    claim : claim_state_t;
    target : backbone_t;
    promote : boolean;
    -- Not in the satellite: set from a release to its acceptance or to the evict
    -- that crossed it, so that an evict nobody expects is caught
    released : array [backbone_t] of boolean;
  end;

var
  backbone : array [backbone_t] of backbone_state_t;
  flows : array [satellite_t] of array [flow_t] of flow_state_t;
  copy : array [satellite_t] of array [backbone_t] of count_copy_t;
  request : array [satellite_t] of array [backbone_t] of request_t;
  answer : array [satellite_t] of array [backbone_t] of answer_t;

  -- A window end came while an exchange was in flight, and it has not settled yet
  overlapped : boolean;


-- Backbone side

function link_holders(b : backbone_t; s : satellite_t) : count_t;
var n : count_t;
begin
  n := 0;
  for f : flow_t do
    if backbone[b].holds[s][f] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Only link 0 uses the other link's count
function other_count(b : backbone_t; s : satellite_t) : count_t;
begin
  if s = 0 then
    return link_holders(b, 1);
  end;
  return 0;
end;

procedure put_reply(s : satellite_t; b : backbone_t; kind : reply_kind_t; f : flow_t);
begin
  answer[s][b].reply_valid := true;
  answer[s][b].reply := kind;
  answer[s][b].reply_flow := f;
end;

-- Stamp a written answer with the counts after this step
procedure stamp(s : satellite_t; b : backbone_t);
begin
  answer[s][b].free := backbone[b].free;
  answer[s][b].other := other_count(b, s);
end;

procedure clear_answer(s : satellite_t; b : backbone_t);
begin
  undefine answer[s][b];
  answer[s][b].evict_valid := false;
  answer[s][b].reply_valid := false;
end;

procedure clear_request(s : satellite_t; b : backbone_t);
begin
  undefine request[s][b];
  request[s][b].valid := false;
end;


-- Satellite side

function outstanding(s : satellite_t; b : backbone_t) : 0..FLOWS;
var n : 0..FLOWS;
begin
  n := 0;
  for f : flow_t do
    if flows[s][f].claim != idle & flows[s][f].target = b then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Link 1 cannot evict, so its promotion mark is cleared to avoid duplicate states
procedure queue_claim(s : satellite_t; f : flow_t; b : backbone_t; promote : boolean);
begin
  assert flows[s][f].claim = idle "two claims for one flow";
  flows[s][f].claim := queued;
  flows[s][f].target := b;
  flows[s][f].promote := promote & s = 0;
end;

procedure clear_claim(s : satellite_t; f : flow_t);
begin
  flows[s][f].claim := idle;
  undefine flows[s][f].target;
  undefine flows[s][f].promote;
end;

procedure give_back(s : satellite_t; f : flow_t; b : backbone_t);
begin
  flows[s][f].hold[b] := false;
  flows[s][f].release[b] := true;
  flows[s][f].released[b] := true;
end;

-- Every flow decides against the counts as they stood at the start of the step,
-- so two flows that activate together can both go for the same free token.
procedure decide(s : satellite_t; newly : flag_t);
var spare : array [backbone_t] of boolean;
begin
  for b : backbone_t do
    spare[b] := copy[s][b].free > outstanding(s, b);
  end;

  for f : flow_t do
    alias flow : flows[s][f] do
      if flow.active & flow.claim = idle & !flow.hold[0] then
        if newly[f] then
          if spare[0] | copy[s][0].other > 0 then
            if !spare[0] then
              cover "claim against the lower-priority satellite's token" true;
            end;
            queue_claim(s, f, 0, false);
          else
            queue_claim(s, f, 1, false);
          end;
        elsif spare[0] then
          queue_claim(s, f, 0, true);

        -- Fix: a flow below a backbone also claims it when the count shows the other's tokens
        elsif copy[s][0].other > 0 then
          queue_claim(s, f, 0, false);
        elsif !flow.hold[1] & (spare[1] | copy[s][1].other > 0) then
          queue_claim(s, f, 1, false);
        end;
      end;
    end;
  end;
end;

procedure no_flows(var flags : flag_t);
begin
  for f : flow_t do
    flags[f] := false;
  end;
end;

procedure deactivate(s : satellite_t; f : flow_t);
begin
  for b : backbone_t do
    if flows[s][f].hold[b] then
      give_back(s, f, b);
    end;
  end;

  -- A sent claim stays outstanding, and its grant is given back on arrival
  if flows[s][f].claim = queued then
    clear_claim(s, f);
  end;
  flows[s][f].active := false;
end;

procedure take_evict(s : satellite_t; b : backbone_t; f : flow_t);
begin
  alias flow : flows[s][f] do
    if flow.hold[b] then
      assert flow.active "inactive flow holds a token";
      flow.hold[b] := false;
      if b = 0 then
        if flow.claim != idle then
          error "flow on its higher backbone has a claim outstanding";
        end;
        queue_claim(s, f, 1, false);
      end;
    elsif flow.released[b] then
      cover "evict crossed a release" true;
      flow.released[b] := false;
    else
      error "evict for a flow that neither holds nor released the token";
    end;
  end;
end;

procedure take_reply(s : satellite_t; b : backbone_t; kind : reply_kind_t; f : flow_t);
begin
  alias flow : flows[s][f] do
    if flow.claim != sent | flow.target != b then
      error "reply without a claim outstanding";
    end;
    if flow.hold[b] | flow.release[b] then
      error "reply for a token the flow holds or is giving back";
    end;
    clear_claim(s, f);

    if kind = grant then
      flow.released[b] := false;
      if !flow.active then
        cover "grant for a flow gone inactive" true;
        give_back(s, f, b);
      elsif b = 1 & flow.hold[0] then
        error "grant on the lower backbone for a flow on the higher one";
      else
        flow.hold[b] := true;
        if b = 0 & flow.hold[1] then
          cover "promotion granted" true;
          give_back(s, f, 1);
        end;
      end;
    elsif flow.active & b = 0 & !flow.hold[1] then
      queue_claim(s, f, 1, false);
    elsif flow.active & !flow.hold[0] & !flow.hold[1] then
      cover "denied at both backbones" true;
    end;
  end;
end;

function in_flight() : boolean;
begin
  return exists s : satellite_t do
    (exists b : backbone_t do
       request[s][b].valid | answer[s][b].evict_valid | answer[s][b].reply_valid
     end)
    | (exists f : flow_t do
         flows[s][f].claim != idle | flows[s][f].release[0] | flows[s][f].release[1]
       end)
  end;
end;

function settled() : boolean;
begin
  return !in_flight()
    & forall s : satellite_t do forall b : backbone_t do
        copy[s][b].free = backbone[b].free & copy[s][b].other = other_count(b, s)
      end end;
end;

procedure step_done();
begin
  if overlapped & !in_flight() then
    overlapped := false;
  end;
end;


startstate "reset"
begin
  for b : backbone_t do
    backbone[b].free := LIMIT;
    for s : satellite_t do
      for f : flow_t do
        backbone[b].holds[s][f] := false;
      end;
    end;
  end;

  for s : satellite_t do
    for b : backbone_t do
      clear_request(s, b);
      clear_answer(s, b);
      copy[s][b].free := LIMIT;
      copy[s][b].other := 0;
    end;
    for f : flow_t do
      undefine flows[s][f];
      flows[s][f].active := false;
      flows[s][f].claim := idle;
      for b : backbone_t do
        flows[s][f].hold[b] := false;
        flows[s][f].release[b] := false;
        flows[s][f].released[b] := false;
      end;
    end;
  end;

  overlapped := false;
end;


-- Window end, at both satellites at once: none, one or both flows of each change activity
procedure mark(s : satellite_t; f : flow_t; changes : 0..2);
var newly : flag_t;
begin
  for g : flow_t do
    newly[g] := false;
    if changes = 2 | (changes = 1 & g = f) then
      if flows[s][g].active then
        deactivate(s, g);
      else
        flows[s][g].active := true;
        newly[g] := true;
      end;
    end;
  end;
  decide(s, newly);
end;

ruleset f0 : flow_t; changes0 : 0..2; f1 : flow_t; changes1 : 0..2 do
  rule "window end"
    changes0 + changes1 > 0
    & (!in_flight() | (!overlapped & changes0 + changes1 = 1))
  ==>
  begin
    overlapped := in_flight();
    mark(0, f0, changes0);
    mark(1, f1, changes1);
  end;
end;


-- Satellite output
-- Fix: a flow's release leaves ahead of its own later claim on the same channel
ruleset s : satellite_t; b : backbone_t; f : flow_t do
  rule "satellite sends"
    !request[s][b].valid
    & (flows[s][f].release[b] | (flows[s][f].claim = queued & flows[s][f].target = b))
  ==>
  begin
    request[s][b].valid := true;
    request[s][b].flow := f;
    if flows[s][f].release[b] then
      if flows[s][f].claim = queued & flows[s][f].target = b then
        cover "release sent ahead of a claim of the same flow" true;
      end;
      request[s][b].kind := release;
      flows[s][f].release[b] := false;
    else
      request[s][b].kind := claim;
      request[s][b].promote := flows[s][f].promote;
      flows[s][f].claim := sent;
    end;
  end;
end;


-- Backbone: one message from one link. An eviction waits for an empty register on
-- link 1, so that the evict cannot pass a reply made before it.
ruleset b : backbone_t; s : satellite_t do
  rule "backbone handles"
    request[s][b].valid
    & (request[s][b].kind = release
       | (!answer[s][b].reply_valid
          & (s = 1 | request[s][b].promote | backbone[b].free > 0
             | !(exists g : flow_t do backbone[b].holds[1][g] end)
             | (!answer[1][b].evict_valid & !answer[1][b].reply_valid))))
  ==>
  var f : flow_t;
      evicted : boolean;
  begin
    f := request[s][b].flow;

    if request[s][b].kind = claim then
      -- A holder would be granted again, but it never claims with its release sent first
      if backbone[b].holds[s][f] then
        error "claim from a flow that holds the token";
      elsif backbone[b].free > 0 then
        backbone[b].holds[s][f] := true;
        backbone[b].free := backbone[b].free - 1;
        put_reply(s, b, grant, f);
      elsif s = 0 & !request[s][b].promote & link_holders(b, 1) > 0 then
        -- With one token there is one link-1 holder, so flow order does not arise
        evicted := false;
        for g : flow_t do
          if !evicted & backbone[b].holds[1][g] then
            cover "eviction" true;
            backbone[b].holds[1][g] := false;
            answer[1][b].evict_valid := true;
            answer[1][b].evict_flow := g;
            evicted := true;
          end;
        end;
        backbone[b].holds[s][f] := true;
        stamp(1, b);
        put_reply(s, b, grant, f);
      else
        put_reply(s, b, deny, f);
      end;
      stamp(s, b);

    elsif backbone[b].holds[s][f] then
      backbone[b].holds[s][f] := false;
      backbone[b].free := backbone[b].free + 1;
      flows[s][f].released[b] := false;
    else
      cover "release from a non-holder" true;
      if BUGGY_RELEASE then
        backbone[b].free := backbone[b].free + 1;
      end;
    end;

    clear_request(s, b);
    step_done();
  end;
end;


-- Satellite input: evict before reply, as the backbone made them
ruleset s : satellite_t; b : backbone_t do
  rule "satellite takes answer"
    answer[s][b].evict_valid | answer[s][b].reply_valid
  ==>
  var none : flag_t;
  begin
    if answer[s][b].evict_valid then
      take_evict(s, b, answer[s][b].evict_flow);
    end;
    if answer[s][b].reply_valid then
      take_reply(s, b, answer[s][b].reply, answer[s][b].reply_flow);
    end;
    copy[s][b].free := answer[s][b].free;
    copy[s][b].other := answer[s][b].other;
    clear_answer(s, b);
    no_flows(none);
    decide(s, none);
    step_done();
  end;
end;

-- A count never overtakes an answer on its own channel
ruleset s : satellite_t; b : backbone_t do
  rule "satellite takes count"
    !answer[s][b].evict_valid & !answer[s][b].reply_valid
    & (copy[s][b].free != backbone[b].free | copy[s][b].other != other_count(b, s))
  ==>
  var none : flag_t;
  begin
    copy[s][b].free := backbone[b].free;
    copy[s][b].other := other_count(b, s);
    no_flows(none);
    decide(s, none);
  end;
end;


-- Token tables

invariant "one holder per token"
  forall b : backbone_t do link_holders(b, 0) + link_holders(b, 1) <= LIMIT end;

invariant "token conservation"
  forall b : backbone_t do
    backbone[b].free + link_holders(b, 0) + link_holders(b, 1) = LIMIT
  end;

-- Backbone and satellite views. A holder that a backbone lists is held in the
-- satellite's view, or its grant is on the way back, or its release is queued or sent.
invariant "listed holder is known to its satellite"
  forall b : backbone_t do forall s : satellite_t do forall f : flow_t do
    !backbone[b].holds[s][f] | flows[s][f].hold[b] | flows[s][f].release[b]
    | (answer[s][b].reply_valid & answer[s][b].reply = grant & answer[s][b].reply_flow = f)
    | (request[s][b].valid & request[s][b].kind = release & request[s][b].flow = f)
  end end end;

invariant "held token is listed unless an evict is on its way"
  forall b : backbone_t do forall s : satellite_t do forall f : flow_t do
    !flows[s][f].hold[b] | backbone[b].holds[s][f]
    | (answer[s][b].evict_valid & answer[s][b].evict_flow = f)
  end end end;

invariant "claim accounted once"
  forall s : satellite_t do forall b : backbone_t do forall f : flow_t do
    (flows[s][f].claim = sent & flows[s][f].target = b)
    = ((request[s][b].valid & request[s][b].kind = claim & request[s][b].flow = f)
       | (answer[s][b].reply_valid & answer[s][b].reply_flow = f))
  end end end;

-- Routes. The route link is the token held, so a flow never believes it holds two.
invariant "one route per flow"
  forall s : satellite_t do forall f : flow_t do
    !(flows[s][f].hold[0] & flows[s][f].hold[1])
    & (flows[s][f].active | (!flows[s][f].hold[0] & !flows[s][f].hold[1]))
  end end;

-- Both backbones list a flow only while one entry is on its way out: a release of it is
-- queued or sent, or the flow holds its lower token and the grant of its promotion is
-- on the way back.
invariant "two tokens only during a change"
  forall s : satellite_t do forall f : flow_t do
    !(backbone[0].holds[s][f] & backbone[1].holds[s][f])
    | flows[s][f].release[0] | flows[s][f].release[1]
    | (exists b : backbone_t do
         request[s][b].valid & request[s][b].kind = release & request[s][b].flow = f
       end)
    | (flows[s][f].hold[1] & answer[s][0].reply_valid & answer[s][0].reply = grant
       & answer[s][0].reply_flow = f)
  end end;

cover "two tokens while the higher one goes back"
  exists s : satellite_t do exists f : flow_t do
    backbone[0].holds[s][f] & backbone[1].holds[s][f]
    & (flows[s][f].release[0]
       | (request[s][0].valid & request[s][0].kind = release & request[s][0].flow = f))
  end end;

cover "two tokens while a promotion grant is on its way"
  exists s : satellite_t do exists f : flow_t do
    backbone[0].holds[s][f] & backbone[1].holds[s][f] & flows[s][f].hold[1]
    & answer[s][0].reply_valid & answer[s][0].reply = grant & answer[s][0].reply_flow = f
  end end;

-- Progress. Once every exchange has settled, an active
-- flow is on its higher backbone, or on its lower one with the higher one full, or
-- without a token with both full.
invariant "no active flow waits while a token it can use is free"
  !settled()
  | forall s : satellite_t do forall f : flow_t do
      !flows[s][f].active | flows[s][f].hold[0]
      | (backbone[0].free = 0 & (flows[s][f].hold[1] | backbone[1].free = 0))
    end end;

-- Once settled, no active flow of the higher-priority satellite sits below a backbone
-- on which the other satellite holds a token
invariant "priority holds once settled"
  !settled()
  | forall f : flow_t do
      !flows[0][f].active | flows[0][f].hold[0]
      | (!(exists g : flow_t do backbone[0].holds[1][g] end)
         & (flows[0][f].hold[1] | !(exists g : flow_t do backbone[1].holds[1][g] end)))
    end;

-- Off by default: rumur's liveness pass more than doubles the run time
liveness "exchanges settle"
  !CHECK_SETTLING | settled();
