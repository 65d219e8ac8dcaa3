-- positions are kept as ages (write pointer minus position), and each ring is
-- shifted on every reservation, so states do not depend on the absolute lap.
-- an age above W means the lane has written that word again. the bucket's
-- two-bit lap expands exactly while its link is less than three laps old,
-- which every use of the bucket asserts.

const
  LANES: 2;
  W: 4;
  LAPPED: W + 1;
  FLOWS: 1;
  LIMIT: 2;
  RANK_CAP: 2;
  AGE_CAP: 3 * W;

type
  lane_t: 0..LANES-1;
  word_age_t: 1..W;
  age_t: 1..LAPPED;
  true_age_t: 1..AGE_CAP;
  flow_t: 0..FLOWS-1;
  rank_t: 0..RANK_CAP;
  slot_t: 0..1;
  count_t: 0..LIMIT;

  link_t: record
    valid: boolean;
    lane: lane_t;
    age: age_t;
  end;

  word_t: record
    current: boolean;
    desc: boolean;
    flow: flow_t;
    aborted: boolean;
    bp: link_t;
    rank: rank_t;
  end;

  context_t: record
    used: boolean;
    flow: flow_t;
    own: age_t;
    data: boolean;
    req: boolean;
    rsp: boolean;
    bp: link_t;
    rank: rank_t;
  end;

  request_t: record
    valid: boolean;
    flow: flow_t;
    own: age_t;
  end;

  response_t: record
    valid: boolean;
    bp: link_t;
    rank: rank_t;
  end;

  desc_write_t: record
    valid: boolean;
    own: age_t;
    flow: flow_t;
    aborted: boolean;
    bp: link_t;
    rank: rank_t;
  end;

  open_t: record
    valid: boolean;
    age: age_t;
    flow: flow_t;
    bp: link_t;
    rank: rank_t;
  end;

  bucket_t: record
    valid: boolean;
    tag: flow_t;
    lane: lane_t;
    age: true_age_t;
    rank: rank_t;
  end;

  capture_t: record
    valid: boolean;
    lane: lane_t;
    current: boolean;
    desc: boolean;
    identity: age_t;
    flow: flow_t;
    aborted: boolean;
    bp: link_t;
    rank: rank_t;
  end;

  phase_t: enum { IDLE, LOOK, HOP, DESC, DATA };

var
  ring: array [lane_t] of array [word_age_t] of word_t;
  context: array [lane_t] of array [slot_t] of context_t;
  request: array [lane_t] of request_t;
  response: array [lane_t] of response_t;
  desc_write: array [lane_t] of desc_write_t;
  open: array [lane_t] of open_t;
  bucket: bucket_t;
  look_req: record valid: boolean; flow: flow_t; end;
  look_rsp: record valid: boolean; hit: link_t; rank: rank_t; end;
  read_req: record valid: boolean; lane: lane_t; age: age_t; end;
  read_rsp: capture_t;
  walker: record
    phase: phase_t;
    flow: flow_t;
    link: link_t;
    next: link_t;
    count: count_t;
    expect: rank_t;
  end;
  quiet: boolean;

-- ages

procedure age_link(var link: link_t; l: lane_t);
begin
  if link.valid & link.lane = l & link.age < LAPPED then
    link.age := link.age + 1;
  endif;
end;

function older(age: age_t): age_t;
begin
  if age < LAPPED then return age + 1; endif;
  return age;
end;

function next_rank(rank: rank_t): rank_t;
begin
  if rank < RANK_CAP then return rank + 1; endif;
  return rank;
end;

-- ranks count the requests of a flow linked since the packet's own
procedure rank_flow(f: flow_t);
begin
  for m: lane_t do
    for k: word_age_t do
      if ring[m][k].current & ring[m][k].desc then
        if ring[m][k].flow = f then ring[m][k].rank := next_rank(ring[m][k].rank); endif;
      endif;
    endfor;
    for s: slot_t do
      if context[m][s].used then
        if context[m][s].rsp & context[m][s].flow = f then
          context[m][s].rank := next_rank(context[m][s].rank);
        endif;
      endif;
    endfor;
    if response[m].valid & context[m][0].flow = f then
      response[m].rank := next_rank(response[m].rank);
    endif;
    if desc_write[m].valid & desc_write[m].flow = f then
      desc_write[m].rank := next_rank(desc_write[m].rank);
    endif;
    if open[m].valid & open[m].flow = f then
      open[m].rank := next_rank(open[m].rank);
    endif;
  endfor;
  if bucket.valid & bucket.tag = f then bucket.rank := next_rank(bucket.rank); endif;
  if read_rsp.valid & walker.flow = f then
    if read_rsp.current & read_rsp.desc then
      if read_rsp.flow = f then read_rsp.rank := next_rank(read_rsp.rank); endif;
    endif;
  endif;
  if walker.phase != IDLE & walker.phase != LOOK then
    if walker.flow = f then walker.expect := next_rank(walker.expect); endif;
  endif;
  if look_rsp.valid & walker.flow = f then
    if look_rsp.hit.valid then look_rsp.rank := next_rank(look_rsp.rank); endif;
  endif;
end;

procedure age_lane(l: lane_t);
begin
  for m: lane_t do
    for k: word_age_t do
      if ring[m][k].current & ring[m][k].desc then
        age_link(ring[m][k].bp, l);
      endif;
    endfor;
    for s: slot_t do
      if context[m][s].used then
        if m = l then context[m][s].own := older(context[m][s].own); endif;
        if context[m][s].rsp then age_link(context[m][s].bp, l); endif;
      endif;
    endfor;
    if response[m].valid then age_link(response[m].bp, l); endif;
    if desc_write[m].valid then age_link(desc_write[m].bp, l); endif;
    if open[m].valid then age_link(open[m].bp, l); endif;
  endfor;

  if request[l].valid then request[l].own := older(request[l].own); endif;
  if desc_write[l].valid then desc_write[l].own := older(desc_write[l].own); endif;
  if open[l].valid then open[l].age := older(open[l].age); endif;
  if bucket.valid & bucket.lane = l & bucket.age < AGE_CAP then
    bucket.age := bucket.age + 1;
  endif;
  if look_rsp.valid then age_link(look_rsp.hit, l); endif;
  if read_req.valid & read_req.lane = l then read_req.age := older(read_req.age); endif;
  if read_rsp.valid then
    if read_rsp.lane = l & read_rsp.current then read_rsp.identity := older(read_rsp.identity); endif;
    if read_rsp.current & read_rsp.desc then age_link(read_rsp.bp, l); endif;
  endif;
  if walker.phase != IDLE & walker.phase != LOOK then
    age_link(walker.link, l);
    if walker.phase = DATA then age_link(walker.next, l); endif;
  endif;
end;

procedure clear_word(l: lane_t; k: word_age_t);
begin
  ring[l][k].current := false;
  undefine ring[l][k].desc;
  undefine ring[l][k].flow;
  undefine ring[l][k].aborted;
  undefine ring[l][k].bp;
  undefine ring[l][k].rank;
end;

procedure reserve(l: lane_t);
begin
  age_lane(l);
  for i := 1 to W - 1 do
    ring[l][W + 1 - i] := ring[l][W - i];
  endfor;
  clear_word(l, 1);
end;

procedure clear_link(var link: link_t);
begin
  link.valid := false;
  undefine link.lane;
  undefine link.age;
end;

procedure clear_context(var c: context_t);
begin
  c.used := false;
  undefine c.flow;
  undefine c.own;
  undefine c.data;
  undefine c.req;
  undefine c.rsp;
  undefine c.bp;
  undefine c.rank;
end;

procedure clear_capture();
begin
  read_rsp.valid := false;
  undefine read_rsp.lane;
  undefine read_rsp.current;
  undefine read_rsp.desc;
  undefine read_rsp.identity;
  undefine read_rsp.flow;
  undefine read_rsp.aborted;
  undefine read_rsp.bp;
  undefine read_rsp.rank;
end;

procedure end_walk();
begin
  walker.phase := IDLE;
  undefine walker.flow;
  undefine walker.link;
  undefine walker.next;
  undefine walker.count;
  undefine walker.expect;
end;

procedure start_read(l: lane_t; age: age_t);
begin
  assert !read_req.valid "second ring read in flight";
  read_req.valid := true;
  read_req.lane := l;
  read_req.age := age;
end;

function lane_idle(l: lane_t): boolean;
begin
  return !context[l][0].used & !request[l].valid & !response[l].valid & !desc_write[l].valid;
end;

-- a packet stores at most 290 words, so a lane never reaches its own
-- unwritten descriptor; the small ring here needs the bound stated
function room(l: lane_t): boolean;
begin
  return (!context[l][0].used | context[l][0].own < W)
       & (!desc_write[l].valid | desc_write[l].own < W);
end;

-- the scrubber visits every bucket at least once while a lane writes W words,
-- so a link is cleared before it is two laps old
function scrubbed(l: lane_t): boolean;
begin
  return !(bucket.valid & bucket.lane = l & bucket.age >= 2 * W - 1);
end;

-- lanes

ruleset l: lane_t; f: flow_t do
  rule "lane starts a packet"
    !quiet & room(l) & scrubbed(l) & !context[l][1].used
    & (!context[l][0].used | context[l][0].data)
  ==>
  var s: slot_t;
  begin
    reserve(l);
    if context[l][0].used then s := 1; else s := 0; endif;
    context[l][s].used := true;
    context[l][s].flow := f;
    context[l][s].own := 1;
    context[l][s].data := false;
    context[l][s].req := false;
    context[l][s].rsp := false;
    clear_link(context[l][s].bp);
    undefine context[l][s].rank;
  end;
endruleset;

ruleset l: lane_t do
  rule "lane writes a data word"
    room(l) & scrubbed(l)
    & ((context[l][1].used & !context[l][1].data)
       | (!context[l][1].used & context[l][0].used & !context[l][0].data))
  ==>
  var s: slot_t;
  begin
    if context[l][1].used then s := 1; else s := 0; endif;
    reserve(l);
    ring[l][1].current := true;
    ring[l][1].desc := false;
    context[l][s].data := true;
  end;

  -- the next request leaves 24 lane cycles after its packet's start, long after
  -- the previous descriptor was written, so a lane holds one open packet at most
  rule "lane sends its flow request"
    context[l][0].used & !context[l][0].req & !request[l].valid & !desc_write[l].valid
  ==>
  begin
    request[l].valid := true;
    request[l].flow := context[l][0].flow;
    request[l].own := context[l][0].own;
    context[l][0].req := true;
  end;

  rule "lane takes its flow response"
    response[l].valid
  ==>
  begin
    if !(context[l][0].used & context[l][0].req & !context[l][0].rsp) then
      error "flow response that the lane does not expect";
    endif;
    context[l][0].rsp := true;
    context[l][0].bp := response[l].bp;
    context[l][0].rank := response[l].rank;
    response[l].valid := false;
    undefine response[l].bp;
    undefine response[l].rank;
  end;
endruleset;

ruleset l: lane_t; aborted: boolean do
  rule "lane closes its packet"
    context[l][0].used & context[l][0].data & context[l][0].rsp & !desc_write[l].valid
  ==>
  begin
    desc_write[l].valid := true;
    desc_write[l].own := context[l][0].own;
    desc_write[l].flow := context[l][0].flow;
    desc_write[l].aborted := aborted;
    desc_write[l].bp := context[l][0].bp;
    desc_write[l].rank := context[l][0].rank;
    context[l][0] := context[l][1];
    clear_context(context[l][1]);
  end;
endruleset;

-- flow table

ruleset l: lane_t do
  rule "table links a lane's packet"
    request[l].valid
  ==>
  var bp: link_t;
      f: flow_t;
  begin
    f := request[l].flow;
    if response[l].valid then error "flow request while its response is pending"; endif;
    if open[l].valid then error "second open packet on a lane"; endif;

    if bucket.valid & bucket.tag = f then
      assert bucket.age < AGE_CAP "bucket link three laps old on a lane request";
      bp.valid := true;
      bp.lane := bucket.lane;
      if bucket.age > W then bp.age := LAPPED; else bp.age := bucket.age; endif;
    else
      clear_link(bp);
    endif;

    rank_flow(f);
    bucket.valid := true;
    bucket.tag := f;
    bucket.lane := l;
    bucket.age := request[l].own;
    bucket.rank := 0;

    open[l].valid := true;
    open[l].age := request[l].own;
    open[l].flow := f;
    open[l].bp := bp;
    open[l].rank := 0;

    response[l].valid := true;
    response[l].bp := bp;
    response[l].rank := 0;
    request[l].valid := false;
    undefine request[l].flow;
    undefine request[l].own;
  end;
endruleset;

rule "table answers a lookup"
  look_req.valid
==>
begin
  if look_rsp.valid then error "lookup while its result is pending"; endif;
  look_rsp.valid := true;
  if bucket.valid & bucket.tag = look_req.flow then
    assert bucket.age < AGE_CAP "bucket link three laps old on a lookup";
    assert bucket.rank = 0 "head is not the newest request of its flow";
    look_rsp.rank := 0;
    look_rsp.hit.valid := true;
    look_rsp.hit.lane := bucket.lane;
    if bucket.age > W then look_rsp.hit.age := LAPPED; else look_rsp.hit.age := bucket.age; endif;
  else
    clear_link(look_rsp.hit);
  endif;
  look_req.valid := false;
  undefine look_req.flow;
end;

rule "scrubber visits the bucket"
  bucket.valid & bucket.age >= W
==>
begin
  if bucket.valid then
    assert bucket.age < AGE_CAP "bucket link three laps old on a scrub";
    if bucket.age >= W then
      bucket.valid := false;
      undefine bucket.tag;
      undefine bucket.lane;
      undefine bucket.age;
      undefine bucket.rank;
    endif;
  endif;
end;

-- ring

ruleset l: lane_t do
  rule "ring writes a descriptor"
    desc_write[l].valid
  ==>
  var a: word_age_t;
  begin
    assert desc_write[l].own <= W "descriptor written after its word was lapped";
    a := desc_write[l].own;
    if ring[l][a].current then error "descriptor written twice"; endif;
    if !(open[l].valid & open[l].age = desc_write[l].own) then
      error "descriptor write that matches no open packet";
    endif;
    ring[l][a].current := true;
    ring[l][a].desc := true;
    ring[l][a].flow := desc_write[l].flow;
    ring[l][a].aborted := desc_write[l].aborted;
    ring[l][a].bp := desc_write[l].bp;
    ring[l][a].rank := desc_write[l].rank;
    open[l].valid := false;
    undefine open[l].age;
    undefine open[l].flow;
    undefine open[l].bp;
    undefine open[l].rank;
    desc_write[l].valid := false;
    undefine desc_write[l].own;
    undefine desc_write[l].flow;
    undefine desc_write[l].aborted;
    undefine desc_write[l].bp;
    undefine desc_write[l].rank;
  end;
endruleset;

rule "ring answers a read"
  read_req.valid
==>
var a: word_age_t;
    l: lane_t;
begin
  if read_rsp.valid then error "ring read while its data is pending"; endif;
  l := read_req.lane;
  read_rsp.valid := true;
  read_rsp.lane := l;
  -- a read whose link was lapped on the way gets a newer word, which the
  -- walker drops by its check after the read
  read_rsp.current := read_req.age <= W & ring[l][read_req.age].current;
  if read_rsp.current then
    a := read_req.age;
    read_rsp.identity := a;
    read_rsp.desc := ring[l][a].desc;
    if ring[l][a].desc then
      read_rsp.flow := ring[l][a].flow;
      read_rsp.aborted := ring[l][a].aborted;
      read_rsp.bp := ring[l][a].bp;
      read_rsp.rank := ring[l][a].rank;
    endif;
  endif;
  read_req.valid := false;
  undefine read_req.lane;
  undefine read_req.age;
end;

-- walker

ruleset f: flow_t do
  rule "walker takes a trigger"
    !quiet & walker.phase = IDLE
  ==>
  begin
    walker.phase := LOOK;
    walker.flow := f;
    walker.count := 0;
    look_req.valid := true;
    look_req.flow := f;
  end;
endruleset;

rule "walker takes its lookup result"
  look_rsp.valid
==>
begin
  if walker.phase != LOOK then error "lookup result that the walker does not expect"; endif;
  if look_rsp.hit.valid then
    walker.phase := HOP;
    walker.link := look_rsp.hit;
    walker.expect := look_rsp.rank;
    clear_link(walker.next);
  else
    end_walk();
  endif;
  look_rsp.valid := false;
  undefine look_rsp.hit;
  undefine look_rsp.rank;
end;

rule "walker hops"
  walker.phase = HOP
==>
var l: lane_t;
begin
  if !walker.link.valid | walker.count = LIMIT | walker.link.age = LAPPED then
    end_walk();
  else
    l := walker.link.lane;
    if open[l].valid & open[l].age = walker.link.age then
      if open[l].flow != walker.flow then
        end_walk();
      else
        assert open[l].rank = walker.expect "open packet out of chain order";
        walker.link := open[l].bp;
        walker.expect := next_rank(walker.expect);
      endif;
    else
      start_read(l, walker.link.age);
      walker.phase := DESC;
    endif;
  endif;
end;

rule "walker checks a descriptor"
  read_rsp.valid & walker.phase = DESC
==>
begin
  if walker.link.age = LAPPED then
    end_walk();
  else
    assert read_rsp.current "hop met neither an open packet nor a written descriptor";
    if !read_rsp.desc | read_rsp.identity != walker.link.age | read_rsp.flow != walker.flow then
      end_walk();
    else
      assert read_rsp.rank = walker.expect "chain out of request order";
      if read_rsp.aborted then
        walker.link := read_rsp.bp;
        walker.expect := next_rank(walker.expect);
        walker.phase := HOP;
      else
        assert walker.link.age >= 2 "closed descriptor without its data word";
        walker.next := read_rsp.bp;
        walker.link.age := walker.link.age - 1;
        start_read(walker.link.lane, walker.link.age);
        walker.phase := DATA;
      endif;
    endif;
  endif;
  clear_capture();
end;

rule "walker exports a data word"
  read_rsp.valid & walker.phase = DATA
==>
begin
  if walker.link.age != LAPPED then
    assert read_rsp.current & !read_rsp.desc & read_rsp.identity = walker.link.age
      "exported data word is not the one stored at its position in its lap";
  endif;
  walker.count := walker.count + 1;
  walker.link := walker.next;
  walker.expect := next_rank(walker.expect);
  clear_link(walker.next);
  walker.phase := HOP;
  clear_capture();
end;

rule "read data that the walker does not expect"
  read_rsp.valid & walker.phase != DESC & walker.phase != DATA
==>
begin
  error "ring data that the walker does not expect";
end;

-- drain

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & walker.phase = IDLE & forall m: lane_t do lane_idle(m) endforall
  & !look_req.valid & !look_rsp.valid & !read_req.valid & !read_rsp.valid
==>
begin
end;

startstate
begin
  for l: lane_t do
    for k: word_age_t do clear_word(l, k); endfor;
    for s: slot_t do clear_context(context[l][s]); endfor;
    request[l].valid := false;
    undefine request[l].flow;
    undefine request[l].own;
    response[l].valid := false;
    undefine response[l].bp;
    undefine response[l].rank;
    desc_write[l].valid := false;
    undefine desc_write[l].own;
    undefine desc_write[l].flow;
    undefine desc_write[l].aborted;
    undefine desc_write[l].bp;
    undefine desc_write[l].rank;
    open[l].valid := false;
    undefine open[l].age;
    undefine open[l].flow;
    undefine open[l].bp;
    undefine open[l].rank;
  endfor;
  bucket.valid := false;
  undefine bucket.tag;
  undefine bucket.lane;
  undefine bucket.age;
  undefine bucket.rank;
  look_req.valid := false;
  undefine look_req.flow;
  look_rsp.valid := false;
  undefine look_rsp.hit;
  undefine look_rsp.rank;
  read_req.valid := false;
  undefine read_req.lane;
  undefine read_req.age;
  clear_capture();
  end_walk();
  quiet := false;
end;

invariant "bucket link less than three laps old"
  !bucket.valid | bucket.age < AGE_CAP;

invariant "open packet not lapped"
  forall l: lane_t do !open[l].valid | open[l].age <= W endforall;
