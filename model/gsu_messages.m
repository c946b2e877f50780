-- every rule is one port transfer or one internal step, so transfers that
-- share an edge in hardware are tried here in both orders

const
  CTX_COUNT: 2;
  ELEM_COUNT: 2;
  LINE_COUNT: 2;
  REPLAY_DEPTH: 1;
  OP_COUNT: 2;
  SKID_DEPTH: 1;

  -- switches for the counterexample runs, all false for the checked protocol
  WITHDRAW_STORE: false;     -- drop a valid store offer at a fault, as Faults and restart words it
  EARLY_REPORT: false;       -- report before dropped answers have arrived
  REPORT_BEFORE_SQUASH: false;
  NO_FILL_HISTORY: false;    -- a fill before the miss answer is forgotten
  WITHDRAW_ANY_CONTEXT: false;   -- the withdrawal compare takes any context's fault
  LOWER_FAULT_IGNORED: false;    -- a later, lower fault keeps the first fault element
  WITHDRAWN_NOT_REISSUED: false; -- the restart leaves out the withdrawn loads
  WITHDRAW_KEEPS_COUNT: false;   -- a withdrawal keeps its count of requests in flight

type
  ctx_t: 0 .. CTX_COUNT - 1;
  elem_t: 0 .. ELEM_COUNT - 1;
  bound_t: 0 .. ELEM_COUNT;
  line_t: 0 .. LINE_COUNT - 1;
  value_t: 0 .. CTX_COUNT;
  count_t: 0 .. ELEM_COUNT;
  ops_t: 0 .. OP_COUNT;
  skid_t: 0 .. SKID_DEPTH - 1;
  skid_count_t: 0 .. SKID_DEPTH;
  copies_t: 0 .. SKID_DEPTH + 3;

  place_t: enum { INACTIVE, WAITING, IN_FLIGHT, PARKED, DONE, SQUASHED };
  kind_t: enum { GATHER, SCATTER };
  answer_t: enum { HIT, MISS, RETRY, FAULT };

  element_t: record
    place: place_t;
    line: line_t;
    pending: boolean;
    ready: boolean;
    wait_line: line_t;
    heard: boolean;
    data: value_t;
  end;

  context_t: record
    active: boolean;
    restart: boolean;
    kind: kind_t;
    start: elem_t;
    fault: bound_t;
    squash_due: boolean;
    younger: boolean;
    ops: ops_t;
    elements: array [elem_t] of element_t;
  end;

  request_t: record
    held: boolean;
    store: boolean;
    answer: answer_t;
    line: line_t;
  end;

  store_t: record
    elem: elem_t;
    line: line_t;
    value: value_t;
  end;

  store_buffer_t: record
    count: count_t;
    stores: array [elem_t] of store_t;
    squashed_from: bound_t;
  end;

  offer_t: record
    valid: boolean;
    ctx: ctx_t;
    elem: elem_t;
  end;

  tag_t: record
    ctx: ctx_t;
    elem: elem_t;
  end;

  load_queue_t: record
    head: offer_t;
    count: skid_count_t;
    skid: array [skid_t] of tag_t;
  end;

var
  contexts: array [ctx_t] of context_t;
  store_offer: offer_t;
  load_queue: load_queue_t;
  in_flight: array [ctx_t] of count_t;
  requests: array [ctx_t] of array [elem_t] of request_t;
  held: array [ctx_t] of store_buffer_t;
  owed: array [line_t] of boolean;
  memory: array [line_t] of value_t;
  expected: array [line_t] of value_t;
  finished: boolean;

  -- checks only, no hardware behind them
  lowest: array [ctx_t] of bound_t;
  withdrawn: array [ctx_t] of array [elem_t] of boolean;

function other(x: ctx_t): ctx_t;
begin
  return (x + 1) % CTX_COUNT;
end;

function store_value(x: ctx_t): value_t;
begin
  return x + 1;
end;

function replay_used(): 0 .. CTX_COUNT * ELEM_COUNT;
var n: 0 .. CTX_COUNT * ELEM_COUNT;
begin
  n := 0;
  for x: ctx_t do
    for e: elem_t do
      if contexts[x].elements[e].place = PARKED then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function overlaps(x: ctx_t; kind: kind_t; l0: line_t; l1: line_t): boolean;
var y: ctx_t;
begin
  y := other(x);
  if !contexts[y].active | contexts[y].kind = kind then return false; endif;
  for e: elem_t do
    if contexts[y].elements[e].place != INACTIVE then
      if contexts[y].elements[e].line = l0 | contexts[y].elements[e].line = l1 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function stores_left(x: ctx_t): boolean;
begin
  return contexts[x].active & contexts[x].kind = SCATTER &
         exists e: elem_t do contexts[x].elements[e].place = WAITING endexists;
end;

-- pending exactly while one request is queued, at the load-store unit or on
-- the store port, and never lost below the fault
function ownership_kept(): boolean;
var copies: array [ctx_t] of array [elem_t] of copies_t;
begin
  for x: ctx_t do
    for e: elem_t do
      if requests[x][e].held then copies[x][e] := 1; else copies[x][e] := 0; endif;
    endfor;
  endfor;
  if load_queue.head.valid then
    alias n: copies[load_queue.head.ctx][load_queue.head.elem] do n := n + 1; endalias;
  endif;
  for i: skid_t do
    if i < load_queue.count then
      alias n: copies[load_queue.skid[i].ctx][load_queue.skid[i].elem] do n := n + 1; endalias;
    endif;
  endfor;
  if store_offer.valid then
    alias n: copies[store_offer.ctx][store_offer.elem] do n := n + 1; endalias;
  endif;

  for x: ctx_t do
    for e: elem_t do
      alias el: contexts[x].elements[e]; n: copies[x][e] do
        if n > 1 | (n = 1) != el.pending then return false; endif;
        if contexts[x].active & el.place != INACTIVE then
          if e < contexts[x].fault then
            if el.place = SQUASHED | (el.place = IN_FLIGHT & !el.pending) then return false; endif;
          endif;
        endif;
      endalias;
    endfor;
  endfor;
  return true;
end;

function pending_count(x: ctx_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: elem_t do
    if contexts[x].elements[e].pending then n := n + 1; endif;
  endfor;
  return n;
end;

-- compared against the fault register of the load's own context
function at_fault(x: ctx_t; e: elem_t): boolean;
begin
  if WITHDRAW_ANY_CONTEXT then
    return exists y: ctx_t do contexts[y].active & e >= contexts[y].fault endexists;
  endif;
  return e >= contexts[x].fault;
end;

procedure withdraw(x: ctx_t; e: elem_t);
begin
  contexts[x].elements[e].pending := false;
  if !WITHDRAW_KEEPS_COUNT then
    in_flight[x] := in_flight[x] - 1;
  endif;
  withdrawn[x][e] := true;
end;

procedure clear_head();
begin
  load_queue.head.valid := false;
  undefine load_queue.head.ctx;
  undefine load_queue.head.elem;
end;

-- the oldest skid entry moves into the empty request register, or is
-- withdrawn there without being presented
procedure skid_move();
var t: tag_t;
begin
  if load_queue.count > 0 then
    t := load_queue.skid[0];
    for i: skid_t do
      if i + 1 < load_queue.count then
        load_queue.skid[i] := load_queue.skid[i + 1];
      endif;
    endfor;
    load_queue.count := load_queue.count - 1;
    undefine load_queue.skid[load_queue.count];
    if at_fault(t.ctx, t.elem) then
      withdraw(t.ctx, t.elem);
    else
      load_queue.head.valid := true;
      load_queue.head.ctx := t.ctx;
      load_queue.head.elem := t.elem;
    endif;
  endif;
end;

procedure clear_element(var el: element_t);
begin
  el.place := INACTIVE;
  el.ready := false;
  undefine el.line;
  undefine el.wait_line;
  undefine el.heard;
  undefine el.data;
end;

procedure open_op(x: ctx_t; kind: kind_t; start: elem_t; l0: line_t; l1: line_t);
var lines: array [elem_t] of line_t;
begin
  lines[0] := l0;
  lines[1] := l1;
  alias c: contexts[x] do
    c.active := true;
    c.ops := c.ops + 1;
    c.restart := false;
    c.kind := kind;
    c.start := start;
    c.fault := ELEM_COUNT;
    c.squash_due := false;
    c.younger := kind = SCATTER & contexts[other(x)].active & contexts[other(x)].kind = SCATTER;
    lowest[x] := ELEM_COUNT;
    for e: elem_t do
      alias el: c.elements[e] do
        if e >= start & !(WITHDRAWN_NOT_REISSUED & withdrawn[x][e]) then
          el.place := WAITING;
          el.ready := false;
          el.line := lines[e];
        else
          clear_element(el);
          el.line := lines[e];
        endif;
      endalias;
    endfor;
  endalias;
end;

procedure take_fault(x: ctx_t; e: elem_t);
begin
  alias c: contexts[x] do
    if e < c.fault & !(LOWER_FAULT_IGNORED & c.fault < ELEM_COUNT) then
      c.fault := e;
      for f: elem_t do
        alias el: c.elements[f] do
          if f >= e & el.place != INACTIVE then
            el.place := SQUASHED;
            el.ready := false;
            undefine el.wait_line;
            undefine el.data;
          endif;
        endalias;
      endfor;
      if c.kind = SCATTER then
        c.squash_due := true;
        if WITHDRAW_STORE & store_offer.valid & store_offer.ctx = x & store_offer.elem >= e then
          error "store request withdrawn while valid";
        endif;
      endif;
    endif;
  endalias;
end;

startstate
begin
  for x: ctx_t do
    contexts[x].active := false;
    contexts[x].restart := false;
    undefine contexts[x].kind;
    undefine contexts[x].start;
    undefine contexts[x].fault;
    contexts[x].squash_due := false;
    contexts[x].younger := false;
    contexts[x].ops := 0;
    for e: elem_t do
      contexts[x].elements[e].pending := false;
      clear_element(contexts[x].elements[e]);
      requests[x][e].held := false;
      undefine requests[x][e].store;
      undefine requests[x][e].answer;
      undefine requests[x][e].line;
    endfor;
    held[x].count := 0;
    undefine held[x].stores;
    held[x].squashed_from := ELEM_COUNT;
    in_flight[x] := 0;
    undefine lowest[x];
    for e: elem_t do withdrawn[x][e] := false; endfor;
  endfor;
  clear_head();
  load_queue.count := 0;
  undefine load_queue.skid;
  store_offer.valid := false;
  undefine store_offer.ctx;
  undefine store_offer.elem;
  for l: line_t do
    owed[l] := false;
    memory[l] := 0;
    expected[l] := 0;
  endfor;
  finished := false;
end;

-- dispatch

ruleset x: ctx_t; kind: kind_t; l0: line_t; l1: line_t do
  rule "dispatch new op"
    !contexts[x].active & contexts[x].ops < OP_COUNT & !contexts[x].restart &
    l0 = 0 & !overlaps(x, kind, l0, l1)
  ==>
  begin
    open_op(x, kind, 0, l0, l1);
  endrule;
endruleset;

ruleset x: ctx_t do
  rule "dispatch restart"
    !contexts[x].active & contexts[x].ops < OP_COUNT & contexts[x].restart &
    !overlaps(x, contexts[x].kind, contexts[x].elements[0].line, contexts[x].elements[1].line)
  ==>
  begin
    open_op(x, contexts[x].kind, contexts[x].start,
            contexts[x].elements[0].line, contexts[x].elements[1].line);
  endrule;
endruleset;

-- load pipe: a selected load enters the empty request register, else waits
-- in a skid register, and the load-store unit decides its answer on taking it

ruleset x: ctx_t; e: elem_t do
  rule "load select"
    contexts[x].active & contexts[x].kind = GATHER &
    (contexts[x].elements[e].place = WAITING |
     (contexts[x].elements[e].place = PARKED & contexts[x].elements[e].ready)) &
    load_queue.count < SKID_DEPTH
  ==>
  begin
    alias el: contexts[x].elements[e] do
      el.place := IN_FLIGHT;
      el.ready := false;
      undefine el.wait_line;
      el.pending := true;
    endalias;
    in_flight[x] := in_flight[x] + 1;
    withdrawn[x][e] := false;
    if !load_queue.head.valid & load_queue.count = 0 then
      load_queue.head.valid := true;
      load_queue.head.ctx := x;
      load_queue.head.elem := e;
    else
      load_queue.skid[load_queue.count].ctx := x;
      load_queue.skid[load_queue.count].elem := e;
      load_queue.count := load_queue.count + 1;
    endif;
  endrule;
endruleset;

ruleset answer: answer_t; l: line_t do
  rule "load taken"
    load_queue.head.valid & (answer = MISS | l = 0)
  ==>
  var x: ctx_t; e: elem_t;
  begin
    x := load_queue.head.ctx;
    e := load_queue.head.elem;
    alias el: contexts[x].elements[e]; r: requests[x][e] do
      if r.held then error "second request for a tag in flight"; endif;
      undefine el.heard;
      r.held := true;
      r.store := false;
      r.answer := answer;
      if answer = MISS then
        r.line := l;
        owed[l] := true;
        if el.place = IN_FLIGHT then el.heard := false; endif;
      else
        undefine r.line;
      endif;
    endalias;
    clear_head();
    skid_move();
  endrule;
endruleset;

-- a load at or above its fault leaves the request register unless taken
-- first. The step may come any time after the fault, which covers the
-- design's single edge.

rule "load withdrawn"
  load_queue.head.valid & at_fault(load_queue.head.ctx, load_queue.head.elem)
==>
begin
  withdraw(load_queue.head.ctx, load_queue.head.elem);
  clear_head();
  skid_move();
endrule;

rule "skid move"
  !load_queue.head.valid & load_queue.count > 0
==>
begin
  skid_move();
endrule;

ruleset x: ctx_t; e: elem_t do
  rule "load answer"
    requests[x][e].held & !requests[x][e].store
  ==>
  begin
    alias el: contexts[x].elements[e]; r: requests[x][e] do
      if !el.pending then error "load answer for no request"; endif;
      r.held := false;
      el.pending := false;
      in_flight[x] := in_flight[x] - 1;
      if r.answer = FAULT & e < lowest[x] then lowest[x] := e; endif;
      if el.place = SQUASHED then
        undefine el.heard;
      elsif el.place = DONE then
        error "element completes twice";
      elsif el.place != IN_FLIGHT then
        error "load answer for an element not in flight";
      else
        switch r.answer
        case HIT:
          el.place := DONE;
          el.data := memory[el.line];
        case MISS:
          if replay_used() >= REPLAY_DEPTH then
            el.place := WAITING;
          else
            el.place := PARKED;
            el.wait_line := r.line;
            el.ready := el.heard & !NO_FILL_HISTORY;
          endif;
        case RETRY:
          el.place := WAITING;
        case FAULT:
          take_fault(x, e);
        endswitch;
        undefine el.heard;
      endif;
      undefine r.answer;
      undefine r.line;
      undefine r.store;
    endalias;
  endrule;
endruleset;

-- fill of a line the load-store unit owes

ruleset l: line_t do
  rule "fill"
    owed[l]
  ==>
  begin
    owed[l] := false;
    for x: ctx_t do
      for e: elem_t do
        alias el: contexts[x].elements[e] do
          if requests[x][e].held then
            if !requests[x][e].store & el.place = IN_FLIGHT then
              if requests[x][e].answer = MISS then
                if requests[x][e].line = l then el.heard := true; endif;
              endif;
            endif;
          endif;
          if el.place = PARKED & el.wait_line = l then
            el.ready := true;
          endif;
        endalias;
      endfor;
    endfor;
  endrule;
endruleset;

-- store pipe: one scatter at a time in dispatch order, elements ascending

ruleset x: ctx_t; e: elem_t do
  rule "store offer"
    !store_offer.valid &
    contexts[x].active & contexts[x].kind = SCATTER &
    contexts[x].elements[e].place = WAITING &
    (forall f: elem_t do f >= e | contexts[x].elements[f].place != WAITING endforall) &
    !(contexts[x].younger & stores_left(other(x)))
  ==>
  begin
    contexts[x].elements[e].place := IN_FLIGHT;
    contexts[x].elements[e].pending := true;
    in_flight[x] := in_flight[x] + 1;
    store_offer.valid := true;
    store_offer.ctx := x;
    store_offer.elem := e;
  endrule;
endruleset;

ruleset fails: boolean do
  rule "store taken"
    store_offer.valid
  ==>
  var x: ctx_t; e: elem_t;
  begin
    x := store_offer.ctx;
    e := store_offer.elem;
    if e >= held[x].squashed_from then error "store sent after its squash"; endif;
    if requests[x][e].held then error "second request for a tag in flight"; endif;
    requests[x][e].held := true;
    requests[x][e].store := true;
    if fails then
      requests[x][e].answer := FAULT;
    else
      requests[x][e].answer := HIT;
      alias b: held[x] do
        b.stores[b.count].elem := e;
        b.stores[b.count].line := contexts[x].elements[e].line;
        b.stores[b.count].value := store_value(x);
        b.count := b.count + 1;
      endalias;
    endif;
    store_offer.valid := false;
    undefine store_offer.ctx;
    undefine store_offer.elem;
  endrule;
endruleset;

ruleset x: ctx_t; e: elem_t do
  rule "store answer"
    requests[x][e].held & requests[x][e].store
  ==>
  begin
    alias el: contexts[x].elements[e]; r: requests[x][e] do
      r.held := false;
      el.pending := false;
      in_flight[x] := in_flight[x] - 1;
      if r.answer = FAULT & e < lowest[x] then lowest[x] := e; endif;
      if el.place = IN_FLIGHT then
        if r.answer = HIT then
          el.place := DONE;
        else
          take_fault(x, e);
        endif;
      elsif el.place = DONE then
        error "element completes twice";
      elsif el.place != SQUASHED then
        error "store answer for an element not in flight";
      endif;
      undefine r.answer;
      undefine r.store;
    endalias;
  endrule;
endruleset;

-- squash waits for a valid store offer of its context to be taken, so that
-- the offer is never dropped and no store follows the squash

ruleset x: ctx_t do
  rule "squash"
    contexts[x].active & contexts[x].squash_due &
    (WITHDRAW_STORE | !(store_offer.valid & store_offer.ctx = x))
  ==>
  var kept: store_buffer_t;
  begin
    alias c: contexts[x]; b: held[x] do
      kept.count := 0;
      undefine kept.stores;
      for i: elem_t do
        if i < b.count then
          if b.stores[i].elem < c.fault then
            kept.stores[kept.count] := b.stores[i];
            kept.count := kept.count + 1;
          endif;
        endif;
      endfor;
      b.count := kept.count;
      b.stores := kept.stores;
      b.squashed_from := c.fault;
      c.squash_due := false;
    endalias;
  endrule;
endruleset;

-- completion report, taken at once; stores become visible here

ruleset x: ctx_t do
  rule "completion report"
    contexts[x].active &
    (forall e: elem_t do
       contexts[x].elements[e].place = INACTIVE |
       contexts[x].elements[e].place = DONE |
       contexts[x].elements[e].place = SQUASHED endforall) &
    (EARLY_REPORT | in_flight[x] = 0) &
    (REPORT_BEFORE_SQUASH | !contexts[x].squash_due) &
    !(contexts[x].kind = SCATTER & contexts[x].younger)
  ==>
  begin
    alias c: contexts[x]; b: held[x] do
      assert c.fault = lowest[x] "report names a fault other than the lowest";
      assert forall e: elem_t do !c.elements[e].pending endforall "report with a request in flight";

      -- done set
      for e: elem_t do
        if c.elements[e].place != INACTIVE then
          if e < c.fault then
            assert c.elements[e].place = DONE "element below the fault not done";
          else
            assert c.elements[e].place = SQUASHED "element at the fault reported";
          endif;
        endif;
      endfor;

      if c.kind = GATHER then
        for e: elem_t do
          if c.elements[e].place = DONE then
            assert c.elements[e].data = memory[c.elements[e].line] "gathered data stale";
          endif;
        endfor;
      else
        assert !(contexts[other(x)].active & contexts[other(x)].kind = SCATTER &
                 !contexts[other(x)].younger) "scatter report out of dispatch order";

        for e: elem_t do
          if c.elements[e].place = DONE then
            expected[c.elements[e].line] := store_value(x);
          endif;
        endfor;

        for i: elem_t do
          if i < b.count then
            assert b.stores[i].elem < c.fault "store at the fault made visible";
            if i > 0 then
              assert b.stores[i - 1].elem < b.stores[i].elem "stores out of element order";
            endif;
            memory[b.stores[i].line] := b.stores[i].value;
          endif;
        endfor;
        for l: line_t do
          assert memory[l] = expected[l] "visible memory differs from dispatch order";
        endfor;

        if contexts[other(x)].active then
          contexts[other(x)].younger := false;
        endif;
      endif;

      c.active := false;
      c.squash_due := false;
      c.restart := c.fault < ELEM_COUNT;
      if c.restart then
        c.start := c.fault;
      else
        undefine c.start;
        undefine c.kind;
      endif;
      undefine c.fault;
      undefine lowest[x];
      c.younger := false;
      for e: elem_t do
        if c.restart then
          c.elements[e].place := INACTIVE;
          c.elements[e].ready := false;
          undefine c.elements[e].wait_line;
          undefine c.elements[e].heard;
          undefine c.elements[e].data;
        else
          clear_element(c.elements[e]);
        endif;
      endfor;
      b.count := 0;
      undefine b.stores;
      b.squashed_from := ELEM_COUNT;
    endalias;
  endrule;
endruleset;

-- faults and withdrawal

invariant "fault element is the lowest faulting element"
  forall x: ctx_t do
    contexts[x].active -> contexts[x].fault = lowest[x]
  endforall;

invariant "element never lost or requested twice"
  ownership_kept();

invariant "withdrawn load squashed until issued again"
  forall x: ctx_t do forall e: elem_t do
    withdrawn[x][e] ->
      (contexts[x].active &
       ((contexts[x].elements[e].place = SQUASHED & e >= contexts[x].fault) |
        contexts[x].elements[e].place = WAITING)) |
      (!contexts[x].active & contexts[x].restart & e >= contexts[x].start)
  endforall endforall;

invariant "count of requests in flight matches the requests"
  forall x: ctx_t do in_flight[x] = pending_count(x) endforall;

-- ownership

invariant "element in flight is pending"
  forall x: ctx_t do forall e: elem_t do
    (contexts[x].elements[e].place = IN_FLIGHT -> contexts[x].elements[e].pending) &
    (contexts[x].elements[e].pending ->
       contexts[x].elements[e].place = IN_FLIGHT | contexts[x].elements[e].place = SQUASHED)
  endforall endforall;

invariant "squashed exactly at and above the fault"
  forall x: ctx_t do forall e: elem_t do
    contexts[x].active & contexts[x].elements[e].place != INACTIVE ->
      ((contexts[x].elements[e].place = SQUASHED) = (e >= contexts[x].fault))
  endforall endforall;

invariant "replay queue within its depth"
  replay_used() <= REPLAY_DEPTH;

invariant "parked entry has a fill coming"
  forall x: ctx_t do forall e: elem_t do
    contexts[x].elements[e].place = PARKED & !contexts[x].elements[e].ready ->
      owed[contexts[x].elements[e].wait_line]
  endforall endforall;

invariant "held store belongs to a live scatter"
  forall x: ctx_t do
    held[x].count > 0 -> contexts[x].active & contexts[x].kind = SCATTER
  endforall;

-- cases the run must reach

cover "load at or above the fault held behind another context's load"
  load_queue.head.valid & load_queue.count > 0 &
  load_queue.skid[0].ctx != load_queue.head.ctx &
  at_fault(load_queue.skid[0].ctx, load_queue.skid[0].elem);

cover "load presented at or above a new fault"
  load_queue.head.valid & at_fault(load_queue.head.ctx, load_queue.head.elem);

cover "withdrawn load restarted"
  exists x: ctx_t do exists e: elem_t do
    withdrawn[x][e] & contexts[x].active & contexts[x].elements[e].place = WAITING
  endexists endexists;

-- every context runs its ops to the end; a state that can only repeat
-- itself is a deadlock, so the end state toggles a bit

rule "all ops complete"
  forall x: ctx_t do !contexts[x].active & contexts[x].ops = OP_COUNT endforall &
  forall l: line_t do !owed[l] endforall
==>
begin
  finished := !finished;
endrule;
