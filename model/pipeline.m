-- Slice pipeline of one set, edge by edge, with the top's issue, the backend table and firmware.

const
  FLOWS : 3;                   -- flows of the set
  WAYS : 2;
  ENTRIES : 2;                 -- pending entries the set's flows can hold
  CREDITS : 2;                 -- PENDING
  WRITES : 6;                  -- write buffer
  WORDS : 2;                   -- exception FIFO words firmware lets build up
  READ_GAP : 6;                -- edges from the mark bit to the EXCEPTIONS read, at least
  SET_LOOKUPS : true;
  OTHER_LOOKUPS : false;       -- lookups of other sets, seen only as reads and writes
  REFERENCE : true;            -- compare every verdict with the rule list
  FAULT : 0;

-- FAULT breaks one rule, 0 is the specified behaviour:
--   1  a pending entry stops matching when its install enters the buffer
--   2  a write latched between read and verdict is not forwarded
--   3  a pending entry matches verdicts up to edge tw+3
--   4  an entry is freed two edges after its install, whatever its follows
--   5  no lu_hold
--   6  lu_credit carries one credit a cycle
--   7  rule 3 ignores the overflow bit
--   8  OVF_MARK wins over an exception in the same cycle
--   9  OVF_CLEAR wins over an exception in the same cycle
--  10  an entry is freed only in a cycle that carries a verdict
--  11  a follow reads the table again
--  12  an entry is freed once its follows have taken, even before its install
--  13  an install takes the active bank at edge 7
--  14  a hit ignores the claim of another key
--  15  victim choice ignores pending claims
--  16  a refresh is queued even with one queued for the way
--  17  OVF_CLEAR clears the mark bit and leaves the overflow bit

type
  Flow : scalarset(FLOWS);
  Entry : 0..ENTRIES-1;
  EntryOrNone : 0..ENTRIES;
  Way : 0..WAYS-1;
  WayOrNone : 0..WAYS;
  Bank : 0..1;
  Words : 0..WORDS;
  Stage : 0..5;                -- results after edges 4 to 9

  Other : enum { NONE, PLAIN, REFRESH, ALLOCATE };
  Kind : enum { HIT, NEW, FOLLOW, EXCEPTION };
  Carry : enum { NOTHING, TAKE, EXCEPTION_WORD, OTHER_NEW };
  EntryState : enum { FREE, WAIT, QUEUED, WRITTEN };
  Firmware : enum { IDLE, MARKED, COUNTING };
  Env : enum { QUIET, FLIP, EPOCH, MARK, READ, CLEAR_BIT };

  Backend : record
    flow : Flow;
    bank : Bank;
  end;

  Slot : record
    valid : boolean;
    other : Other;             -- NONE for a lookup of the set
    flow : Flow;
  end;

  WayWord : record
    valid : boolean;
    old : boolean;             -- written in an earlier epoch, so aged
    key : Flow;
    backend : Backend;
  end;

  Write : record
    other : boolean;
    install : boolean;
    way : Way;
    key : Flow;
    backend : Backend;
    old : boolean;
    entry : Entry;
  end;

  Pending : record
    state : EntryState;
    flow : Flow;
    way : Way;
    bank : Bank;
    backend : Backend;
    time : 0..3;               -- WAIT: edges since the verdict, WRITTEN: edges since the install
  end;

  Decision : record
    kind : Kind;
    way : Way;
    entry : Entry;
  end;

  Result : record
    carry : Carry;
    entry : Entry;             -- TAKE
    flow : Flow;               -- TAKE, EXCEPTION_WORD
    bank : Bank;               -- TAKE, fault 11 only
  end;

  Forward : record
    valid : boolean;
    way : Way;
    word : WayWord;            -- the way before the write
  end;

var
  -- TOP
  credits : 0..CREDITS;
  issue : Slot;                -- after edge 1

  -- SLICE
  lu_credit : 0..2;
  lu_hold : boolean;
  read : Slot;                 -- after edge 2, the way SRAMs read
  compare : Slot;              -- after edge 3
  ways : array [Way] of WayWord;
  writes : array [0..WRITES-1] of Write;
  write_count : 0..WRITES;
  pending : array [Entry] of Pending;
  others : 0..CREDITS;         -- pending entries of other sets
  overflow : boolean;
  mark : boolean;
  results : array [Stage] of Result;
  forward : Forward;           -- fault 2 only

  -- BACKEND TABLE
  active : Bank;

  -- FIRMWARE
  fifo : array [0..WORDS-1] of Flow;
  fifo_count : Words;
  firmware : Firmware;
  gap : 0..READ_GAP-1;
  owed : Words;
  held : array [Flow] of boolean;

  -- GHOST
  tenure : array [Flow] of Backend;

-- VIEWS OF THE SET

function live(e : Entry; spec : boolean) : boolean;
begin
  switch pending[e].state
  case WAIT:
    return true;
  case QUEUED:
    return spec | FAULT != 1;
  case WRITTEN:
    if !spec & FAULT = 3 then
      return pending[e].time <= 2;
    endif;
    return pending[e].time = 0;
  else
    return false;
  endswitch;
end;

-- the way as the verdict sees it
function word(w : Way; spec : boolean) : WayWord;
begin
  if !spec & FAULT = 2 & forward.valid & forward.way = w then
    return forward.word;
  endif;
  return ways[w];
end;

function claimed(w : Way; f : Flow; spec : boolean) : boolean;
begin
  for e : Entry do
    if live(e, spec) & pending[e].way = w & pending[e].flow != f & (spec | FAULT != 14) then
      return true;
    endif;
  endfor;
  for i := 0 to WRITES - 1 do
    if i < write_count & !writes[i].other & writes[i].install & writes[i].way = w
       & writes[i].key != f then
      return true;
    endif;
  endfor;
  return false;
end;

function held_way(w : Way; spec : boolean) : boolean;
begin
  for e : Entry do
    if live(e, spec) & pending[e].way = w & (spec | FAULT != 15) then
      return true;
    endif;
  endfor;
  for i := 0 to WRITES - 1 do
    if i < write_count & !writes[i].other & writes[i].way = w then
      return true;
    endif;
  endfor;
  return false;
end;

function refresh_queued(w : Way) : boolean;
begin
  for i := 0 to WRITES - 1 do
    if i < write_count & !writes[i].other & !writes[i].install & writes[i].way = w then
      return true;
    endif;
  endfor;
  return false;
end;

function in_way(f : Flow; w : Way; spec : boolean) : boolean;
var x : WayWord;
begin
  x := word(w, spec);
  return x.valid & x.key = f & !claimed(w, f, spec);
end;

function victim(spec : boolean) : WayOrNone;
var x : WayWord;
begin
  for w : Way do
    x := word(w, spec);
    if !x.valid & !held_way(w, spec) then
      return w;
    endif;
  endfor;
  for w : Way do
    x := word(w, spec);
    if x.valid & x.old & !held_way(w, spec) then
      return w;
    endif;
  endfor;
  return WAYS;
end;

-- the rule list, on the specified view of the set or on the pipeline's own
function decide(f : Flow; spec : boolean) : Decision;
var d : Decision; v : WayOrNone;
begin
  undefine d;
  for e : Entry do
    if live(e, spec) & pending[e].flow = f then
      d.kind := FOLLOW;
      d.entry := e;
      return d;
    endif;
  endfor;
  for w : Way do
    if in_way(f, w, spec) then
      d.kind := HIT;
      d.way := w;
      return d;
    endif;
  endfor;
  v := victim(spec);
  if (overflow & (spec | FAULT != 7)) | v = WAYS then
    d.kind := EXCEPTION;
    return d;
  endif;
  d.kind := NEW;
  d.way := v;
  return d;
end;

-- the backend the entry's response carried
function response_of(e : Entry) : Backend;
var b : Backend;
begin
  b.flow := pending[e].flow;
  b.bank := pending[e].bank;
  return b;
end;

function same(a : Decision; b : Decision) : boolean;
begin
  if a.kind != b.kind then
    return false;
  endif;
  switch a.kind
  case HIT, NEW:
    return a.way = b.way;
  case FOLLOW:
    return a.entry = b.entry;
  else
    return true;
  endswitch;
end;

-- in the table or in a pending entry
function placed(f : Flow) : boolean;
begin
  for e : Entry do
    if (pending[e].state = WAIT | pending[e].state = QUEUED) & pending[e].flow = f then
      return true;
    endif;
  endfor;
  for w : Way do
    if in_way(f, w, true) then
      return true;
    endif;
  endfor;
  return false;
end;

function exception_on_way(f : Flow) : boolean;
begin
  for s : Stage do
    if results[s].carry = EXCEPTION_WORD & results[s].flow = f then return true; endif;
  endfor;
  for i := 0 to WORDS - 1 do
    if i < fifo_count & fifo[i] = f then return true; endif;
  endfor;
  return false;
end;

function slot_has(x : Slot; f : Flow) : boolean;
begin
  return x.valid & x.other = NONE & x.flow = f;
end;

function in_flight(f : Flow) : boolean;
begin
  return slot_has(issue, f) | slot_has(read, f) | slot_has(compare, f) | exception_on_way(f);
end;

function lookups() : 0..3;
var n : 0..3;
begin
  n := 0;
  if issue.valid then n := n + 1; endif;
  if read.valid then n := n + 1; endif;
  if compare.valid then n := n + 1; endif;
  return n;
end;

function allocated() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if pending[e].state != FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function followed(e : Entry; last : Stage) : boolean;
begin
  for s : Stage do
    if s <= last & results[s].carry = TAKE & results[s].entry = e then
      return true;
    endif;
  endfor;
  return false;
end;

function quiet() : boolean;
begin
  return lookups() = 0 & write_count = 0 & allocated() = 0 & others = 0 & fifo_count = 0
       & lu_credit = 0 & forall s : Stage do results[s].carry = NOTHING endforall;
end;

-- ONE CLOCK EDGE

procedure push_write(var q : array [0..WRITES-1] of Write; var n : 0..WRITES; x : Write);
begin
  assert n < WRITES "write buffer overflow";
  q[n] := x;
  n := n + 1;
end;

procedure edge(next : Slot; env : Env);
var
  d : Decision;
  reference : Decision;
  f : Flow;
  x : Write;
  w : WayWord;
  r : Result;
  b : Backend;
  new_ways : array [Way] of WayWord;
  new_writes : array [0..WRITES-1] of Write;
  new_count : 0..WRITES;
  new_pending : array [Entry] of Pending;
  new_results : array [Stage] of Result;
  new_forward : Forward;
  new_overflow : boolean;
  new_mark : boolean;
  returned : 0..2;
  reading : boolean;
  excepted : boolean;
  freed : EntryOrNone;
  other_freed : boolean;
  e : EntryOrNone;
  counted : Words;
begin
  counted := fifo_count;
  new_ways := ways;
  new_pending := pending;
  new_overflow := overflow;
  new_mark := mark;
  returned := 0;
  excepted := false;
  other_freed := false;
  undefine new_forward;
  new_forward.valid := false;
  reading := issue.valid;

  -- latch the head of the write buffer in a cycle without a read
  undefine new_writes;
  new_count := 0;
  for i := 0 to WRITES - 1 do
    if i < write_count & (i > 0 | reading) then
      new_writes[new_count] := writes[i];
      new_count := new_count + 1;
    endif;
  endfor;
  if write_count > 0 & !reading then
    x := writes[0];
    if x.other then
      if x.install then
        other_freed := true;
      endif;
    else
      if FAULT = 2 then
        new_forward.valid := true;
        new_forward.way := x.way;
        new_forward.word := ways[x.way];
      endif;
      if x.install then
        assert pending[x.entry].state = QUEUED & pending[x.entry].way = x.way
             & pending[x.entry].flow = x.key "install without its claim";
        assert !isundefined(tenure[x.key].bank) & tenure[x.key] = x.backend
             "install with another backend";
        new_ways[x.way].valid := true;
        new_ways[x.way].key := x.key;
        new_ways[x.way].backend := x.backend;
        new_ways[x.way].old := x.old;
        new_pending[x.entry].state := WRITTEN;
        new_pending[x.entry].time := 0;
      else
        new_ways[x.way].old := x.old;
      endif;
    endif;
  endif;
  lu_hold := FAULT != 5 & reading & write_count > 0;

  -- query latched at edge 5, response written into the entry at edge 7
  for i : Entry do
    switch pending[i].state
    case WAIT:
      if pending[i].time = 0 then
        new_pending[i].bank := active;
      endif;
      if pending[i].time = 2 then
        new_pending[i].state := QUEUED;
        new_pending[i].backend.flow := pending[i].flow;
        new_pending[i].backend.bank := pending[i].bank;
        undefine new_pending[i].time;
        tenure[pending[i].flow] := new_pending[i].backend;
        undefine x;
        x.other := false;
        x.install := true;
        x.way := pending[i].way;
        x.key := pending[i].flow;
        x.backend := new_pending[i].backend;
        if FAULT = 13 then
          x.backend.bank := active;
        endif;
        x.old := false;
        x.entry := i;
        push_write(new_writes, new_count, x);
      else
        new_pending[i].time := pending[i].time + 1;
      endif;
    case WRITTEN:
      if pending[i].time < 3 then
        new_pending[i].time := pending[i].time + 1;
      endif;
    endswitch;
  endfor;

  -- installs of other sets, three edges after the verdict
  if results[2].carry = OTHER_NEW then
    undefine x;
    x.other := true;
    x.install := true;
    push_write(new_writes, new_count, x);
  endif;

  -- follows take the entry's backend at edge 8, exception words reach the FIFO at edge 10
  for s : Stage do
    undefine new_results[s];
    new_results[s].carry := NOTHING;
  endfor;
  for s := 1 to 5 do
    r := results[s - 1];
    if s <= 2 | (s = 3 & r.carry = TAKE) | r.carry = EXCEPTION_WORD then
      new_results[s] := r;
    endif;
    if FAULT = 11 & s = 1 & r.carry = TAKE then
      new_results[s].bank := active;
    endif;
  endfor;
  if results[3].carry = TAKE then
    r := results[3];
    assert (pending[r.entry].state = QUEUED | pending[r.entry].state = WRITTEN)
         & pending[r.entry].flow = r.flow "freed entry read by a later follow";
    if FAULT = 11 then
      b.flow := r.flow;
      b.bank := r.bank;
    else
      b := pending[r.entry].backend;
    endif;
    assert b = response_of(r.entry) "follow without the response's backend";
  endif;
  if results[5].carry = EXCEPTION_WORD then
    fifo[fifo_count] := results[5].flow;
    fifo_count := fifo_count + 1;
  endif;

  -- verdict at edge 4
  if compare.valid then
    if compare.other = NONE then
      f := compare.flow;
      d := decide(f, false);
      reference := decide(f, true);
      assert !REFERENCE | same(d, reference) "verdict differs from the rule list";

      switch d.kind
      case FOLLOW:
        new_results[0].carry := TAKE;
        new_results[0].entry := d.entry;
        new_results[0].flow := f;
        returned := 1;

      case HIT:
        w := word(d.way, false);
        assert !isundefined(tenure[f].bank) & tenure[f] = w.backend "hit with another backend";
        if w.old & (!refresh_queued(d.way) | FAULT = 16) then
          undefine x;
          x.other := false;
          x.install := false;
          x.way := d.way;
          x.key := f;
          x.backend := w.backend;
          x.old := false;
          push_write(new_writes, new_count, x);
        endif;
        returned := 1;

      case EXCEPTION:
        new_overflow := true;
        new_mark := false;
        excepted := true;
        new_results[0].carry := EXCEPTION_WORD;
        new_results[0].flow := f;
        returned := 1;

      case NEW:
        assert !placed(f) "new verdict for a flow in the table";
        assert !held[f] & !exception_on_way(f) "firmware flow installed";
        e := ENTRIES;
        for i : Entry do
          if e = ENTRIES & pending[i].state = FREE then
            e := i;
          endif;
        endfor;
        undefine new_pending[e];
        new_pending[e].state := WAIT;
        new_pending[e].flow := f;
        new_pending[e].way := d.way;
        new_pending[e].time := 0;
        undefine tenure[f];
        if ways[d.way].valid then
          undefine tenure[ways[d.way].key];
        endif;
      endswitch;
    else
      switch compare.other
      case REFRESH:
        undefine x;
        x.other := true;
        x.install := false;
        push_write(new_writes, new_count, x);
        returned := 1;
      case ALLOCATE:
        others := others + 1;
        new_results[0].carry := OTHER_NEW;
      else
        returned := 1;
      endswitch;
    endif;
  endif;

  -- free one entry an edge, once its window has closed and its follows have taken
  freed := ENTRIES;
  if !other_freed & (FAULT != 10 | compare.valid) then
    for i : Entry do
      if freed = ENTRIES
         & ((pending[i].state = WRITTEN & pending[i].time >= 1) | (FAULT = 12 & pending[i].state = QUEUED))
         & (FAULT = 4 | ((FAULT != 3 | pending[i].time >= 3) & !followed(i, 2))) then
        freed := i;
      endif;
    endfor;
  endif;
  if freed < ENTRIES then
    undefine new_pending[freed];
    new_pending[freed].state := FREE;
    returned := returned + 1;
  endif;
  if other_freed then
    others := others - 1;
    returned := returned + 1;
  endif;

  -- credits
  credits := credits + lu_credit;
  if next.valid then
    credits := credits - 1;
  endif;
  if FAULT = 6 & returned = 2 then
    returned := 1;
  endif;
  lu_credit := returned;

  -- pipeline registers
  compare := read;
  read := issue;
  issue := next;

  -- environment at this edge
  switch env
  case FLIP:
    active := 1 - active;
  case EPOCH:
    for i : Way do
      if new_ways[i].valid then
        new_ways[i].old := true;
      endif;
    endfor;
    for i := 0 to WRITES - 1 do
      if i < new_count & !new_writes[i].other then
        new_writes[i].old := true;
      endif;
    endfor;
  case MARK:
    firmware := MARKED;
    gap := 0;
    if !excepted | FAULT = 8 then
      new_mark := true;
    endif;
  case READ:
    owed := counted;
    undefine gap;
    firmware := COUNTING;
  case CLEAR_BIT:
    if mark & (!excepted | FAULT = 9) then
      new_overflow := FAULT = 17 & new_overflow;
      new_mark := false;
    endif;
    owed := 0;
    firmware := IDLE;
  endswitch;
  if firmware = MARKED & env != MARK & gap < READ_GAP - 1 then
    gap := gap + 1;
  endif;

  ways := new_ways;
  writes := new_writes;
  write_count := new_count;
  pending := new_pending;
  results := new_results;
  forward := new_forward;
  overflow := new_overflow;
  mark := new_mark;
end;

function env_allowed(env : Env) : boolean;
begin
  switch env
  case MARK:
    return SET_LOOKUPS & firmware = IDLE;
  case READ:
    return firmware = MARKED & gap = READ_GAP - 1;
  case CLEAR_BIT:
    return firmware = COUNTING & owed = 0 & !exists f : Flow do held[f] endexists;
  case FLIP, EPOCH:
    return SET_LOOKUPS;
  else
    return true;
  endswitch;
end;

-- an edge that would push a word into a full exception FIFO waits for firmware
function edge_allowed(env : Env) : boolean;
begin
  return env_allowed(env) & (results[5].carry != EXCEPTION_WORD | fifo_count < WORDS);
end;

-- START

startstate
begin
  credits := CREDITS;
  lu_credit := 0;
  lu_hold := false;
  undefine issue;
  issue.valid := false;
  undefine read;
  read.valid := false;
  undefine compare;
  compare.valid := false;
  for w : Way do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  undefine writes;
  write_count := 0;
  for e : Entry do
    undefine pending[e];
    pending[e].state := FREE;
  endfor;
  others := 0;
  overflow := false;
  mark := false;
  for s : Stage do
    undefine results[s];
    results[s].carry := NOTHING;
  endfor;
  undefine forward;
  forward.valid := false;
  active := 0;
  undefine fifo;
  fifo_count := 0;
  firmware := IDLE;
  undefine gap;
  owed := 0;
  for f : Flow do
    held[f] := false;
  endfor;
  undefine tenure;
end;

-- EDGES

ruleset f : Flow; env : Env do
  rule "edge with a lookup of the set"
    SET_LOOKUPS & credits > 0 & !lu_hold & edge_allowed(env)
  ==>
  var next : Slot;
  begin
    next.valid := true;
    next.other := NONE;
    next.flow := f;
    edge(next, env);
  end;
end;

ruleset o : Other; env : Env do
  rule "edge with another lookup or none"
    (o = NONE | (OTHER_LOOKUPS & credits > 0 & !lu_hold)) & edge_allowed(env)
  ==>
  var next : Slot;
  begin
    undefine next;
    next.valid := o != NONE;
    if o != NONE then
      next.other := o;
    endif;
    edge(next, env);
  end;
end;

-- FIRMWARE BETWEEN EDGES

rule "take exception"
  fifo_count > 0
==>
begin
  held[fifo[0]] := true;
  for i := 0 to WORDS - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  if firmware = COUNTING & owed > 0 then
    owed := owed - 1;
  endif;
end;

ruleset f : Flow do
  rule "flow ends"
    held[f] & !in_flight(f)
  ==>
  begin
    held[f] := false;
  end;
end;

-- PROPERTIES

invariant "way claimed twice"
  forall e1 : Entry do
    forall e2 : Entry do
      (e1 < e2 & live(e1, true) & live(e2, true)) -> pending[e1].way != pending[e2].way
    endforall
  endforall;

invariant "two writes queued for one way"
  forall i : 0..WRITES-1 do
    forall j : 0..WRITES-1 do
      (i < j & j < write_count & !writes[i].other & !writes[j].other) -> writes[i].way != writes[j].way
    endforall
  endforall;

invariant "credits not conserved"
  credits + lu_credit + lookups() + allocated() + others = CREDITS;

liveness "slice never drains"
  quiet();

liveness "overflow bit never clears"
  !overflow;

-- COVERAGE, an unreached cover fails the run

cover "follow at edge tw+1"
  !SET_LOOKUPS | (results[0].carry = TAKE & pending[results[0].entry].state = WRITTEN
  & pending[results[0].entry].time = 1);

cover "new flow evicts a way"
  !SET_LOOKUPS | exists e : Entry do
    pending[e].state = WAIT & pending[e].time = 0 & ways[pending[e].way].valid
  endexists;

cover "flip after a query"
  !SET_LOOKUPS | exists e : Entry do
    pending[e].state = WAIT & pending[e].time = 1 & pending[e].bank != active
  endexists;

cover "exception word waits while the mark is set"
  !SET_LOOKUPS | (fifo_count > 0 & mark);

cover "lu_hold raised"
  lu_hold;

cover "two writes buffered"
  (SET_LOOKUPS & WAYS < 2) | write_count >= 2;
