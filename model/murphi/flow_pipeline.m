-- one flow bank, cycle by cycle. each rule firing is one rising edge of core_clk
-- with the inputs of the cycle before it chosen by the ruleset. flow f uses
-- bucket f, so two lanes meet on one bucket and the bypass address compare
-- is exercised; tag mismatches are left to the chain model.
-- a packet is named by its lane and a one-bit count of that lane's requests,
-- which stands for its address and lap. a lane's lap is one bit here: a head is
-- one lap or more behind when its lap differs from its lane's.

const
  LANES: 2;
  BUCKETS: 2;
  FLOWS: 2;
  NONE: FLOWS;
  REQUESTERS: LANES + 2;
  WALKER: LANES;
  SCRUBBER: LANES + 1;
  BYPASS: true;
  RESPONSE_BOUND: 8;

type
  lane_t: 0..LANES-1;
  bucket_t: 0..BUCKETS-1;
  flow_t: 0..FLOWS-1;
  choice_t: 0..FLOWS;
  who_t: 0..REQUESTERS-1;
  sq_t: 0..1;
  tag_t: 0..1;
  wait_t: 0..RESPONSE_BOUND;
  bits_t: 0..3;
  flip_t: 0..LANES;

  head_t: record
    valid: boolean;
    tag: tag_t;
    lane: lane_t;
    sq: sq_t;
    lap: boolean;
  end;

  link_t: record
    valid: boolean;
    lane: lane_t;
    sq: sq_t;
  end;

  op_t: record
    valid: boolean;
    who: who_t;
    bucket: bucket_t;
    tag: tag_t;
    flow: flow_t;
    sq: sq_t;
    lap: boolean;
    rdata: head_t;
  end;

  write_t: record
    valid: boolean;
    bucket: bucket_t;
    data: head_t;
    scrub: boolean;
  end;

  request_t: record
    valid: boolean;
    flow: flow_t;
    sq: sq_t;
    lap: boolean;
    granted: boolean;
    wait: wait_t;
  end;

  response_t: record
    valid: boolean;
    flow: flow_t;
    sq: sq_t;
    bp: link_t;
  end;

  open_t: record
    valid: boolean;
    flow: flow_t;
    sq: sq_t;
    bp: link_t;
  end;

  walk_phase_t: enum { IDLE, LOOK, HOP, READ };

var
  bank: array [bucket_t] of head_t;
  ghost: array [bucket_t] of head_t;
  ghost_before: array [bucket_t] of head_t;
  lap: array [lane_t] of boolean;
  next_sq: array [lane_t] of sq_t;
  written: array [lane_t] of boolean;
  request: array [lane_t] of request_t;
  response: array [lane_t] of response_t;
  open: array [lane_t] of open_t;
  stage1: op_t;
  stage2: write_t;
  last_grant: who_t;
  scrub_bucket: bucket_t;
  walker: record
    phase: walk_phase_t;
    flow: flow_t;
    granted: boolean;
    link: link_t;
  end;

function bucket_of(f: flow_t): bucket_t;
begin
  return f;
end;

function tag_of(f: flow_t): tag_t;
begin
  return 0;
end;

function same_link(a: link_t; b: link_t): boolean;
begin
  if a.valid != b.valid then return false; endif;
  return !a.valid | (a.lane = b.lane & a.sq = b.sq);
end;

function head_link(h: head_t; tag: tag_t): link_t;
var link: link_t;
begin
  link.valid := h.valid & h.tag = tag;
  if link.valid then
    link.lane := h.lane;
    link.sq := h.sq;
  else
    undefine link.lane;
    undefine link.sq;
  endif;
  return link;
end;

function names(h: head_t; l: lane_t; s: sq_t): boolean;
begin
  return h.valid & h.lane = l & h.sq = s;
end;

function link_names(k: link_t; l: lane_t; s: sq_t): boolean;
begin
  return k.valid & k.lane = l & k.sq = s;
end;

-- a new request may reuse a count only once nothing still names the old packet
function named(l: lane_t; s: sq_t): boolean;
begin
  for b: bucket_t do
    if names(bank[b], l, s) | names(ghost[b], l, s) | names(ghost_before[b], l, s) then return true; endif;
  endfor;
  if stage1.valid & names(stage1.rdata, l, s) then return true; endif;
  if stage2.valid & names(stage2.data, l, s) then return true; endif;
  for m: lane_t do
    if response[m].valid & link_names(response[m].bp, l, s) then return true; endif;
    if open[m].valid & link_names(open[m].bp, l, s) then return true; endif;
  endfor;
  if walker.phase = HOP | walker.phase = READ then
    if link_names(walker.link, l, s) then return true; endif;
  endif;
  return false;
end;

function stale(h: head_t): boolean;
begin
  return h.valid & h.lap != lap[h.lane];
end;

-- a lap bit flips only once no head of the lane is left behind, so one bit
-- never aliases; the scrubber bound of the chain model covers the rest
function settled(l: lane_t): boolean;
begin
  for b: bucket_t do
    if stale(bank[b]) & bank[b].lane = l then return false; endif;
    if stale(ghost[b]) & ghost[b].lane = l then return false; endif;
    if stale(ghost_before[b]) & ghost_before[b].lane = l then return false; endif;
  endfor;
  if stage1.valid & stale(stage1.rdata) then
    if stage1.rdata.lane = l then return false; endif;
  endif;
  if stage2.valid & stale(stage2.data) then
    if stage2.data.lane = l then return false; endif;
  endif;
  return !request[l].valid | request[l].lap = lap[l];
end;

function lane_busy(l: lane_t): boolean;
begin
  return request[l].valid | response[l].valid | open[l].valid
       | (stage1.valid & stage1.who = l);
end;

function requesting(w: who_t): boolean;
begin
  if w < LANES then return request[w].valid & !request[w].granted; endif;
  if w = WALKER then return walker.phase = LOOK & !walker.granted; endif;
  return true;
end;

-- a link names a written descriptor unless it is the lane's newest packet and
-- that descriptor has not been sampled by the ring bank
function descriptor_written(k: link_t): boolean;
begin
  return k.sq != (next_sq[k.lane] + 1) % 2 | written[k.lane];
end;

procedure clear_head(var h: head_t);
begin
  h.valid := false;
  undefine h.tag;
  undefine h.lane;
  undefine h.sq;
  undefine h.lap;
end;

procedure clear_link(var k: link_t);
begin
  k.valid := false;
  undefine k.lane;
  undefine k.sq;
end;

procedure end_walk();
begin
  walker.phase := IDLE;
  undefine walker.flow;
  undefine walker.granted;
  undefine walker.link;
end;

ruleset r0: choice_t; r1: choice_t; descs: bits_t; flip: flip_t; trigger: choice_t; phase_wait: boolean do
  rule "edge"
    (r0 = NONE | (!lane_busy(0) & !named(0, next_sq[0])))
    & (r1 = NONE | (!lane_busy(1) & !named(1, next_sq[1])))
    & forall l: lane_t do
        ((descs / (l + 1)) % 2 = 0 | open[l].valid)
        & (flip != l + 1 | settled(l))
      endforall
    & (trigger = NONE | walker.phase = IDLE)
    & (!phase_wait | walker.phase = HOP)
  ==>
  var grant: who_t;
      found: boolean;
      w: who_t;
      current: head_t;
      new_stage1: op_t;
      new_stage2: write_t;
      bp: link_t;
      expected: link_t;
      result: link_t;
      l: lane_t;
      s: sq_t;
  begin
    -- bank write of the head presented in this cycle
    if stage2.valid then
      if stage2.scrub then
        assert !(bank[stage2.bucket].valid & !stale(bank[stage2.bucket]))
          "scrubber clears a fresh head";
      endif;
      bank[stage2.bucket] := stage2.data;
    endif;

    -- walker: open-packet pass or ring read of the linked descriptor
    if walker.phase = READ then
      assert descriptor_written(walker.link) "hop met neither an open packet nor a written descriptor";
      end_walk();
    elsif walker.phase = HOP then
      if !walker.link.valid then
        end_walk();
      else
        l := walker.link.lane;
        if open[l].valid & open[l].sq = walker.link.sq then
          if open[l].flow != walker.flow then
            end_walk();
          else
            walker.link := open[l].bp;
          endif;
        elsif phase_wait then
          walker.phase := READ;
        else
          assert descriptor_written(walker.link) "hop met neither an open packet nor a written descriptor";
          end_walk();
        endif;
      endif;
    endif;

    -- open packets: loaded at the edge after the response, cleared when the descriptor write is sampled
    for m: lane_t do
      if (descs / (m + 1)) % 2 = 1 then
        open[m].valid := false;
        undefine open[m].flow;
        undefine open[m].sq;
        undefine open[m].bp;
        written[m] := true;
      endif;
      if response[m].valid then
        open[m].valid := true;
        open[m].flow := response[m].flow;
        open[m].sq := response[m].sq;
        open[m].bp := response[m].bp;
        response[m].valid := false;
        undefine response[m].flow;
        undefine response[m].sq;
        undefine response[m].bp;
      endif;
    endfor;

    -- compare stage: tag compare, new head, response register
    clear_head(current);
    new_stage2.valid := false;
    undefine new_stage2.bucket;
    undefine new_stage2.data;
    undefine new_stage2.scrub;
    if stage1.valid then
      current := stage1.rdata;
      if BYPASS & stage2.valid then
        if stage2.bucket = stage1.bucket then current := stage2.data; endif;
      endif;

      if stage1.who < LANES then
        l := stage1.who;
        bp := head_link(current, stage1.tag);
        expected := head_link(ghost[stage1.bucket], stage1.tag);
        assert same_link(bp, expected) "later request does not get the earlier head";
        ghost_before[stage1.bucket] := ghost[stage1.bucket];
        ghost[stage1.bucket].valid := true;
        ghost[stage1.bucket].tag := stage1.tag;
        ghost[stage1.bucket].lane := l;
        ghost[stage1.bucket].sq := stage1.sq;
        ghost[stage1.bucket].lap := stage1.lap;
        new_stage2.valid := true;
        new_stage2.bucket := stage1.bucket;
        new_stage2.data := ghost[stage1.bucket];
        new_stage2.scrub := false;
        response[l].valid := true;
        response[l].flow := stage1.flow;
        response[l].sq := stage1.sq;
        response[l].bp := bp;
        request[l].valid := false;
        undefine request[l].flow;
        undefine request[l].sq;
        undefine request[l].lap;
        undefine request[l].granted;
        undefine request[l].wait;
      elsif stage1.who = WALKER then
        result := head_link(current, stage1.tag);
        assert same_link(result, head_link(ghost[stage1.bucket], stage1.tag))
             | same_link(result, head_link(ghost_before[stage1.bucket], stage1.tag))
          "lookup sees neither the bucket before nor after an update";
        walker.phase := HOP;
        walker.link := result;
        undefine walker.granted;
      else
        if stale(current) then
          new_stage2.valid := true;
          new_stage2.bucket := stage1.bucket;
          clear_head(new_stage2.data);
          new_stage2.scrub := true;
          if stale(ghost[stage1.bucket]) then
            ghost_before[stage1.bucket] := ghost[stage1.bucket];
            clear_head(ghost[stage1.bucket]);
          endif;
        endif;
      endif;
    endif;

    -- grant and bank read, never in the cycle of a bank write
    found := false;
    grant := last_grant;
    if !stage2.valid then
      for i := 1 to REQUESTERS do
        w := (last_grant + i) % REQUESTERS;
        if !found & requesting(w) then
          found := true;
          grant := w;
        endif;
      endfor;
    endif;
    if !found then
      assert !exists v: who_t do requesting(v) endexists | stage2.valid "arbiter idles with a request pending";
    endif;
    for m: lane_t do
      if request[m].valid then
        assert request[m].wait < RESPONSE_BOUND "flow response later than six cycles";
        request[m].wait := request[m].wait + 1;
      endif;
    endfor;

    new_stage1.valid := false;
    undefine new_stage1.who;
    undefine new_stage1.bucket;
    undefine new_stage1.tag;
    undefine new_stage1.flow;
    undefine new_stage1.sq;
    undefine new_stage1.lap;
    undefine new_stage1.rdata;
    if found then
      last_grant := grant;
      new_stage1.valid := true;
      new_stage1.who := grant;
      if grant < LANES then
        l := grant;
        new_stage1.flow := request[l].flow;
        new_stage1.bucket := bucket_of(request[l].flow);
        new_stage1.tag := tag_of(request[l].flow);
        new_stage1.sq := request[l].sq;
        new_stage1.lap := request[l].lap;
        request[l].granted := true;
      elsif grant = WALKER then
        new_stage1.flow := walker.flow;
        new_stage1.bucket := bucket_of(walker.flow);
        new_stage1.tag := tag_of(walker.flow);
        walker.granted := true;
      else
        new_stage1.bucket := scrub_bucket;
        scrub_bucket := (scrub_bucket + 1) % BUCKETS;
      endif;
      new_stage1.rdata := bank[new_stage1.bucket];
    endif;
    stage1 := new_stage1;
    stage2 := new_stage2;

    -- request registers and lane laps
    for m: lane_t do
      if (m = 0 & r0 != NONE) | (m = 1 & r1 != NONE) then
        s := next_sq[m];
        request[m].valid := true;
        if m = 0 then request[m].flow := r0; else request[m].flow := r1; endif;
        request[m].sq := s;
        request[m].lap := lap[m];
        request[m].granted := false;
        request[m].wait := 0;
        next_sq[m] := (s + 1) % 2;
        written[m] := false;
      endif;
      if flip = m + 1 then
        lap[m] := !lap[m];
      endif;
    endfor;

    -- trigger
    if trigger != NONE then
      walker.phase := LOOK;
      walker.flow := trigger;
      walker.granted := false;
      clear_link(walker.link);
    endif;
  end;
endruleset;

startstate
begin
  for b: bucket_t do
    clear_head(bank[b]);
    clear_head(ghost[b]);
    clear_head(ghost_before[b]);
  endfor;
  for l: lane_t do
    lap[l] := false;
    next_sq[l] := 0;
    written[l] := true;
    request[l].valid := false;
    undefine request[l].flow;
    undefine request[l].sq;
    undefine request[l].lap;
    undefine request[l].granted;
    undefine request[l].wait;
    response[l].valid := false;
    undefine response[l].flow;
    undefine response[l].sq;
    undefine response[l].bp;
    open[l].valid := false;
    undefine open[l].flow;
    undefine open[l].sq;
    undefine open[l].bp;
  endfor;
  stage1.valid := false;
  undefine stage1.who;
  undefine stage1.bucket;
  undefine stage1.tag;
  undefine stage1.flow;
  undefine stage1.sq;
  undefine stage1.lap;
  undefine stage1.rdata;
  stage2.valid := false;
  undefine stage2.bucket;
  undefine stage2.data;
  undefine stage2.scrub;
  last_grant := REQUESTERS - 1;
  scrub_bucket := 0;
  end_walk();
end;

invariant "bank holds the linearized heads when idle"
  stage1.valid | stage2.valid | forall b: bucket_t do
    bank[b].valid = ghost[b].valid
    & (!bank[b].valid | (bank[b].tag = ghost[b].tag & bank[b].lane = ghost[b].lane & bank[b].sq = ghost[b].sq))
  endforall;
