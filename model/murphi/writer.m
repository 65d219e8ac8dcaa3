const
  -- 13 for release 1.3, 20 for revision 2.0
  RELEASE: 20;
  -- with false, a packet that finds no context is dropped as release 1.3's writer drops it,
  -- so that the run goes on to the faults behind it
  LOSS_STOPS: true;

  CONTEXTS: (RELEASE = 13) ? 2 : 4;
  WORST: (RELEASE = 13) ? 29 : 26;
  UNCONTENDED: 5;
  OUTSTANDING: 2;
  -- core edges from the edge that completes a context's end and response to the one that frees it
  FREE_BOUND: 10;

  -- time in eighths of a core cycle; a lane cycle is taken as 17 of them
  CORE_UNITS: 8;
  LANE_UNITS: 17;

  -- core edges from the one that captures an entry's write pointer to the writer's registers
  CROSSING: 5;
  -- core edges from the writer's registers to flow_req for a mark
  DECISION: 3;
  -- lane edges from the start to the request point's entry
  MARK_EDGE: 25;

  -- lane cycles of the packet classes: 2 and 42 to 44 lane bytes (runts), 46 to 48 (aborted, with or
  -- without a flow), 101 to 104 (well-formed or aborted, request point before the end)
  CLASSES: 4;
  LONGEST: 26;

type
  class_t: 0..CLASSES;
  context_t: 0..CONTEXTS-1;
  count_t: 0..CONTEXTS;
  slot_t: 0..OUTSTANDING-1;
  pin_count_t: 0..LONGEST+1;
  mark_count_t: 1..MARK_EDGE;
  lane_wait_t: 1..LANE_UNITS;
  crossing_t: 1..CROSSING+1;
  decision_t: 1..DECISION;
  elapsed_t: 0..WORST;
  wait_t: 0..FREE_BOUND;

  kind_t: enum { EMPTY, FIRST, WORD, LAST, SINGLE };

  mark_t: record
    valid: boolean;
    tag: boolean;
    flow: boolean;
  end;

  pending_mark_t: record
    valid: boolean;
    count: mark_count_t;
    tag: boolean;
    flow: boolean;
  end;

  -- eligible and tag are ghosts of the first word: the packet reaches 46 lane bytes, and which mark is its own
  entry_t: record
    kind: kind_t;
    eligible: boolean;
    tag: boolean;
    mark: mark_t;
  end;

  -- request numbers count modulo 2, which tells a request from the one before it
  context_rec: record
    busy: boolean;
    parity: boolean;
    eligible: boolean;
    tag: boolean;
    ended: boolean;
    decided: boolean;
    linked: boolean;
    answered: boolean;
    request: boolean;
    bp_valid: boolean;
    bp: boolean;
    wait: wait_t;
  end;

  table_rec: record
    valid: boolean;
    request: boolean;
    bp_valid: boolean;
    elapsed: elapsed_t;
  end;

  response_rec: record
    valid: boolean;
    request: boolean;
    bp_valid: boolean;
  end;

var
  -- lane clock side
  lane_wait: lane_wait_t;
  pin_class: class_t;
  pin_count: pin_count_t;
  pin_tag: boolean;
  next_tag: boolean;
  marks: array [0..1] of pending_mark_t;

  -- crossing, parser and hash
  crossing: array [crossing_t] of entry_t;
  decision: array [decision_t] of mark_t;

  -- writer, contexts kept oldest first
  phase: boolean;
  hold: boolean;
  pointer_odd: boolean;
  ending: boolean;
  holds_context: boolean;
  open_context: context_t;
  context: array [context_t] of context_rec;
  target_valid: boolean;
  response_target: context_t;

  -- flow table as the lane sees it, one flow
  table: array [slot_t] of table_rec;
  linked_before: boolean;
  next_request: boolean;
  response: response_rec;

function cycles(k: class_t): pin_count_t;
begin
  switch k
    case 1: return 1;
    case 2: return 11;
    case 3: return 12;
    case 4: return 26;
  else
    return 0;
  endswitch;
end;

function eligible(k: class_t): boolean;
begin
  return cycles(k) >= 12;
end;

function ready(c: context_t): boolean;
begin
  return context[c].busy & context[c].ended & context[c].decided
       & (!context[c].linked | context[c].answered);
end;

function busy_count(): count_t;
var n: count_t;
begin
  n := 0;
  for c: context_t do
    if context[c].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function lane_edge(): boolean;
begin
  return lane_wait <= CORE_UNITS;
end;

-- the pins take a new start in the lane cycle after the packet's last one and its gap
function pins_free(): boolean;
begin
  return pin_class = 0 | pin_count >= cycles(pin_class);
end;

-- entry of the current packet at its next lane edge
function pin_kind(): kind_t;
var n: pin_count_t;
    e: 0..LONGEST+2;
begin
  if pin_class = 0 then return EMPTY; endif;
  n := cycles(pin_class);
  if pin_count >= n + 1 then return EMPTY; endif;
  e := pin_count + 1;
  if n <= 8 then
    if e = n + 1 then return SINGLE; endif;
    return EMPTY;
  endif;
  if e = 9 then return FIRST; endif;
  if e = n + 1 then return LAST; endif;
  if e > 9 & e <= n & (e - 1) % 8 = 0 then return WORD; endif;
  return EMPTY;
end;

function entry_due(): boolean;
begin
  return pin_kind() != EMPTY | (marks[0].valid & marks[0].count = 1);
end;

-- idle fields
procedure clear_mark(var m: mark_t);
begin
  m.valid := false;
  undefine m.tag;
  undefine m.flow;
end;

procedure clear_pending(var m: pending_mark_t);
begin
  m.valid := false;
  undefine m.count;
  undefine m.tag;
  undefine m.flow;
end;

procedure clear_entry(var e: entry_t);
begin
  e.kind := EMPTY;
  undefine e.eligible;
  undefine e.tag;
  clear_mark(e.mark);
end;

procedure clear_context(var c: context_rec);
begin
  c.busy := false;
  undefine c.parity;
  undefine c.eligible;
  undefine c.tag;
  undefine c.ended;
  undefine c.decided;
  undefine c.linked;
  undefine c.answered;
  undefine c.request;
  undefine c.bp_valid;
  undefine c.bp;
  undefine c.wait;
end;

procedure clear_table(var t: table_rec);
begin
  t.valid := false;
  undefine t.request;
  undefine t.bp_valid;
  undefine t.elapsed;
end;

procedure clear_response(var r: response_rec);
begin
  r.valid := false;
  undefine r.request;
  undefine r.bp_valid;
end;

-- each firing is one rising edge of core_clk. start is the class of a packet whose first half-word is
-- taken at a lane edge since the last core edge, flow its flow decision, slip captures a lane edge that
-- meets this core edge one edge later, and respond loads the lane's flow_rsp register
ruleset start: class_t; flow: boolean; slip: boolean; respond: boolean do
  rule "core edge"
    (start = 0 | (lane_edge() & pins_free()))
    & (!flow | (start != 0 & eligible(start)))
    & (!slip | (lane_edge() & lane_wait = CORE_UNITS & entry_due()))
    & (!respond | (table[0].valid & table[0].elapsed + 1 >= UNCONTENDED))
    & (respond | !table[0].valid | table[0].elapsed + 1 < WORST)
  ==>
  var item: entry_t;
      entry: entry_t;
      used: count_t;
      alloc: boolean;
      data_load: boolean;
      data_odd: boolean;
      found: boolean;
      select: context_t;
      go: boolean;
      was_ready: array [context_t] of boolean;
      matches: count_t;
      target: context_t;
      place: 0..1;
      kind: kind_t;
  begin
    for s: slot_t do
      if table[s].valid then
        table[s].elapsed := table[s].elapsed + 1;
      endif;
    endfor;

    item := crossing[1];
    used := busy_count();

    alloc := item.kind = FIRST | item.kind = SINGLE;
    if alloc & used = CONTEXTS & LOSS_STOPS then
      error "packet finds no free descriptor context";
    endif;
    data_load := (alloc & used < CONTEXTS) | ((item.kind = WORD | item.kind = LAST) & holds_context);

    -- descriptor write, oldest ready context first
    found := false;
    for c: context_t do
      was_ready[c] := ready(c);
      if ready(c) & !found then
        found := true;
        select := c;
      endif;
    endfor;
    go := found & context[select].parity = phase & !data_load & !hold;

    -- flow_rsp register of the last edge
    if response.valid then
      if !target_valid then
        error "flow response credited to a packet that did not make its request";
      endif;
      target := response_target;
      if !(context[target].linked & !context[target].answered
           & context[target].request = response.request) then
        error "flow response credited to a packet that did not make its request";
      endif;
      context[target].answered := true;
      context[target].bp_valid := response.bp_valid;
      if response.bp_valid then context[target].bp := !response.request; endif;
      clear_response(response);
    endif;

    -- end of the open packet, a runt settled at once
    if ending then
      if holds_context then
        context[open_context].ended := true;
        if !context[open_context].eligible then
          context[open_context].decided := true;
          context[open_context].linked := false;
        endif;
      endif;
      holds_context := false;
      undefine open_context;
      ending := false;
    endif;

    -- flow decision and request
    if decision[1].valid then
      matches := 0;
      for c: context_t do
        if context[c].busy & context[c].eligible & !context[c].decided & context[c].tag = decision[1].tag then
          matches := matches + 1;
          target := c;
        endif;
      endfor;
      assert matches <= 1 "mark matches two contexts";
      assert matches = 1 | !LOSS_STOPS "mark of a packet without a context";
      if matches = 1 then
        context[target].decided := true;
        context[target].linked := decision[1].flow;
        if decision[1].flow then
          if RELEASE = 20 then
            assert !table[0].valid "flow request while the previous one is outstanding";
          endif;
          assert !table[OUTSTANDING-1].valid "more flow requests outstanding than the table holds";
          if table[0].valid then place := 1; else place := 0; endif;
          table[place].valid := true;
          table[place].request := next_request;
          table[place].bp_valid := linked_before;
          table[place].elapsed := 0;
          linked_before := true;
          context[target].request := next_request;
          target_valid := true;
          response_target := target;
          next_request := !next_request;
        endif;
      endif;
    endif;
    for d := 1 to DECISION - 1 do
      decision[d] := decision[d + 1];
    endfor;
    clear_mark(decision[DECISION]);

    -- items
    if alloc then
      if used < CONTEXTS then
        context[used].busy := true;
        context[used].parity := pointer_odd;
        context[used].eligible := item.eligible;
        if item.eligible then context[used].tag := item.tag; endif;
        context[used].ended := false;
        context[used].decided := false;
        context[used].linked := false;
        context[used].answered := false;
        context[used].wait := 0;
        holds_context := true;
        open_context := used;
        -- descriptor and first word take two positions
        data_odd := !pointer_odd;
      else
        holds_context := false;
        undefine open_context;
      endif;
    elsif data_load then
      data_odd := pointer_odd;
      pointer_odd := !pointer_odd;
    endif;
    if item.kind = LAST | item.kind = SINGLE then
      ending := true;
    endif;
    if item.mark.valid then
      decision[DECISION] := item.mark;
    endif;

    -- ring write register
    if data_load then
      hold := data_odd != phase;
    else
      hold := false;
    endif;

    -- contexts that wait for their descriptor write
    for c: context_t do
      if was_ready[c] & !(go & c = select) then
        assert context[c].wait + 1 < FREE_BOUND "context not freed within the bound after its end and response";
        context[c].wait := context[c].wait + 1;
      endif;
    endfor;

    if go then
      if context[select].linked & context[select].bp_valid then
        assert context[select].bp != context[select].request
          "descriptor's back-pointer is not the request before its own";
      endif;
      for c: context_t do
        if c >= select & c < CONTEXTS - 1 then
          context[c] := context[c + 1];
        endif;
      endfor;
      clear_context(context[CONTEXTS - 1]);
      if holds_context & open_context > select then
        open_context := open_context - 1;
      endif;
      if target_valid then
        if response_target = select then
          target_valid := false;
          undefine response_target;
        elsif response_target > select then
          response_target := response_target - 1;
        endif;
      endif;
    endif;

    -- flow table
    if respond then
      response.valid := true;
      response.request := table[0].request;
      response.bp_valid := table[0].bp_valid;
      for s := 0 to OUTSTANDING - 2 do
        table[s] := table[s + 1];
      endfor;
      clear_table(table[OUTSTANDING - 1]);
    endif;

    phase := !phase;

    -- crossing
    for k := 1 to CROSSING do
      crossing[k] := crossing[k + 1];
    endfor;
    clear_entry(crossing[CROSSING + 1]);

    -- lane edge since the last core edge
    if lane_edge() then
      clear_entry(entry);
      kind := pin_kind();
      if pin_class != 0 & pin_count < cycles(pin_class) + 1 then
        pin_count := pin_count + 1;
      endif;
      if kind != EMPTY then
        entry.kind := kind;
        if kind = FIRST | kind = SINGLE then
          entry.eligible := eligible(pin_class);
          if entry.eligible then entry.tag := pin_tag; endif;
        endif;
      endif;
      if marks[1].valid then
        marks[1].count := marks[1].count - 1;
      endif;
      if marks[0].valid then
        if marks[0].count = 1 then
          entry.mark.valid := true;
          entry.mark.tag := marks[0].tag;
          entry.mark.flow := marks[0].flow;
          marks[0] := marks[1];
          clear_pending(marks[1]);
        else
          marks[0].count := marks[0].count - 1;
        endif;
      endif;

      if start != 0 then
        pin_class := start;
        pin_count := 0;
        if eligible(start) then
          pin_tag := next_tag;
          next_tag := !next_tag;
          assert !marks[1].valid "three request points pending";
          if marks[0].valid then place := 1; else place := 0; endif;
          marks[place].valid := true;
          marks[place].count := MARK_EDGE;
          marks[place].tag := pin_tag;
          marks[place].flow := flow;
        else
          undefine pin_tag;
        endif;
      endif;

      if entry.kind != EMPTY | entry.mark.valid then
        if slip then
          crossing[CROSSING + 1] := entry;
        else
          assert crossing[CROSSING].kind = EMPTY & !crossing[CROSSING].mark.valid "two entries in one core cycle";
          crossing[CROSSING] := entry;
        endif;
      endif;
      lane_wait := lane_wait + LANE_UNITS - CORE_UNITS;
    else
      lane_wait := lane_wait - CORE_UNITS;
    endif;
  end;
endruleset;

ruleset w: lane_wait_t; p: boolean do
  startstate
  begin
    lane_wait := w;
    pin_class := 0;
    pin_count := 0;
    undefine pin_tag;
    next_tag := false;
    for m := 0 to 1 do clear_pending(marks[m]); endfor;
    for k: crossing_t do clear_entry(crossing[k]); endfor;
    for d: decision_t do clear_mark(decision[d]); endfor;
    phase := p;
    hold := false;
    pointer_odd := false;
    ending := false;
    holds_context := false;
    undefine open_context;
    for c: context_t do clear_context(context[c]); endfor;
    target_valid := false;
    undefine response_target;
    for s: slot_t do clear_table(table[s]); endfor;
    linked_before := false;
    next_request := false;
    clear_response(response);
  end;
endruleset;
