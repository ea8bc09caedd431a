-- Scoter-RTR link credits and output-VC ownership, two inputs into one output

const
  INPUTS: 2;
  VCS: 2;
  Q: 2;
  FLITS: 2;
  MAX_PACKETS: 2;

  -- Every node leaves reset at most SKEW cycles after the first one. A node's
  -- first credit reaches its partner no earlier than CREDIT_DELAY cycles after
  -- the node itself left reset, one cycle of link included.
  SKEW: 2;
  CREDIT_DELAY: 3;

type
  input_t: 0..INPUTS-1;
  vc_t: 0..VCS-1;
  count_t: 0..Q;
  index_t: 0..FLITS-1;
  packet_t: 0..MAX_PACKETS;
  clock_t: 0..SKEW;
  node_t: enum { UPSTREAM0, UPSTREAM1, ROUTER, DOWNSTREAM };

  flit_t: record
    source: input_t;
    packet: packet_t;
    index: index_t;
  end;

  queue_t: record
    slot: array [0..Q-1] of flit_t;
    count: count_t;
  end;

var
  -- reset release
  clock: clock_t;
  resets_left: 0..1;
  in_reset: array [node_t] of boolean;
  timer: array [node_t] of 0..CREDIT_DELAY;

  -- upstream senders
  send_credit: array [input_t] of array [vc_t] of count_t;
  sent: array [input_t] of array [vc_t] of packet_t;
  next_index: array [input_t] of array [vc_t] of index_t;
  link_in: array [input_t] of array [vc_t] of queue_t;

  -- router
  buffer: array [input_t] of array [vc_t] of queue_t;
  owed: array [input_t] of array [vc_t] of count_t;
  out_credit: array [vc_t] of count_t;
  locked: array [vc_t] of boolean;
  owner: array [vc_t] of input_t;
  link_out: array [vc_t] of queue_t;

  -- downstream input
  down_buffer: array [vc_t] of queue_t;
  down_owed: array [vc_t] of count_t;

  -- scoreboard at the downstream input
  open: array [vc_t] of boolean;
  open_source: array [vc_t] of input_t;
  open_index: array [vc_t] of index_t;
  expected: array [input_t] of array [vc_t] of packet_t;


-- Input 0 sends two packets on VC 0 so that order within a VC is checked.
-- Both inputs send on VC 0 so that two heads meet at one output VC, and input
-- 1 also sends on VC 1, which must pass while VC 0 is held.
function budget(p: input_t; v: vc_t): packet_t;
begin
  if p = 0 & v = 0 then
    return 2;
  end;
  if p = 1 then
    return 1;
  end;
  return 0;
end;

function upstream(p: input_t): node_t;
begin
  if p = 0 then
    return UPSTREAM0;
  end;
  return UPSTREAM1;
end;

function returns_credits(n: node_t): boolean;
begin
  return !in_reset[n] & timer[n] = 0;
end;

function waiting(): boolean;
begin
  return exists n: node_t do in_reset[n] | timer[n] > 0 endexists;
end;

-- output VC lock
function candidate(p: input_t; v: vc_t): boolean;
begin
  if locked[v] then
    return owner[v] = p;
  end;
  return true;
end;

function finished(): boolean;
begin
  for p: input_t do
    for v: vc_t do
      if expected[p][v] != budget(p, v) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure push(var q: queue_t; f: flit_t);
begin
  assert q.count < Q "queue overflow";
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t; var f: flit_t);
begin
  assert q.count > 0 "queue underflow";
  f := q.slot[0];
  for i: 1..Q-1 do
    q.slot[i-1] := q.slot[i];
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure empty(var q: queue_t);
begin
  q.count := 0;
  undefine q.slot;
end;

-- whole mesh in reset
procedure reset_all();
begin
  clock := 0;
  for n: node_t do
    in_reset[n] := true;
    timer[n] := 0;
  end;
  timer[ROUTER] := CREDIT_DELAY;
  timer[DOWNSTREAM] := CREDIT_DELAY;

  for p: input_t do
    for v: vc_t do
      send_credit[p][v] := 0;
      empty(link_in[p][v]);
      empty(buffer[p][v]);
      owed[p][v] := Q;
    end;
  end;

  for v: vc_t do
    out_credit[v] := 0;
    locked[v] := false;
    undefine owner[v];
    empty(link_out[v]);
    empty(down_buffer[v]);
    down_owed[v] := Q;
    open[v] := false;
    undefine open_source[v];
    undefine open_index[v];
  end;

  -- A packet cut off by the reset is lost, and its sender goes on with the next one.
  for p: input_t do
    for v: vc_t do
      if next_index[p][v] != 0 then
        sent[p][v] := sent[p][v] + 1;
        next_index[p][v] := 0;
      end;
      expected[p][v] := sent[p][v];
    end;
  end;
end;


startstate "reset released"
begin
  resets_left := 1;
  for p: input_t do
    for v: vc_t do
      sent[p][v] := 0;
      next_index[p][v] := 0;
    end;
  end;
  reset_all();
end;


-- reset release
ruleset n: node_t do
  rule "node leaves reset"
    in_reset[n]
  ==>
  begin
    in_reset[n] := false;
  end;
end;

-- Nodes still in reset hold the clock at SKEW until they leave it.
rule "cycle passes"
  waiting() & !(clock = SKEW & exists n: node_t do in_reset[n] endexists)
==>
begin
  if clock < SKEW then
    clock := clock + 1;
  end;
  for n: node_t do
    if !in_reset[n] & timer[n] > 0 then
      timer[n] := timer[n] - 1;
    end;
  end;
end;

rule "mesh reset in mid-traffic"
  resets_left > 0 & !waiting() & !finished()
==>
begin
  resets_left := resets_left - 1;
  reset_all();
end;


-- upstream link
ruleset p: input_t; v: vc_t do
  rule "sender sends a flit"
    !in_reset[upstream(p)] & send_credit[p][v] > 0 & sent[p][v] < budget(p, v)
  ==>
  var f: flit_t;
  begin
    f.source := p;
    f.packet := sent[p][v];
    f.index := next_index[p][v];
    push(link_in[p][v], f);
    send_credit[p][v] := send_credit[p][v] - 1;
    if f.index = FLITS-1 then
      sent[p][v] := sent[p][v] + 1;
      next_index[p][v] := 0;
    else
      next_index[p][v] := f.index + 1;
    end;
  end;

  rule "flit reaches the router"
    link_in[p][v].count > 0
  ==>
  var f: flit_t;
  begin
    pop(link_in[p][v], f);
    if in_reset[ROUTER] then
      error "flit reaches the router in reset";
    end;
    if buffer[p][v].count = Q then
      error "flit reaches the router without a credit";
    end;
    push(buffer[p][v], f);
  end;

  rule "router returns a credit"
    owed[p][v] > 0 & returns_credits(ROUTER)
  ==>
  begin
    if in_reset[upstream(p)] then
      error "credit reaches a sender in reset";
    end;
    if send_credit[p][v] = Q then
      error "sender holds more than Q credits";
    end;
    owed[p][v] := owed[p][v] - 1;
    send_credit[p][v] := send_credit[p][v] + 1;
  end;
end;


-- allocation
ruleset p: input_t; v: vc_t; k: 1..Q do
  rule "allocator grants flits"
    !in_reset[ROUTER] & buffer[p][v].count >= k & out_credit[v] >= k & candidate(p, v)
  ==>
  var f: flit_t;
  begin
    for i := 1 to k do
      pop(buffer[p][v], f);
      push(link_out[v], f);
      out_credit[v] := out_credit[v] - 1;
      owed[p][v] := owed[p][v] + 1;
      if f.index = FLITS-1 then
        locked[v] := false;
        undefine owner[v];
      else
        locked[v] := true;
        owner[v] := p;
      end;
    end;
  end;
end;


-- downstream link
ruleset v: vc_t do
  rule "flit reaches the downstream input"
    link_out[v].count > 0
  ==>
  var f: flit_t;
  begin
    pop(link_out[v], f);
    if in_reset[DOWNSTREAM] then
      error "flit reaches the downstream input in reset";
    end;
    if down_buffer[v].count = Q then
      error "flit reaches the downstream input without a credit";
    end;

    if open[v] then
      if f.source != open_source[v] then
        error "two packets interleaved on one output VC";
      end;
      if f.index != open_index[v] | f.packet != expected[f.source][v] then
        error "flit out of order within its packet";
      end;
    else
      if f.index != 0 then
        error "body flit without its head";
      end;
      if f.packet != expected[f.source][v] then
        error "packet out of order within its VC";
      end;
    end;

    if f.index = FLITS-1 then
      open[v] := false;
      undefine open_source[v];
      undefine open_index[v];
      expected[f.source][v] := expected[f.source][v] + 1;
    else
      open[v] := true;
      open_source[v] := f.source;
      open_index[v] := f.index + 1;
    end;
    push(down_buffer[v], f);
  end;

  rule "downstream drains a flit"
    !in_reset[DOWNSTREAM] & down_buffer[v].count > 0
  ==>
  var f: flit_t;
  begin
    pop(down_buffer[v], f);
    down_owed[v] := down_owed[v] + 1;
  end;

  rule "downstream returns a credit"
    down_owed[v] > 0 & returns_credits(DOWNSTREAM)
  ==>
  begin
    if in_reset[ROUTER] then
      error "credit reaches the router in reset";
    end;
    if out_credit[v] = Q then
      error "router holds more than Q credits";
    end;
    down_owed[v] := down_owed[v] - 1;
    out_credit[v] := out_credit[v] + 1;
  end;
end;

-- Keeps the finished state from counting as a deadlock.
rule "traffic finished"
  finished()
==>
begin
end;


-- credits
invariant "upstream credits conserved"
  forall p: input_t do forall v: vc_t do
    send_credit[p][v] + link_in[p][v].count + buffer[p][v].count + owed[p][v] = Q
  endforall endforall;

invariant "downstream credits conserved"
  forall v: vc_t do
    out_credit[v] + link_out[v].count + down_buffer[v].count + down_owed[v] = Q
  endforall;
