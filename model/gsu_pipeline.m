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
  SKID_DEPTH: 2;

  -- switches for the counterexample runs, all false for the checked pipeline
  SHORT_HISTORY: false;       -- one history entry fewer than LATENCY
  NO_SAME_CYCLE_FILL: false;  -- allocation ignores the fill registered with it
  NO_ISSUED_BYPASS: false;    -- select ignores the element it took last cycle
  LATE_ENTRY_FREE: false;     -- a reissued entry is freed one edge late
  EARLY_REPORT: false;        -- report before dropped answers have arrived
  SKID_NOT_COMPARED: false;   -- a skid entry enters the request register without the compare
  KILL_COUNTED_ONCE: false;   -- two withdrawals at one edge release one count

type
  elem_t: 0 .. ELEM_COUNT - 1;
  bound_t: 0 .. ELEM_COUNT;
  line_t: 0 .. LINE_COUNT - 1;
  entry_t: 0 .. DEPTH - 1;
  slot_t: 0 .. DEPTH;
  age_t: 0 .. LATENCY - 1;
  hist_t: 0 .. HISTORY - 1;
  ops_t: 0 .. OP_COUNT;
  skid_t: 0 .. SKID_DEPTH - 1;
  skid_count_t: 0 .. SKID_DEPTH;
  flight_t: 0 .. 2 * ELEM_COUNT;   -- wide enough for a faulty variant to reach its check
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
  skid_count: skid_count_t;
  skid: array [skid_t] of stage_t;
  in_flight: flight_t;
  response_reg: response_t;
  entries: entries_t;
  fill_reg: line_reg_t;
  history: array [hist_t] of line_reg_t;

  requests: array [elem_t] of request_t;
  owed: array [line_t] of boolean;
  finished: boolean;

  -- checks only, no hardware behind them
  lowest: bound_t;
  withdrawn: array [elem_t] of boolean;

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

-- an entry at or above the fault is still the oldest ready candidate, and
-- leaves without a request when chosen
function entry_ready_for_select(i: entry_t): boolean;
begin
  if !entries[i].valid | !entries[i].ready then return false; endif;
  return !entries[i].leaving | LATE_ENTRY_FREE;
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

function in_pipe(e: elem_t): 0 .. 5 + SKID_DEPTH;
var n: 0 .. 5 + SKID_DEPTH;
begin
  n := 0;
  if select_reg.valid then if select_reg.elem = e then n := n + 1; endif; endif;
  if request_reg.valid then if request_reg.elem = e then n := n + 1; endif; endif;
  for i: skid_t do
    if i < skid_count then if skid[i].elem = e then n := n + 1; endif; endif;
  endfor;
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

-- requests between select and answer decode, which the count must follow
function requests_in_flight(): 0 .. 4 + SKID_DEPTH + ELEM_COUNT;
var n: 0 .. 4 + SKID_DEPTH + ELEM_COUNT;
begin
  n := skid_count;
  if select_reg.valid then n := n + 1; endif;
  if request_reg.valid then n := n + 1; endif;
  if response_reg.valid then n := n + 1; endif;
  for e: elem_t do
    if requests[e].held then n := n + 1; endif;
  endfor;
  return n;
end;

-- registered credit, one select stage ahead of the queue
function queue_credit(): boolean;
var n: 0 .. 2 + SKID_DEPTH;
begin
  n := skid_count;
  if select_reg.valid then n := n + 1; endif;
  if request_reg.valid then n := n + 1; endif;
  return n < 1 + SKID_DEPTH;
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
  skid_count := 0;
  undefine skid;
  in_flight := 0;
  undefine lowest;
  for e: elem_t do withdrawn[e] := false; endfor;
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
  lowest := ELEM_COUNT;
  for e: elem_t do
    issued[e] := false;
    issued_seen[e] := false;
    done[e] := false;
  endfor;
endrule;

-- one edge: fill input, ldN_req_ready, answer taken into the response
-- register, and the outcome the load-store unit gives the request taken at
-- this edge

ruleset fill: fill_t; pick: pick_t; outcome: outcome_t; ready: boolean do
  rule "edge"
    fill_allowed(fill) & answers_allowed(pick) &
    (request_reg.valid | ready) &
    ((request_reg.valid & ready) | outcome = 0)
  ==>
  var
    next_entries: entries_t;
    used: 0 .. DEPTH;
    next_issued: array [elem_t] of boolean;
    next_done: array [elem_t] of boolean;
    next_fault: bound_t;
    next_select: stage_t;
    next_request: stage_t;
    next_skid: array [skid_t] of stage_t;
    next_skid_count: skid_count_t;
    moving: stage_t;
    from_skid: boolean;
    kills: 0 .. 2;
    credit: boolean;
    taken: boolean;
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
    kills := 0;
    credit := queue_credit();

    -- entries freed one edge late in the faulty variant
    for i: entry_t do
      if next_entries[i].leaving then free_entry(next_entries, i); endif;
    endfor;

    -- select: the oldest ready entry leaves, with a request only below the
    -- fault, else the lowest eligible element is taken
    clear_stage(next_select);
    chosen := oldest_ready();
    if chosen < DEPTH then
      for i: entry_t do
        if entry_ready_for_select(i) then
          assert entries[chosen].rank <= entries[i].rank "older ready entry passed over";
        endif;
      endfor;
    endif;
    if chosen < DEPTH & (entries[chosen].elem >= fault | credit) then
      if entries[chosen].elem < fault then
        next_select.valid := true;
        next_select.elem := entries[chosen].elem;
        next_select.replay := true;
      endif;
      if LATE_ENTRY_FREE then
        next_entries[chosen].leaving := true;
      else
        free_entry(next_entries, chosen);
      endif;
    endif;
    if !next_select.valid & active & credit & (chosen = DEPTH | entries[chosen].elem >= fault) then
      for k: elem_t do
        if !next_select.valid & eligible(k) then
          next_select.valid := true;
          next_select.elem := k;
          next_select.replay := false;
          next_issued[k] := true;
          withdrawn[k] := false;
        endif;
      endfor;
    endif;
    if next_select.valid then in_flight := in_flight + 1; endif;

    -- request register: taken, withdrawn at or above the fault, or held
    taken := request_reg.valid & ready;
    next_request := request_reg;
    next_skid := skid;
    next_skid_count := skid_count;
    if request_reg.valid & !taken & request_reg.elem >= fault then
      withdrawn[request_reg.elem] := true;
      kills := kills + 1;
      clear_stage(next_request);
    elsif taken then
      clear_stage(next_request);
    endif;

    -- the oldest skid entry, else the request formed at this edge, enters
    -- the free request register through the fault compare
    clear_stage(moving);
    from_skid := false;
    if !next_request.valid then
      if skid_count > 0 then
        moving := skid[0];
        from_skid := true;
        for i: skid_t do
          if i + 1 < skid_count then next_skid[i] := skid[i + 1]; endif;
        endfor;
        next_skid_count := skid_count - 1;
        undefine next_skid[next_skid_count];
      elsif select_reg.valid then
        moving := select_reg;
      endif;
    endif;
    if moving.valid then
      if moving.elem >= fault & !(SKID_NOT_COMPARED & from_skid) then
        withdrawn[moving.elem] := true;
        kills := kills + 1;
      else
        next_request := moving;
      endif;
    endif;

    -- a request formed behind a held or waiting request is written into the
    -- skid without the compare
    if select_reg.valid & (from_skid | (next_request.valid & !moving.valid)) then
      next_skid[next_skid_count] := select_reg;
      next_skid_count := next_skid_count + 1;
    endif;

    if KILL_COUNTED_ONCE & kills = 2 then kills := 1; endif;
    in_flight := in_flight - kills;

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

    -- answer handling, every answer of the active op releases its count
    if response_reg.valid then
      e := response_reg.elem;
      if !active | e < start then
        error "answer for no element in flight";
      endif;
      in_flight := in_flight - 1;
      if response_reg.answer = FAULT & e < lowest then lowest := e; endif;
      if e < fault then
        switch response_reg.answer
        case HIT:
          if done[e] then error "element completes twice"; endif;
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

    -- request taken at this edge
    if taken then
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

    -- the fault compare used the register as it stood before this edge
    if next_request.valid then
      assert next_request.elem < fault "load presented at or above a fault of an earlier edge";
    endif;

    issued_seen := issued;
    issued := next_issued;
    done := next_done;
    fault := next_fault;
    entries := next_entries;
    select_reg := next_select;
    request_reg := next_request;
    skid := next_skid;
    skid_count := next_skid_count;

    -- completion report
    if active & (EARLY_REPORT | (in_flight = 0 & forall i: entry_t do !entries[i].valid endforall)) &
       forall k: elem_t do k < start | k >= fault | done[k] endforall then
      assert fault = lowest "report names a fault other than the lowest";
      assert requests_in_flight() = 0 "report with a request in flight";
      active := false;
      restart := fault < ELEM_COUNT;
      if restart then start := fault; else undefine start; endif;
      fault := 0;
      undefine lowest;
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

-- faults and withdrawal

invariant "fault element is the lowest faulting element"
  active -> fault = lowest;

invariant "withdrawn load squashed until issued again"
  forall e: elem_t do
    withdrawn[e] ->
      (active & (e >= fault | (e >= start & !issued[e] & !done[e]))) |
      (!active & restart & e >= start)
  endforall;

invariant "count of requests in flight matches the requests"
  in_flight = requests_in_flight();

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

-- cases the run must reach

cover "load at or above the fault held behind a request below it"
  active & request_reg.valid & request_reg.elem < fault &
  skid_count > 0 & skid[0].elem >= fault;

cover "load presented at or above a new fault"
  active & request_reg.valid & request_reg.elem >= fault;

cover "withdrawn load restarted"
  exists e: elem_t do withdrawn[e] & active & !issued[e] endexists;

cover "replay entry at the fault waits for its fill"
  exists i: entry_t do entries[i].valid & !entries[i].ready & entries[i].elem >= fault endexists;

-- age order

invariant "age matrix follows allocation order"
  forall i: entry_t do forall j: entry_t do
    (i != j & entries[i].valid & entries[j].valid) ->
      (entries[i].older[j] = (entries[i].rank < entries[j].rank))
  endforall endforall;
