const
  -- 13 for release 1.3's round robin, 20 for revision 2.0's arrival order
  RELEASE: 20;
  LANES: 2;
  -- 3 to the power LANES: each lane's request register loads for no bucket, the tracked one or the other one
  CHOICES: 9;
  WALKER: LANES;
  SCRUBBER: LANES + 1;
  SHARED: LANES + 1;
  -- flow 0 uses the tracked bucket and flow 1 another bucket of the bank,
  -- whose contents are not kept, so its requests only take bank cycles
  TRACKED: 0;
  OTHER: 1;
  NONE: 2;
  GAP_AFTER_GRANT: true;
  UNCONTENDED: 5;
  -- three cycles for each other lane, and in release 1.3 one for a lookup and two for a clear
  RESPONSE_BOUND: (RELEASE = 13) ? 5 + 3 * LANES : 2 + 3 * LANES;
  LOOKUP_BOUND: 11;
  LOOKUP_SPARE: 0;

type
  lane_t: 0..LANES-1;
  bucket_t: 0..1;
  choice_t: 0..CHOICES-1;
  who_t: 0..SCRUBBER;
  shared_t: 0..SHARED-1;
  sq_t: 0..1;
  wait_t: 0..RESPONSE_BOUND;
  look_wait_t: 0..LOOKUP_BOUND;
  event_t: 0..2 * LANES;

  -- a packet is named by its lane and a one-bit count of the lane's requests,
  -- which stands for its address and lap. a head is a lap or more behind when
  -- its lap bit differs from its lane's
  head_t: record
    valid: boolean;
    lane: lane_t;
    sq: sq_t;
    lap: boolean;
  end;

  link_t: record
    valid: boolean;
    lane: lane_t;
    sq: sq_t;
  end;

  request_t: record
    valid: boolean;
    granted: boolean;
    bucket: bucket_t;
    sq: sq_t;
    lap: boolean;
    wait: wait_t;
    contended: boolean;
  end;

  read_t: record
    valid: boolean;
    who: who_t;
    bucket: bucket_t;
    clearing: boolean;
    rdata: head_t;
  end;

  -- bucket register of a lane's or the walker's read, ahead of the lap expansion
  compare_t: record
    valid: boolean;
    who: who_t;
    bucket: bucket_t;
    link: link_t;
  end;

  write_t: record
    valid: boolean;
    bucket: bucket_t;
    scrub: boolean;
    data: head_t;
  end;

  entry_t: record
    valid: boolean;
    bucket: bucket_t;
    sq: sq_t;
    bp: link_t;
  end;

  walk_phase_t: enum { IDLE, LOOK, READ, COMPARE, DONE, HOP, FINISHED };

var
  bank: head_t;
  ghost: head_t;
  before: head_t;
  updating: boolean;
  lap: array [lane_t] of boolean;
  next_sq: array [lane_t] of sq_t;
  request: array [lane_t] of request_t;
  response: array [lane_t] of entry_t;
  open: array [lane_t] of entry_t;
  stage1: read_t;
  stage2: write_t;
  stage3: compare_t;
  last_grant: shared_t;
  older: array [lane_t] of array [lane_t] of boolean;
  walker_turn: boolean;
  scrub_address: bucket_t;
  scrub_clear: boolean;
  scrub_hit: boolean;
  walker: record
    phase: walk_phase_t;
    wait: look_wait_t;
    link: link_t;
  end;

function names(h: head_t; l: lane_t; s: sq_t): boolean;
begin
  return h.valid & h.lane = l & h.sq = s;
end;

function link_names(k: link_t; l: lane_t; s: sq_t): boolean;
begin
  return k.valid & k.lane = l & k.sq = s;
end;

function same_link(a: link_t; b: link_t): boolean;
begin
  if a.valid != b.valid then return false; endif;
  return !a.valid | (a.lane = b.lane & a.sq = b.sq);
end;

function head_link(h: head_t): link_t;
var k: link_t;
begin
  k.valid := h.valid;
  if h.valid then
    k.lane := h.lane;
    k.sq := h.sq;
  else
    undefine k.lane;
    undefine k.sq;
  endif;
  return k;
end;

function tracked_read(): boolean;
begin
  return stage1.valid & stage1.bucket = TRACKED
       & !(RELEASE = 20 & stage1.who = SCRUBBER & stage1.clearing);
end;

function tracked_write(): boolean;
begin
  return stage2.valid & stage2.bucket = TRACKED;
end;

function choice(c: choice_t; l: lane_t): 0..NONE;
var k: choice_t;
begin
  k := c;
  for m: lane_t do
    if m < l then k := k / 3; endif;
  endfor;
  return k % 3;
end;

-- a new request may reuse a count only once nothing names the old packet
function named(l: lane_t; s: sq_t): boolean;
begin
  if names(bank, l, s) | names(ghost, l, s) | (updating & names(before, l, s)) then return true; endif;
  if tracked_read() & names(stage1.rdata, l, s) then return true; endif;
  if tracked_write() & names(stage2.data, l, s) then return true; endif;
  if stage3.valid & link_names(stage3.link, l, s) then return true; endif;
  for m: lane_t do
    if response[m].valid & link_names(response[m].bp, l, s) then return true; endif;
    if open[m].valid & link_names(open[m].bp, l, s) then return true; endif;
  endfor;
  return (walker.phase = DONE | walker.phase = HOP) & link_names(walker.link, l, s);
end;

function stale(h: head_t): boolean;
begin
  return h.valid & h.lap != lap[h.lane];
end;

function lane_stale(h: head_t; l: lane_t): boolean;
begin
  return stale(h) & h.lane = l;
end;

-- a lap bit flips only once nothing of the lane is left a lap behind, so one
-- bit never aliases
function settled(l: lane_t): boolean;
begin
  if lane_stale(bank, l) | lane_stale(ghost, l) | (updating & lane_stale(before, l)) then return false; endif;
  if tracked_read() & lane_stale(stage1.rdata, l) then return false; endif;
  if tracked_write() & lane_stale(stage2.data, l) then return false; endif;
  return !request[l].valid | request[l].lap = lap[l];
end;

function lane_busy(l: lane_t): boolean;
begin
  return request[l].valid | response[l].valid | open[l].valid;
end;

function asks(w: shared_t): boolean;
begin
  if w < LANES then return request[w].valid & !request[w].granted; endif;
  return walker.phase = LOOK;
end;

-- the lane writes its descriptor once the open entry is loaded, and the
-- entry clears at the edge that samples the write
function written(k: link_t): boolean;
begin
  return k.sq != (next_sq[k.lane] + 1) % 2 | !lane_busy(k.lane);
end;

-- idle fields
procedure clear_head(var h: head_t);
begin
  h.valid := false;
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

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.bucket;
  undefine e.sq;
  undefine e.bp;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.granted;
  undefine r.bucket;
  undefine r.sq;
  undefine r.lap;
  undefine r.wait;
  undefine r.contended;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.who;
  undefine r.bucket;
  undefine r.clearing;
  undefine r.rdata;
end;

procedure clear_compare(var c: compare_t);
begin
  c.valid := false;
  undefine c.who;
  undefine c.bucket;
  undefine c.link;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.bucket;
  undefine w.scrub;
  undefine w.data;
end;

procedure clear_age(l: lane_t);
begin
  for m: lane_t do
    undefine older[l][m];
    undefine older[m][l];
  endfor;
end;

procedure end_walk();
begin
  walker.phase := FINISHED;
  undefine walker.wait;
  undefine walker.link;
end;

-- each firing is one rising edge of core_clk, with the inputs of the cycle
-- before it. requests picks for each lane whether its request register loads and for
-- which bucket. event is 0 for none, 1 + lane for a descriptor write sampled and
-- 1 + LANES + lane for a lap step. look starts the lookup when the walker is
-- idle and holds its link for a cycle when it has one
ruleset requests: choice_t; event: event_t; look: boolean; other_stale: boolean do
  rule "edge"
    (forall m: lane_t do
       choice(requests, m) = NONE | (!lane_busy(m) & !named(m, next_sq[m]))
     endforall)
    & (event = 0
       | (event <= LANES & open[event - 1].valid)
       | (event > LANES & settled(event - LANES - 1)))
    & (!look | walker.phase = IDLE | walker.phase = HOP)
    & (!other_stale | (stage1.valid & stage1.who = SCRUBBER & stage1.bucket = OTHER
                       & (RELEASE = 13 | !stage1.clearing)))
  ==>
  var enable: boolean;
      found: boolean;
      grant: who_t;
      w: shared_t;
      l: lane_t;
      bp: link_t;
      result: link_t;
      is_stale: boolean;
      spare: boolean;
      spare_left: boolean;
      waiting: array [lane_t] of boolean;
      new_stage1: read_t;
      new_stage2: write_t;
      new_stage3: compare_t;
      latency: 0..RESPONSE_BOUND + 2;
      trigger: boolean;
      hold: boolean;
      c: 0..NONE;
  begin
    trigger := look & walker.phase = IDLE;
    hold := look & walker.phase = HOP;

    -- bank write
    if stage2.valid then
      if stage2.bucket = TRACKED then
        if stage2.scrub then
          assert !(bank.valid & !stale(bank)) "scrubber clears a fresh head";
        endif;
        bank := stage2.data;
        updating := false;
        undefine before;
      endif;
      if RELEASE = 20 & !stage2.scrub & stage2.bucket = scrub_address then
        scrub_hit := true;
      endif;
    endif;

    -- walker hop, an open-packet pass or a descriptor read
    if walker.phase = HOP & !hold then
      if !walker.link.valid then
        end_walk();
      else
        l := walker.link.lane;
        if open[l].valid & open[l].sq = walker.link.sq then
          if open[l].bucket != TRACKED then
            end_walk();
          else
            walker.link := open[l].bp;
          endif;
        else
          assert written(walker.link) "hop meets neither an open packet nor a written descriptor";
          end_walk();
        endif;
      endif;
    elsif walker.phase = DONE then
      walker.phase := HOP;
    endif;

    -- open entries
    for m: lane_t do
      if event = m + 1 then
        clear_entry(open[m]);
      endif;
      if response[m].valid then
        open[m] := response[m];
        clear_entry(response[m]);
      endif;
    endfor;

    -- response registers, after the lap expansion
    if stage3.valid then
      if stage3.who < LANES then
        l := stage3.who;
        response[l].valid := true;
        response[l].bucket := stage3.bucket;
        response[l].sq := request[l].sq;
        response[l].bp := stage3.link;
        latency := request[l].wait + 2;
        assert latency <= RESPONSE_BOUND "flow response later than the bound";
        assert request[l].contended | latency = UNCONTENDED "uncontended flow response not in six stages";
        clear_request(request[l]);
      else
        walker.phase := DONE;
        walker.link := stage3.link;
        undefine walker.wait;
      endif;
    endif;

    -- compare stage
    clear_write(new_stage2);
    clear_compare(new_stage3);
    if stage1.valid then
      if stage1.who < LANES then
        -- lane request
        l := stage1.who;
        new_stage3.valid := true;
        new_stage3.who := l;
        new_stage3.bucket := stage1.bucket;
        new_stage2.valid := true;
        new_stage2.bucket := stage1.bucket;
        new_stage2.scrub := false;
        if stage1.bucket = TRACKED then
          bp := head_link(stage1.rdata);
          assert same_link(bp, head_link(ghost)) "request does not get the head linked before it";
          new_stage3.link := bp;
          updating := true;
          before := ghost;
          ghost.valid := true;
          ghost.lane := l;
          ghost.sq := request[l].sq;
          ghost.lap := request[l].lap;
          new_stage2.data := ghost;
        else
          clear_link(new_stage3.link);
        endif;
      elsif stage1.who = WALKER then
        -- lookup
        new_stage3.valid := true;
        new_stage3.who := WALKER;
        new_stage3.bucket := TRACKED;
        new_stage3.link := head_link(stage1.rdata);
        walker.phase := COMPARE;
      elsif RELEASE = 13 | !stage1.clearing then
        -- scrubber scan, or release 1.3's clear that reads again
        if stage1.bucket = TRACKED then
          is_stale := stale(stage1.rdata);
        else
          is_stale := other_stale;
        endif;
        if stage1.clearing then
          scrub_clear := false;
          if is_stale then
            new_stage2.valid := true;
            new_stage2.bucket := stage1.bucket;
            new_stage2.scrub := true;
            if stage1.bucket = TRACKED then
              clear_head(new_stage2.data);
              if stale(ghost) then
                updating := true;
                before := ghost;
                clear_head(ghost);
              endif;
            endif;
          endif;
        elsif is_stale then
          scrub_clear := true;
        else
          scrub_address := (scrub_address + 1) % 2;
        endif;
      endif;
    endif;

    -- arbiter
    enable := !stage2.valid;
    if GAP_AFTER_GRANT then
      enable := enable & !(stage1.valid & (stage1.who < LANES
                           | (RELEASE = 13 & stage1.who = SCRUBBER & stage1.clearing)));
    endif;
    found := false;
    spare_left := false;
    grant := SCRUBBER;
    if enable & RELEASE = 13 then
      -- round robin over the lanes and the walker, the scrubber in cycles that none asks for
      for i := 1 to SHARED do
        w := (last_grant + i) % SHARED;
        if !found & asks(w) then
          found := true;
          grant := w;
        endif;
      endfor;
      if !found & !(stage1.valid & stage1.who = SCRUBBER) then
        found := true;
      endif;
    elsif enable then
      -- lanes in order of arrival, then the walker and the scrubber in turn
      for m: lane_t do
        if !found & asks(m) & !exists j: lane_t do j != m & asks(j) & older[j][m] endexists then
          found := true;
          grant := m;
        endif;
      endfor;
      if !found then
        spare_left := asks(WALKER);
        spare := !(stage1.valid & stage1.who = SCRUBBER & !stage1.clearing);
        if asks(WALKER) & (walker_turn | !spare) then
          found := true;
          grant := WALKER;
        elsif spare then
          found := true;
        endif;
      endif;
    endif;

    -- a later request of a flow is never served ahead of an earlier one
    if found & grant < LANES then
      for m: lane_t do
        if m != grant & asks(m) & request[m].bucket = request[grant].bucket then
          assert !(request[m].wait > request[grant].wait | (request[m].wait = request[grant].wait & m < grant))
            "later request of a flow served ahead of an earlier one";
        endif;
      endfor;
    endif;

    -- lane wait
    for m: lane_t do
      if request[m].valid then
        if !request[m].granted & request[m].wait = 1 then
          request[m].contended := !enable
            | exists v: shared_t do v != m & asks(v) & (RELEASE = 13 | v < LANES) endexists;
        endif;
        request[m].wait := request[m].wait + 1;
        if !request[m].granted & !(found & grant = m) then
          assert request[m].wait + 4 <= RESPONSE_BOUND "flow response later than the bound";
        endif;
      endif;
    endfor;

    -- bank read, or revision 2.0's clear, which writes at this edge
    clear_read(new_stage1);
    if found then
      new_stage1.valid := true;
      new_stage1.who := grant;
      if grant < LANES then
        l := grant;
        if RELEASE = 13 then
          last_grant := grant;
        else
          clear_age(l);
        endif;
        new_stage1.bucket := request[l].bucket;
        request[l].granted := true;
      elsif grant = WALKER then
        if RELEASE = 13 then
          last_grant := grant;
        else
          walker_turn := false;
        endif;
        new_stage1.bucket := TRACKED;
        walker.phase := READ;
      else
        if RELEASE = 20 then
          walker_turn := true;
        endif;
        new_stage1.bucket := scrub_address;
        new_stage1.clearing := scrub_clear;
        if RELEASE = 20 then
          if scrub_clear then
            -- a lane's head written since the scan cancels the clear, and the bucket is scanned again
            if !scrub_hit then
              if scrub_address = TRACKED then
                assert !updating "clear while a head is being linked";
                assert !(bank.valid & !stale(bank)) "scrubber clears a fresh head";
                clear_head(bank);
                clear_head(ghost);
              endif;
              scrub_address := (scrub_address + 1) % 2;
            endif;
            scrub_clear := false;
          endif;
          scrub_hit := false;
        endif;
      endif;
      if new_stage1.bucket = TRACKED & !(RELEASE = 20 & grant = SCRUBBER & new_stage1.clearing) then
        new_stage1.rdata := bank;
      endif;
      if grant = WALKER then
        result := head_link(new_stage1.rdata);
        assert same_link(result, head_link(ghost))
             | (updating & same_link(result, head_link(before)))
          "lookup sees neither the bucket before nor after an update";
      endif;
    endif;
    stage1 := new_stage1;
    stage2 := new_stage2;
    stage3 := new_stage3;

    -- lookup wait; in revision 2.0 only the bank cycles that the lanes leave count
    if walker.phase = LOOK then
      if RELEASE = 13 then
        assert walker.wait + 4 <= LOOKUP_BOUND "lookup later than the bound";
        walker.wait := walker.wait + 1;
      elsif spare_left then
        assert walker.wait + 1 <= LOOKUP_SPARE "lookup passed over in more spare cycles than the bound";
        walker.wait := walker.wait + 1;
      endif;
    endif;

    -- request registers, lap steps and trigger
    for m: lane_t do
      waiting[m] := asks(m);
    endfor;
    for m: lane_t do
      c := choice(requests, m);
      if c != NONE then
        if RELEASE = 20 then
          for j: lane_t do
            if j != m then
              if waiting[j] then
                older[j][m] := true;
                older[m][j] := false;
              elsif choice(requests, j) != NONE then
                older[m][j] := m < j;
                older[j][m] := j < m;
              endif;
            endif;
          endfor;
        endif;
        request[m].valid := true;
        request[m].granted := false;
        request[m].bucket := c;
        request[m].sq := next_sq[m];
        request[m].lap := lap[m];
        request[m].wait := 1;
        request[m].contended := true;
        next_sq[m] := (next_sq[m] + 1) % 2;
      endif;
      if event = LANES + m + 1 then
        lap[m] := !lap[m];
      endif;
    endfor;
    if trigger then
      walker.phase := LOOK;
      walker.wait := 0;
    endif;
  end;
endruleset;

startstate
begin
  clear_head(bank);
  clear_head(ghost);
  updating := false;
  undefine before;
  for l: lane_t do
    lap[l] := false;
    next_sq[l] := 0;
    clear_request(request[l]);
    clear_entry(response[l]);
    clear_entry(open[l]);
    clear_age(l);
  endfor;
  clear_read(stage1);
  clear_write(stage2);
  clear_compare(stage3);
  if RELEASE = 13 then
    last_grant := SHARED - 1;
    undefine walker_turn;
    undefine scrub_hit;
  else
    undefine last_grant;
    walker_turn := true;
    scrub_hit := false;
  endif;
  scrub_address := TRACKED;
  scrub_clear := false;
  walker.phase := IDLE;
  undefine walker.wait;
  undefine walker.link;
end;

invariant "bank holds the linearized head when no update is in flight"
  tracked_read() | tracked_write()
  | (bank.valid = ghost.valid & (!bank.valid | (bank.lane = ghost.lane & bank.sq = ghost.sq & bank.lap = ghost.lap)));
