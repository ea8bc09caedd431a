-- Scoter-RTR switch allocator pipeline, cycle by cycle, two inputs into one output

const
  INPUTS: 2;
  VCS: 2;
  LANES: 2;
  Q: 2;
  DEPTH: 2;
  MAX_FLITS: 3;

type
  input_t: 0..INPUTS-1;
  vc_t: 0..VCS-1;
  lane_t: 0..LANES-1;
  grant_t: 0..LANES;
  credit_t: 0..Q;
  window_t: 0..DEPTH;
  flit_t: 0..MAX_FLITS;
  age_t: 0..2;

  request_t: record
    count: flit_t;
    tail: boolean;
  end;

  lane_reg_t: record
    valid: boolean;
    vc: vc_t;
    index: flit_t;
  end;

  select_t: record
    valid: boolean;
    source: input_t;
    lane: lane_t;
  end;

var
  -- input partitions
  arrived: array [input_t] of array [vc_t] of flit_t;
  taken: array [input_t] of array [vc_t] of flit_t;
  in_window: array [input_t] of array [vc_t] of window_t;
  request: array [input_t] of array [vc_t] of request_t;
  win_add: array [input_t] of array [vc_t] of window_t;
  lane: array [input_t] of array [lane_t] of lane_reg_t;

  -- AI and KC registers
  ai: array [input_t] of array [vc_t] of request_t;
  kc_request: array [input_t] of array [vc_t] of request_t;
  kc_valid: array [vc_t] of boolean;
  kc_candidate: array [vc_t] of input_t;
  kc_locked: array [vc_t] of boolean;
  kc_owner: array [vc_t] of input_t;
  kc_dry: array [vc_t] of boolean;
  kc_lanes: array [input_t] of array [vc_t] of grant_t;
  rotate: array [input_t] of vc_t;

  -- allocator state
  credit: array [vc_t] of credit_t;
  window: array [input_t] of array [vc_t] of window_t;
  inflight: array [input_t] of array [vc_t] of array [age_t] of grant_t;
  locked: array [vc_t] of boolean;
  owner: array [vc_t] of input_t;

  -- SA and XS registers, one grant per output VC
  sa_source: array [vc_t] of input_t;
  sa_count: array [vc_t] of grant_t;
  sa_start: array [vc_t] of grant_t;
  select: array [lane_t] of select_t;

  -- downstream input and its credits
  down: array [vc_t] of credit_t;
  return_link: array [vc_t] of credit_t;
  return_reg: array [vc_t] of credit_t;

  -- scoreboard
  open: array [vc_t] of boolean;
  open_source: array [vc_t] of input_t;
  delivered: array [input_t] of array [vc_t] of flit_t;

  -- traffic of the coming edge, chosen ahead of it
  drain_next: 0..3;
  chosen_traffic: boolean;


-- Input 0 VC 0 carries a one-flit packet and then a two-flit packet, so the
-- second head follows a tail closely. Input 1 VC 0 carries a two-flit packet
-- for the same output VC, and input 0 VC 1 a two-flit packet that competes
-- with input 0 VC 0 for the input's lanes. Every flit is in the buffer from
-- the start.
function flits(p: input_t; v: vc_t): flit_t;
begin
  if p = 1 & v = 1 then
    return 0;
  end;
  if p = 0 & v = 0 then
    return 3;
  end;
  return 2;
end;

function is_tail(p: input_t; v: vc_t; i: flit_t): boolean;
begin
  if p = 0 & v = 0 & i = 0 then
    return true;
  end;
  return i = flits(p, v) - 1;
end;

function head_next(p: input_t; v: vc_t): boolean;
begin
  if taken[p][v] = 0 then
    return true;
  end;
  return is_tail(p, v, taken[p][v] - 1);
end;

function min(a: flit_t; b: flit_t): flit_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function pending(p: input_t; v: vc_t): flit_t;
var sum: flit_t;
begin
  sum := 0;
  for age: age_t do
    sum := sum + inflight[p][v][age];
  end;
  assert kc_request[p][v].count >= sum "in-flight grants exceed the request";
  return kc_request[p][v].count - sum;
end;

function lock_free_or_own(p: input_t; v: vc_t): boolean;
begin
  if locked[v] then
    return owner[v] = p;
  end;
  return true;
end;

-- SA drops a candidate whose output VC lock changed after KC read it.
function lock_changed(v: vc_t): boolean;
begin
  if locked[v] != kc_locked[v] then
    return true;
  end;
  if locked[v] then
    return owner[v] != kc_owner[v];
  end;
  return false;
end;

function finished(): boolean;
begin
  for p: input_t do
    for v: vc_t do
      if delivered[p][v] != flits(p, v) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- flits that input q could add to its windows at this edge
function refill_room(q: input_t): 0..VCS*MAX_FLITS;
var
  room: 0..VCS*MAX_FLITS;
  reads: grant_t;
begin
  room := 0;
  for u: vc_t do
    reads := 0;
    if sa_count[u] > 0 then
      if sa_source[u] = q then
        reads := sa_count[u];
      end;
    end;
    room := room + min(DEPTH - (in_window[q][u] - reads + win_add[q][u]),
                       arrived[q][u] - taken[q][u] - in_window[q][u] - win_add[q][u]);
  end;
  return room;
end;

-- Choices that would change nothing are refused, so no state is reached twice.
function valid_traffic(drain: 0..3): boolean;
begin
  for u: vc_t do
    if (drain >> u) % 2 = 1 & down[u] = 0 then
      return false;
    end;
  end;
  return true;
end;

function valid_choice(refill: 0..3; pick: 0..3; first: vc_t): boolean;
begin
  for q: input_t do
    if (refill >> q) % 2 = 1 & refill_room(q) = 0 then
      return false;
    end;
  end;
  for u: vc_t do
    if (pick >> u) % 2 = 1 & (locked[u] | ai[0][u].count = 0 | ai[1][u].count = 0) then
      return false;
    end;
  end;
  if first = 1 & !(kc_valid[0] & kc_valid[1]) then
    return false;
  end;
  return true;
end;

function in_lanes(u: vc_t): grant_t;
var n: grant_t;
begin
  n := 0;
  for q: input_t do
    for l: lane_t do
      if lane[q][l].valid then
        if lane[q][l].vc = u then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;


startstate "after reset"
begin
  for p: input_t do
    for v: vc_t do
      arrived[p][v] := flits(p, v);
      taken[p][v] := 0;
      in_window[p][v] := 0;
      request[p][v].count := 0;
      request[p][v].tail := false;
      win_add[p][v] := 0;
      ai[p][v] := request[p][v];
      kc_request[p][v] := request[p][v];
      kc_lanes[p][v] := 0;
      window[p][v] := 0;
      for age: age_t do
        inflight[p][v][age] := 0;
      end;
      delivered[p][v] := 0;
    end;
    for l: lane_t do
      lane[p][l].valid := false;
      undefine lane[p][l].vc;
      undefine lane[p][l].index;
    end;
    rotate[p] := 0;
  end;

  for v: vc_t do
    kc_valid[v] := false;
    undefine kc_candidate[v];
    kc_locked[v] := false;
    undefine kc_owner[v];
    kc_dry[v] := false;
    credit[v] := Q;
    locked[v] := false;
    undefine owner[v];
    undefine sa_source[v];
    sa_count[v] := 0;
    undefine sa_start[v];
    down[v] := 0;
    return_link[v] := 0;
    return_reg[v] := 0;
    open[v] := false;
    undefine open_source[v];
  end;

  for s: lane_t do
    select[s].valid := false;
    undefine select[s].source;
    undefine select[s].lane;
  end;
  chosen_traffic := false;
  undefine drain_next;
end;


-- Each edge takes two rules: the downstream drain is chosen first, then the
-- bank conflicts that delay refills and the rank keys, and the edge is taken.
ruleset drain: 0..3 do
  rule "traffic"
    !chosen_traffic & !finished() & valid_traffic(drain)
  ==>
  begin
    drain_next := drain;
    chosen_traffic := true;
  end;
end;

ruleset refill: 0..3; pick: 0..3; first: vc_t do
  rule "edge"
    chosen_traffic & valid_choice(refill, pick, first)
  ==>
  var
    next_credit: array [vc_t] of credit_t;
    next_window: array [input_t] of array [vc_t] of window_t;
    next_locked: array [vc_t] of boolean;
    next_owner: array [vc_t] of input_t;
    grant: array [vc_t] of grant_t;
    start: array [vc_t] of grant_t;
    used: grant_t;
    offer: flit_t;
    p: input_t;
    v: vc_t;
    base: grant_t;
    want: flit_t;
    left: grant_t;
    flit: lane_reg_t;
    add: array [input_t] of array [vc_t] of window_t;
    room: flit_t;
    chosen: array [vc_t] of input_t;
    drain: 0..3;
  begin
    drain := drain_next;
    undefine drain_next;
    chosen_traffic := false;

    -- SA: pick and state update, in rank order
    used := 0;
    for rank: 0..VCS-1 do
      v := (first + rank) % VCS;
      grant[v] := 0;
      undefine start[v];
      undefine chosen[v];
      if kc_valid[v] then
        p := kc_candidate[v];
        chosen[v] := p;
        if !lock_changed(v) then
          offer := min(min(min(LANES, pending(p, v)), window[p][v]), min(credit[v], kc_lanes[p][v]));
          grant[v] := min(offer, LANES - used);
          start[v] := used;
          used := used + grant[v];
        end;
      end;
    end;

    -- ready VC left without lanes by a VC of its input that has no credits
    for u: vc_t do
      if kc_valid[u] & !lock_changed(u) & kc_lanes[kc_candidate[u]][u] = 0 then
        p := kc_candidate[u];
        if min(min(LANES, pending(p, u)), min(window[p][u], credit[u])) > 0 & used < LANES then
          for w: vc_t do
            if w != u & kc_lanes[p][w] > 0 & kc_dry[w] & credit[w] = 0 then
              error "VC without credits holds lanes that another VC of its input needs";
            end;
          end;
        end;
      end;
    end;

    for u: vc_t do
      next_credit[u] := credit[u] + return_reg[u] - grant[u];
      next_locked[u] := locked[u];
      undefine next_owner[u];
      if locked[u] then
        next_owner[u] := owner[u];
      end;
    end;
    for q: input_t do
      for u: vc_t do
        next_window[q][u] := window[q][u] + win_add[q][u];
      end;
    end;
    for u: vc_t do
      if grant[u] > 0 then
        p := chosen[u];
        assert grant[u] <= credit[u] "grant beyond credits";
        assert grant[u] <= window[p][u] "grant beyond the window count";
        next_window[p][u] := next_window[p][u] - grant[u];
        if grant[u] = pending(p, u) & kc_request[p][u].tail then
          next_locked[u] := false;
          undefine next_owner[u];
        else
          next_locked[u] := true;
          next_owner[u] := p;
        end;
      end;
    end;

    -- KC: candidates, rank, lane split, from the state before this edge
    for u: vc_t do
      kc_locked[u] := locked[u];
      undefine kc_owner[u];
      kc_dry[u] := credit[u] = 0;
      if locked[u] then
        kc_owner[u] := owner[u];
        kc_valid[u] := true;
        kc_candidate[u] := owner[u];
      elsif ai[0][u].count > 0 & ai[1][u].count > 0 then
        kc_valid[u] := true;
        kc_candidate[u] := (pick >> u) % 2;
      elsif ai[0][u].count > 0 | ai[1][u].count > 0 then
        kc_valid[u] := true;
        if ai[0][u].count > 0 then
          kc_candidate[u] := 0;
        else
          kc_candidate[u] := 1;
        end;
      else
        kc_valid[u] := false;
        undefine kc_candidate[u];
      end;
    end;

    for q: input_t do
      left := LANES;
      for step: 0..VCS-1 do
        v := (rotate[q] + step) % VCS;
        kc_lanes[q][v] := 0;
        if ai[q][v].count > 0 & credit[v] > 0 & lock_free_or_own(q, v) then
          want := min(LANES, ai[q][v].count);
          kc_lanes[q][v] := min(want, left);
          left := left - kc_lanes[q][v];
        end;
      end;
      rotate[q] := (rotate[q] + 1) % VCS;
    end;

    -- AI
    for q: input_t do
      for u: vc_t do
        kc_request[q][u] := ai[q][u];
        ai[q][u] := request[q][u];
      end;
    end;

    -- OR: output register from the lanes and selects of the edge before
    for s: lane_t do
      if select[s].valid then
        flit := lane[select[s].source][select[s].lane];
        p := select[s].source;
        assert flit.valid "crossbar selects an empty lane";
        v := flit.vc;
        if down[v] = Q then
          error "flit sent without a downstream credit";
        end;
        down[v] := down[v] + 1;
        if flit.index != delivered[p][v] then
          error "flit out of order within its VC";
        end;
        if open[v] then
          if open_source[v] != p then
            error "two packets interleaved on one output VC";
          end;
        elsif flit.index > 0 & !is_tail(p, v, flit.index - 1) then
          error "body flit leaves without its head";
        end;
        delivered[p][v] := flit.index + 1;
        if is_tail(p, v, flit.index) then
          open[v] := false;
          undefine open_source[v];
        else
          open[v] := true;
          open_source[v] := p;
        end;
      end;
    end;

    -- XS: crossbar selects from the grants of the edge before
    for s: lane_t do
      select[s].valid := false;
      undefine select[s].source;
      undefine select[s].lane;
    end;
    for u: vc_t do
      if sa_count[u] > 0 then
        p := sa_source[u];
        base := 0;
        for w: vc_t do
          if w < u & sa_count[w] > 0 & sa_source[w] = p then
            base := base + sa_count[w];
          end;
        end;
        for i := 0 to sa_count[u] - 1 do
          select[sa_start[u] + i].valid := true;
          select[sa_start[u] + i].source := p;
          select[sa_start[u] + i].lane := base + i;
        end;
      end;
    end;

    -- LN: lane registers read from the head windows, VCs in increasing order
    for q: input_t do
      for l: lane_t do
        lane[q][l].valid := false;
        undefine lane[q][l].vc;
        undefine lane[q][l].index;
      end;
      base := 0;
      for u: vc_t do
        if sa_count[u] > 0 & sa_source[u] = q then
          if sa_count[u] > in_window[q][u] then
            error "grant names a flit that is not in the head window";
          end;
          for i := 0 to sa_count[u] - 1 do
            if i < sa_count[u] - 1 & is_tail(q, u, taken[q][u] + i) then
              error "grant runs past a tail";
            end;
            lane[q][base + i].valid := true;
            lane[q][base + i].vc := u;
            lane[q][base + i].index := taken[q][u] + i;
          end;
          base := base + sa_count[u];
          taken[q][u] := taken[q][u] + sa_count[u];
          in_window[q][u] := in_window[q][u] - sa_count[u];
        end;
      end;
    end;

    -- window fill reported last edge lands now
    for q: input_t do
      for u: vc_t do
        in_window[q][u] := in_window[q][u] + win_add[q][u];
      end;
    end;

    -- request at the partition edge, counted once the packet's head is in the window
    for q: input_t do
      for u: vc_t do
        request[q][u].count := 0;
        request[q][u].tail := false;
        if in_window[q][u] > 0 | !head_next(q, u) then
          want := taken[q][u];
          while want < arrived[q][u] & !request[q][u].tail do
            request[q][u].tail := is_tail(q, u, want);
            want := want + 1;
          end;
          request[q][u].count := want - taken[q][u];
        end;
      end;
    end;

    -- window additions, all or none per input (a bank conflict delays them)
    for q: input_t do
      for u: vc_t do
        room := min(DEPTH - in_window[q][u], arrived[q][u] - taken[q][u] - in_window[q][u]);
        add[q][u] := 0;
        if (refill >> q) % 2 = 1 then
          add[q][u] := room;
        end;
      end;
      for u: vc_t do
        win_add[q][u] := add[q][u];
      end;
    end;

    -- downstream drain and credit return
    for u: vc_t do
      return_reg[u] := return_link[u];
      return_link[u] := 0;
      if (drain >> u) % 2 = 1 then
        down[u] := down[u] - 1;
        return_link[u] := 1;
      end;
    end;

    -- commit SA
    for u: vc_t do
      for q: input_t do
        inflight[q][u][2] := inflight[q][u][1];
        inflight[q][u][1] := inflight[q][u][0];
        if grant[u] > 0 & chosen[u] = q then
          inflight[q][u][0] := grant[u];
        else
          inflight[q][u][0] := 0;
        end;
      end;
      credit[u] := next_credit[u];
      locked[u] := next_locked[u];
      undefine owner[u];
      if locked[u] then
        owner[u] := next_owner[u];
      end;
      sa_count[u] := grant[u];
      if grant[u] > 0 then
        sa_source[u] := chosen[u];
        sa_start[u] := start[u];
      else
        undefine sa_source[u];
        undefine sa_start[u];
      end;
    end;
    window := next_window;
  end;
end;

rule "traffic finished"
  finished()
==>
begin
end;


invariant "output credits conserved"
  forall u: vc_t do
    credit[u] + sa_count[u] + in_lanes(u) + down[u] + return_link[u] + return_reg[u] = Q
  endforall;

liveness "every flit leaves"
  finished();
