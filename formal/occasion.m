const
  NCTX : 3;        -- occasion contexts
  NCAR : 2;        -- carriers
  NSLOT : 4;       -- slot numbers, counted modulo NSLOT (20 in the design)
  NSYM : 2;        -- symbols per slot
  NMAX : 2;        -- used CCEs of an occasion, at most
  RING : 3;        -- ring slots, one per CCE
  ARMMAX : 2;      -- armed occasions per carrier
  HALF : NSLOT / 2;

  -- Environment
  CORE_RESET : 1;
  FFT_RESET : 1;
  RE_LOSS : 1;     -- an RE may be lost before the writer (FIFO overflow)

  -- Rule choices, with the fixed rules as defaults
  LITERAL_MISS : 0;      -- 1: missed when (s - slot) mod NSLOT >= HALF, as first written
  FFT_RESET_MISSES : 1;  -- 1: an FFT reset also misses every pending context
  LATE_EDGE : 0;         -- 1: a command may also name a slot HALF slots back

  -- Symbols the stream may skip around an FFT reset. Pending contexts see the
  -- skip only when the reset leaves them pending.
  JUMPMAX : (FFT_RESET_MISSES = 1 ? 2 : NSLOT * NSYM - 1);

  -- Deliberate faults
  BAD_RELEASE : 0;       -- 1: an ended occasion releases without waiting for older ones
  BAD_GATHER : 0;        -- 1: any closed occasion may be gathered first

type
  ctx_t : 0..NCTX-1;
  ctx_or_none_t : 0..NCTX;      -- NCTX means none
  car_t : scalarset(NCAR);
  slotnum_t : 0..NSLOT-1;
  sym_t : 0..NSYM-1;
  ring_t : 0..RING-1;
  cce_t : 0..NMAX;
  dist_t : 0..HALF * NSYM;

  state_t : enum { FREE, PENDING, ARMED, CLOSED, GATHERING, DONE, DROPPED, ABORTED };
  message_t : enum { ARM, SKIP, MISS, COMPLETE, DROP, ABORT, GATHER, LAST_READ, RELEASE };

  context_t : record
    state : state_t;
    carrier : car_t;
    slot : slotnum_t;           -- slot number minus the stream's, modulo NSLOT
    first : sym_t;
    last : sym_t;
    cces : 1..NMAX;
    base : ring_t;
    stored : cce_t;
    lost : boolean;
    last_begun : boolean;
    -- checking only
    to_start : dist_t;          -- symbols until its first CORESET symbol
    passed : boolean;           -- its start is behind the stream
    reported : boolean;
  end;

var
  context : array [ctx_t] of context_t;

  -- stream position as seen in the core, from which slots are counted
  symbol_now : sym_t;
  served : array [car_t] of boolean;   -- carrier's block of this symbol has begun
  block : car_t;                       -- undefined while REs are discarded

  -- ring allocator
  order : array [0..NCTX-1] of ctx_t;  -- arming order, oldest first
  armed_count : 0..NCTX;
  allocate : ring_t;
  used : 0..RING;
  writer_of : array [ring_t] of ctx_t; -- checking only, undefined when released

  -- gather
  gathering : ctx_or_none_t;
  reads : cce_t;

-- FUNCTIONS

function allocated(s : state_t) : boolean;
begin
  return s = ARMED | s = CLOSED | s = GATHERING | s = DONE | s = DROPPED | s = ABORTED;
end;

function ended(s : state_t) : boolean;
begin
  return s = DONE | s = DROPPED | s = ABORTED;
end;

function owns(c : ctx_t; r : ring_t) : boolean;
begin
  return allocated(context[c].state)
         & (r + RING - context[c].base) % RING < context[c].cces;
end;

function covers(c : ctx_t) : boolean;
begin
  return context[c].state = ARMED & !isundefined(block) & block = context[c].carrier
         & context[c].slot = 0
         & context[c].first <= symbol_now & symbol_now <= context[c].last;
end;

-- REs that must be stored once this symbol of the CORESET is complete
function quota(c : ctx_t) : cce_t;
var done_symbols : 1..NSYM;
var span : 1..NSYM;
begin
  done_symbols := symbol_now - context[c].first + 1;
  span := context[c].last - context[c].first + 1;
  return (context[c].cces * done_symbols + span - 1) / span;
end;

function block_complete() : boolean;
begin
  if isundefined(block) then
    return true;
  end;
  for c : ctx_t do
    if covers(c) & !context[c].lost & context[c].stored < quota(c) then
      return false;
    end;
  end;
  return true;
end;

function armed_on(k : car_t) : 0..NCTX;
var count : 0..NCTX;
begin
  count := 0;
  for c : ctx_t do
    if context[c].state = ARMED & context[c].carrier = k then
      count := count + 1;
    end;
  end;
  return count;
end;

function held_slots() : 0..NCTX * NMAX;
var total : 0..NCTX * NMAX;
begin
  total := 0;
  for c : ctx_t do
    if allocated(context[c].state) then
      total := total + context[c].cces;
    end;
  end;
  return total;
end;

function start_passed(c : ctx_t) : boolean;
begin
  if context[c].slot = 0 then
    return symbol_now > context[c].first;
  elsif LITERAL_MISS = 1 then
    return (NSLOT - context[c].slot) % NSLOT >= HALF;
  else
    return context[c].slot >= HALF;
  end;
end;

-- MESSAGES TO A CONTEXT

procedure report(c : ctx_t);
begin
  assert !context[c].reported "second report for one command";
  context[c].reported := true;
end;

procedure release_context(c : ctx_t);
begin
  assert context[c].reported "context freed without a report";
  undefine context[c];
  context[c].state := FREE;
end;

procedure forget_stream(c : ctx_t);
begin
  undefine context[c].carrier;
  undefine context[c].slot;
  undefine context[c].first;
  undefine context[c].last;
  undefine context[c].stored;
  undefine context[c].lost;
  undefine context[c].last_begun;
end;

procedure advance_slots(count : 0..NSLOT);
begin
  for c : ctx_t do
    if context[c].state = PENDING | context[c].state = ARMED then
      context[c].slot := (context[c].slot + NSLOT * NSLOT - count) % NSLOT;
    end;
  end;
end;

procedure send(c : ctx_t; message : message_t);
begin
  switch context[c].state
  case PENDING:
    switch message
    case ARM:
      context[c].state := ARMED;
      context[c].stored := 0;
      context[c].lost := false;
      context[c].last_begun := false;
      undefine context[c].to_start;
      undefine context[c].passed;
    case SKIP, MISS:
      report(c);
      release_context(c);
    else
      error "unexpected message for a pending context";
    end;
  case ARMED:
    switch message
    case COMPLETE:
      context[c].state := CLOSED;
      forget_stream(c);
    case DROP:
      context[c].state := DROPPED;
      forget_stream(c);
      report(c);
    case ABORT:
      context[c].state := ABORTED;
      forget_stream(c);
      report(c);
    else
      error "unexpected message for an armed context";
    end;
  case CLOSED:
    switch message
    case GATHER:
      context[c].state := GATHERING;
    else
      error "unexpected message for a closed context";
    end;
  case GATHERING:
    switch message
    case LAST_READ:
      context[c].state := DONE;
      report(c);
    else
      error "unexpected message for a context being gathered";
    end;
  case DONE, DROPPED, ABORTED:
    switch message
    case RELEASE:
      release_context(c);
    else
      error "unexpected message for an ended context";
    end;
  else
    error "message for a free context";
  end;
end;

-- RESET

procedure empty_core();
begin
  for c : ctx_t do
    undefine context[c];
    context[c].state := FREE;
  end;
  undefine order;
  armed_count := 0;
  allocate := 0;
  used := 0;
  undefine writer_of;
  gathering := NCTX;
  undefine reads;
  undefine block;
end;

startstate
begin
  empty_core();
  symbol_now := 0;
  for k : car_t do
    served[k] := false;
  end;
end;

rule "core reset"
  CORE_RESET = 1
==>
begin
  empty_core();
end;

-- COMMAND PATH

-- The candidate generator takes the lowest free context. A command may name
-- a slot up to HALF - 1 slots ahead of the stream or behind it.
ruleset k : car_t; offset : slotnum_t; first : sym_t; length : 1..NSYM; cces : 1..NMAX do
rule "command"
  first + length <= NSYM & (offset < HALF | offset > NSLOT - HALF - LATE_EDGE)
  & exists c : ctx_t do context[c].state = FREE end
==>
var c : ctx_t;
var ahead : -NSYM..NSLOT * NSYM;
begin
  c := 0;
  while context[c].state != FREE do
    c := c + 1;
  end;
  context[c].state := PENDING;
  context[c].carrier := k;
  context[c].slot := offset;
  context[c].first := first;
  context[c].last := first + length - 1;
  context[c].cces := cces;
  context[c].reported := false;

  ahead := offset * NSYM + first - symbol_now;
  if offset >= HALF | ahead < 0 | (ahead = 0 & served[k]) then
    context[c].passed := true;
  else
    context[c].passed := false;
    context[c].to_start := ahead;
  end;
end;
end;

-- FFT STREAM

rule "next symbol"
  block_complete() & forall k : car_t do served[k] end
==>
begin
  for k : car_t do
    served[k] := false;
  end;
  if symbol_now = NSYM - 1 then
    symbol_now := 0;
    advance_slots(1);
  else
    symbol_now := symbol_now + 1;
  end;
  for c : ctx_t do
    if context[c].state = PENDING & !context[c].passed then
      if context[c].to_start = 0 then
        context[c].passed := true;
        undefine context[c].to_start;
      else
        context[c].to_start := context[c].to_start - 1;
      end;
    end;
  end;
end;

-- fft_first of carrier k at the current symbol
ruleset k : car_t do
rule "block start"
  !served[k] & block_complete()
==>
var position : 0..NCTX;
begin
  -- end of armed occasions whose last symbol has begun
  for c : ctx_t do
    if context[c].state = ARMED & context[c].last_begun then
      send(c, DROP);
    end;
  end;

  -- pending contexts of this carrier, lowest index first
  for c : ctx_t do
    if context[c].state = PENDING & context[c].carrier = k then
      if context[c].slot = 0 & context[c].first = symbol_now then
        assert !context[c].passed & context[c].to_start = 0 "context started away from its start";
        if RING - used >= context[c].cces & armed_on(k) < ARMMAX then
          context[c].base := allocate;
          allocate := (allocate + context[c].cces) % RING;
          used := used + context[c].cces;
          order[armed_count] := c;
          armed_count := armed_count + 1;
          send(c, ARM);
        else
          send(c, SKIP);
        end;
      elsif start_passed(c) then
        assert context[c].passed "context missed before its start";
        send(c, MISS);
      else
        assert !context[c].passed "context left pending after its start";
      end;
    end;
  end;

  for c : ctx_t do
    if context[c].state = ARMED & context[c].carrier = k
       & context[c].slot = 0 & context[c].last = symbol_now then
      context[c].last_begun := true;
    end;
  end;

  served[k] := true;
  block := k;
end;
end;

-- FFT-domain reset, seen in the core. The stream may come back any number
-- of symbols later, and the core discards REs until the next fft_first.
ruleset jump : 0..JUMPMAX do
rule "fft reset"
  FFT_RESET = 1
==>
begin
  for c : ctx_t do
    if context[c].state = ARMED then
      send(c, ABORT);
    elsif context[c].state = PENDING & FFT_RESET_MISSES = 1 then
      send(c, MISS);
    end;
  end;
  undefine block;

  if jump > 0 then
    for k : car_t do
      served[k] := false;
    end;
    for c : ctx_t do
      if context[c].state = PENDING & !context[c].passed then
        if context[c].to_start < jump then
          context[c].passed := true;
          undefine context[c].to_start;
        else
          context[c].to_start := context[c].to_start - jump;
        end;
      end;
    end;
    advance_slots(((symbol_now + jump) / NSYM) % NSLOT);
    symbol_now := (symbol_now + jump) % NSYM;
  end;
end;
end;

-- WRITER

ruleset c : ctx_t do
rule "store RE"
  covers(c) & !context[c].lost & context[c].stored < quota(c)
==>
var r : ring_t;
begin
  r := (context[c].base + context[c].stored) % RING;
  for other : ctx_t do
    if other != c & owns(other, r) then
      error "RE written into a slot of another live occasion";
    end;
  end;
  writer_of[r] := c;
  context[c].stored := context[c].stored + 1;
  if context[c].stored = context[c].cces then
    send(c, COMPLETE);
  end;
end;

rule "lose RE"
  RE_LOSS = 1 & covers(c) & !context[c].lost & context[c].stored < quota(c)
==>
begin
  context[c].lost := true;
end;
end;

-- GATHER

ruleset c : ctx_t do
rule "gather start"
  gathering = NCTX & context[c].state = CLOSED
  & (BAD_GATHER = 1
     | exists i : 0..NCTX-1 do
         i < armed_count & order[i] = c
         & forall j : 0..NCTX-1 do j >= i | ended(context[order[j]].state) end
       end)
==>
begin
  for i : 0..NCTX-1 do
    if i < armed_count & order[i] != c then
      assert ended(context[order[i]].state)
             | exists j : 0..NCTX-1 do j < i & order[j] = c end
             "gathered out of arming order";
    end;
  end;
  send(c, GATHER);
  gathering := c;
  reads := 0;
end;
end;

rule "gather read"
  gathering != NCTX
==>
var r : ring_t;
begin
  r := (context[gathering].base + reads) % RING;
  assert !isundefined(writer_of[r]) & writer_of[r] = gathering
         "gather read a slot not written by this occasion";
  reads := reads + 1;
  if reads = context[gathering].cces then
    send(gathering, LAST_READ);
    gathering := NCTX;
    undefine reads;
  end;
end;

-- RING RELEASE

ruleset i : 0..NCTX-1 do
rule "release"
  i < armed_count & ended(context[order[i]].state) & (i = 0 | BAD_RELEASE = 1)
==>
var c : ctx_t;
begin
  c := order[i];
  for j : 0..NCTX-1 do
    if j < i then
      assert ended(context[order[j]].state) "released out of arming order";
    end;
  end;
  for r : ring_t do
    if (r + RING - context[c].base) % RING < context[c].cces then
      undefine writer_of[r];
    end;
  end;
  used := used - context[c].cces;
  for j : 0..NCTX-2 do
    if j >= i & j + 1 < armed_count then
      order[j] := order[j + 1];
    end;
  end;
  undefine order[armed_count - 1];
  armed_count := armed_count - 1;
  send(c, RELEASE);
end;
end;

-- PROPERTIES

invariant "a slot belongs to one live occasion"
  forall r : ring_t do
    forall a : ctx_t do
      forall b : ctx_t do
        (a != b & owns(a, r)) -> !owns(b, r)
      end
    end
  end;

invariant "ring count matches the occasions"
  used = held_slots();

invariant "at most two armed per carrier"
  forall k : car_t do armed_on(k) <= ARMMAX end;

-- The oldest occasion can always move without a new FFT block, or it is
-- armed and its own CORESET symbols will end it.
invariant "no stall behind the oldest occasion"
  armed_count = 0
  | ended(context[order[0]].state)
  | context[order[0]].state = ARMED
  | (context[order[0]].state = CLOSED & gathering = NCTX)
  | gathering = order[0];
