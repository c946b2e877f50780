-- one firing of "edge" is one core_clk edge, and *_reg holds what the last
-- edge captured. Answers come 1 to LATENCY edges after the request edge and
-- are allocated in the cycle they are registered, so the history needs
-- LATENCY entries to hold a fill taken at the request edge.

const
  ELEM_COUNT: 3;
  LINE_COUNT: 2;
  DEPTH: 2;
  LATENCY: 2;
  HISTORY: 2;
  OP_COUNT: 2;

  -- switches for the counterexample runs, all false for the checked pipeline
  SHORT_HISTORY: false;       -- one history entry fewer than LATENCY
  NO_SAME_CYCLE_FILL: false;  -- allocation ignores the fill registered with it
  NO_ISSUED_BYPASS: false;    -- select ignores the element it took last cycle
  LATE_ENTRY_FREE: false;     -- a reissued entry is freed one edge late
  EARLY_REPORT: false;        -- report before dropped answers have arrived

type
  elem_t: 0 .. ELEM_COUNT - 1;
  bound_t: 0 .. ELEM_COUNT;
  line_t: 0 .. LINE_COUNT - 1;
  entry_t: 0 .. DEPTH - 1;
  slot_t: 0 .. DEPTH;
  age_t: 0 .. LATENCY - 1;
  hist_t: 0 .. HISTORY - 1;
  ops_t: 0 .. OP_COUNT;
  answer_t: enum { HIT, MISS, RETRY, FAULT };
  fill_t: 0 .. LINE_COUNT;          -- LINE_COUNT: no fill
  pick_t: 0 .. ELEM_COUNT;          -- ELEM_COUNT: no answer
  outcome_t: 0 .. LINE_COUNT + 2;   -- hit, retry, fault, miss on line k

  stage_t: record
    valid: boolean;
    elem: elem_t;
    replay: boolean;
  end;

  request_t: record
    held: boolean;
    age: age_t;
    answer: answer_t;
    line: line_t;
  end;

  response_t: record
    valid: boolean;
    elem: elem_t;
    answer: answer_t;
    line: line_t;
  end;

  entry_r: record
    valid: boolean;
    leaving: boolean;
    elem: elem_t;
    line: line_t;
    ready: boolean;
    older: array [entry_t] of boolean;
    rank: entry_t;
  end;

  entries_t: array [entry_t] of entry_r;

  line_reg_t: record
    valid: boolean;
    line: line_t;
  end;

var
  active: boolean;
  ops: ops_t;
  start: elem_t;
  fault: bound_t;             -- 0 while idle, so nothing issues
  restart: boolean;
  issued: array [elem_t] of boolean;
  issued_seen: array [elem_t] of boolean;
  done: array [elem_t] of boolean;

  select_reg: stage_t;
  request_reg: stage_t;
  response_reg: response_t;
  entries: entries_t;
  fill_reg: line_reg_t;
  history: array [hist_t] of line_reg_t;

  requests: array [elem_t] of request_t;
  owed: array [line_t] of boolean;
  finished: boolean;

function history_hit(l: line_t): boolean;
begin
  for i: hist_t do
    if !(SHORT_HISTORY & i = HISTORY - 1) then
      if history[i].valid then
        if history[i].line = l then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

function entry_ready_for_select(i: entry_t): boolean;
begin
  if !entries[i].valid | !entries[i].ready then return false; endif;
  if entries[i].leaving & !LATE_ENTRY_FREE then return false; endif;
  return entries[i].elem < fault;
end;

function oldest_ready(): slot_t;
begin
  for i: entry_t do
    if entry_ready_for_select(i) then
      if forall j: entry_t do j = i | !entry_ready_for_select(j) | !entries[j].older[i] endforall then
        return i;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

function eligible(e: elem_t): boolean;
begin
  if !active | e < start | e >= fault | done[e] | issued_seen[e] then return false; endif;
  if !NO_ISSUED_BYPASS & select_reg.valid then
    if select_reg.elem = e then return false; endif;
  endif;
  return true;
end;

function in_pipe(e: elem_t): 0 .. 5;
var n: 0 .. 5;
begin
  n := 0;
  if select_reg.valid then if select_reg.elem = e then n := n + 1; endif; endif;
  if request_reg.valid then if request_reg.elem = e then n := n + 1; endif; endif;
  if requests[e].held then n := n + 1; endif;
  if response_reg.valid then if response_reg.elem = e then n := n + 1; endif; endif;
  for i: entry_t do
    if entries[i].valid & !entries[i].leaving then
      if entries[i].elem = e then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function outstanding(): boolean;
begin
  return exists e: elem_t do in_pipe(e) > 0 endexists;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.elem;
  undefine s.replay;
end;

procedure clear_entry(var en: entry_r);
begin
  en.valid := false;
  en.leaving := false;
  en.ready := false;
  undefine en.elem;
  undefine en.line;
  undefine en.rank;
  for j: entry_t do en.older[j] := false; endfor;
end;

-- the rank is a check on the age matrix and has no hardware behind it
procedure free_entry(var list: entries_t; i: entry_t);
begin
  for j: entry_t do
    if j != i & list[j].valid then
      if list[j].rank > list[i].rank then list[j].rank := list[j].rank - 1; endif;
    endif;
    list[j].older[i] := false;
  endfor;
  clear_entry(list[i]);
end;

function answers_allowed(pick: pick_t): boolean;
begin
  if pick < ELEM_COUNT then
    if !requests[pick].held then return false; endif;
  endif;
  for e: elem_t do
    if requests[e].held then
      if requests[e].age = LATENCY - 1 & pick != e then return false; endif;
    endif;
  endfor;
  return true;
end;

function fill_allowed(fill: fill_t): boolean;
begin
  if fill = LINE_COUNT then return true; endif;
  return owed[fill];
end;

startstate
begin
  active := false;
  ops := 0;
  undefine start;
  fault := 0;
  restart := false;
  for e: elem_t do
    issued[e] := false;
    issued_seen[e] := false;
    done[e] := false;
    requests[e].held := false;
    undefine requests[e].age;
    undefine requests[e].answer;
    undefine requests[e].line;
  endfor;
  clear_stage(select_reg);
  clear_stage(request_reg);
  response_reg.valid := false;
  undefine response_reg.elem;
  undefine response_reg.answer;
  undefine response_reg.line;
  for i: entry_t do clear_entry(entries[i]); endfor;
  fill_reg.valid := false;
  undefine fill_reg.line;
  for i: hist_t do
    history[i].valid := false;
    undefine history[i].line;
  endfor;
  for l: line_t do owed[l] := false; endfor;
  finished := false;
end;

-- dispatch, first op from element 0, a faulted op restarts at its fault

rule "dispatch"
  !active & ops < OP_COUNT
==>
begin
  active := true;
  ops := ops + 1;
  if !restart then start := 0; endif;
  restart := false;
  fault := ELEM_COUNT;
  for e: elem_t do
    issued[e] := false;
    issued_seen[e] := false;
    done[e] := false;
  endfor;
endrule;

-- one edge: fill input, answer taken into the response register, and the
-- outcome the load-store unit gives the request taken at this edge

ruleset fill: fill_t; pick: pick_t; outcome: outcome_t do
  rule "edge"
    fill_allowed(fill) & answers_allowed(pick) &
    (request_reg.valid | outcome = 0)
  ==>
  var
    next_entries: entries_t;
    used: 0 .. DEPTH;
    next_issued: array [elem_t] of boolean;
    next_done: array [elem_t] of boolean;
    next_fault: bound_t;
    next_select: stage_t;
    next_request: stage_t;
    chosen: slot_t;
    free: slot_t;
    e: elem_t;
    line: line_t;
    answer: answer_t;
  begin
    next_entries := entries;
    next_issued := issued;
    next_done := done;
    next_fault := fault;

    -- entries freed one edge late in the faulty variant
    for i: entry_t do
      if next_entries[i].leaving then free_entry(next_entries, i); endif;
    endfor;

    -- select: oldest ready entry ahead of the lowest eligible element
    clear_stage(next_select);
    chosen := oldest_ready();
    if chosen < DEPTH then
      for i: entry_t do
        if entry_ready_for_select(i) then
          assert entries[chosen].rank <= entries[i].rank "older ready entry passed over";
        endif;
      endfor;
      next_select.valid := true;
      next_select.elem := entries[chosen].elem;
      next_select.replay := true;
      if LATE_ENTRY_FREE then
        next_entries[chosen].leaving := true;
      else
        free_entry(next_entries, chosen);
      endif;
    elsif active then
      for k: elem_t do
        if !next_select.valid & eligible(k) then
          next_select.valid := true;
          next_select.elem := k;
          next_select.replay := false;
          next_issued[k] := true;
        endif;
      endfor;
    endif;

    -- bank read: elements at or above the fault are killed here
    clear_stage(next_request);
    if select_reg.valid then
      if select_reg.elem < fault then
        next_request := select_reg;
      endif;
    endif;

    -- fill compare against entries already allocated
    if fill_reg.valid then
      for i: entry_t do
        if entries[i].valid then
          if entries[i].line = fill_reg.line then
            next_entries[i].ready := true;
          endif;
        endif;
      endfor;
    endif;

    -- answer handling
    if response_reg.valid then
      e := response_reg.elem;
      if !active | e < start then
        error "answer for no element in flight";
      endif;
      if e < fault then
        switch response_reg.answer
        case HIT:
          next_done[e] := true;
        case RETRY:
          next_issued[e] := false;
        case FAULT:
          next_fault := e;
        case MISS:
          line := response_reg.line;
          free := DEPTH;
          for i: entry_t do
            if !entries[i].valid & free = DEPTH then free := i; endif;
          endfor;
          if free = DEPTH then
            next_issued[e] := false;
          else
            used := 0;
            for j: entry_t do
              if next_entries[j].valid then used := used + 1; endif;
            endfor;
            next_entries[free].rank := used;
            next_entries[free].valid := true;
            next_entries[free].leaving := false;
            next_entries[free].elem := e;
            next_entries[free].line := line;
            next_entries[free].ready := history_hit(line) |
              (!NO_SAME_CYCLE_FILL & fill_reg.valid & fill_reg.line = line);
            for j: entry_t do
              next_entries[free].older[j] := false;
              if j != free & next_entries[j].valid then
                next_entries[j].older[free] := true;
              endif;
            endfor;
          endif;
        endswitch;
      endif;
    endif;

    -- a new fault drops its entries
    for i: entry_t do
      if next_entries[i].valid then
        if next_entries[i].elem >= next_fault then
          free_entry(next_entries, i);
        endif;
      endif;
    endfor;

    -- history shift
    for i: hist_t do
      if i < HISTORY - 1 then
        history[HISTORY - 1 - i] := history[HISTORY - 2 - i];
      endif;
    endfor;
    history[0] := fill_reg;

    -- load-store unit: answer into the response register, age the rest
    if pick < ELEM_COUNT then
      response_reg.valid := true;
      response_reg.elem := pick;
      response_reg.answer := requests[pick].answer;
      if requests[pick].answer = MISS then
        response_reg.line := requests[pick].line;
      else
        undefine response_reg.line;
      endif;
      requests[pick].held := false;
      undefine requests[pick].age;
      undefine requests[pick].answer;
      undefine requests[pick].line;
    else
      response_reg.valid := false;
      undefine response_reg.elem;
      undefine response_reg.answer;
      undefine response_reg.line;
    endif;
    for k: elem_t do
      if requests[k].held then requests[k].age := requests[k].age + 1; endif;
    endfor;

    -- request taken at this edge, ready held high
    if request_reg.valid then
      e := request_reg.elem;
      if requests[e].held then error "second request for a tag in flight"; endif;
      requests[e].held := true;
      requests[e].age := 0;
      if outcome = 0 then
        requests[e].answer := HIT;
      elsif outcome = 1 then
        requests[e].answer := RETRY;
      elsif outcome = 2 then
        requests[e].answer := FAULT;
      else
        requests[e].answer := MISS;
        requests[e].line := outcome - 3;
        owed[outcome - 3] := true;
      endif;
    endif;

    -- fill input, owed from the request edge onwards
    if fill < LINE_COUNT then
      owed[fill] := false;
      fill_reg.valid := true;
      fill_reg.line := fill;
    else
      fill_reg.valid := false;
      undefine fill_reg.line;
    endif;

    issued_seen := issued;
    issued := next_issued;
    done := next_done;
    fault := next_fault;
    entries := next_entries;
    select_reg := next_select;
    request_reg := next_request;

    -- completion report
    if active & (EARLY_REPORT | !outstanding()) &
       forall k: elem_t do k < start | k >= fault | done[k] endforall then
      active := false;
      restart := fault < ELEM_COUNT;
      if restart then start := fault; else undefine start; endif;
      fault := 0;
      for k: elem_t do
        issued[k] := false;
        issued_seen[k] := false;
        done[k] := false;
      endfor;
    endif;
  endrule;
endruleset;

-- end state: all ops reported and every fill delivered; the toggle keeps it
-- from reading as a deadlock

rule "all ops complete"
  !active & ops = OP_COUNT & !outstanding() &
  forall l: line_t do !owed[l] endforall
==>
begin
  finished := !finished;
endrule;

-- ownership and reissue

invariant "element in at most one place"
  forall e: elem_t do in_pipe(e) <= 1 endforall;

invariant "issued element below the fault is in the pipe"
  forall e: elem_t do
    active & issued[e] & !done[e] & e < fault -> in_pipe(e) = 1
  endforall;

invariant "entry only for an issued element"
  forall i: entry_t do
    entries[i].valid & !entries[i].leaving -> active & issued[entries[i].elem]
  endforall;

-- wakeup

invariant "parked entry has a fill coming"
  forall i: entry_t do
    entries[i].valid & !entries[i].ready ->
      owed[entries[i].line] | (fill_reg.valid & fill_reg.line = entries[i].line)
  endforall;

-- age order

invariant "age matrix follows allocation order"
  forall i: entry_t do forall j: entry_t do
    (i != j & entries[i].valid & entries[j].valid) ->
      (entries[i].older[j] = (entries[i].rank < entries[j].rank))
  endforall endforall;
