const
  NE : 2;         -- engines, each with its own reorder buffer and lane
  NB : 2;         -- grid banks
  WIN : 2;        -- window of pending REs per engine
  DEPTH : 3;      -- reorder buffer entries
  LANEQ : 2;      -- lane output queue, including the output register
  LAT : 4;        -- grant to reorder buffer write, in cycles
  WRUN : 2;       -- writer requests in a row before it must idle a cycle
  WAITMAX : 4;    -- cycles the oldest RE of a window may wait for its grant
  CHECK_WAIT : 0; -- 1: count the wait, which multiplies the states

  -- Deliberate faults, for showing that the properties can fail
  BAD_CREDIT : 0; -- 1: an RE enters the window without buffer credit
  BAD_GRANT : 0;  -- 1: a bank's pointer stays on the granted engine

  SEQMAX : LANEQ + DEPTH + WIN + 1;
  READIES : 2 * 2;                  -- ready bits of two engines
  OFFERS : (NB + 1) * (NB + 1);     -- offer digits of two engines

type
  engine_t : 0..NE-1;
  bank_t : 0..NB-1;
  request_t : 0..NB;        -- NB means no request
  seq_t : 0..SEQMAX;        -- sequence numbers, counted from the lane's next RE
  count_t : 0..SEQMAX;

  pending_t : record
    seq : seq_t;
    bank : bank_t;
  end;

  engine_state_t : record
    window : array [0..WIN-1] of pending_t;
    fill : 0..WIN;
    stage : array [1..LAT] of seq_t;       -- undefined is a bubble
    rob : array [0..DEPTH-1] of seq_t;     -- entry seq mod DEPTH, undefined when drained
    lane : array [0..LANEQ-1] of seq_t;
    queued : 0..LANEQ;                     -- also the read pointer
    next : count_t;
    wait : 0..WAITMAX;
  end;

var
  engine : array [engine_t] of engine_state_t;
  pointer : array [bank_t] of engine_t;
  writer_run : 0..WRUN;

-- FUNCTIONS

function digit(value : 0..1000; position : 0..8; base : 1..8) : 0..7;
var v : 0..1000;
begin
  v := value;
  for i : 0..8 do
    if i < position then
      v := v / base;
    end;
  end;
  return v % base;
end;

function oldest(e : engine_t) : seq_t;
var m : seq_t;
begin
  m := engine[e].window[0].seq;
  for i : 0..WIN-1 do
    if i < engine[e].fill & engine[e].window[i].seq < m then
      m := engine[e].window[i].seq;
    end;
  end;
  return m;
end;

-- Skip inputs that cannot matter: a ready with nothing to deliver, or an
-- offer without buffer credit.
function useful(ready : 0..READIES - 1; offer : 0..OFFERS - 1) : boolean;
begin
  for e : engine_t do
    if engine[e].queued = 0 & digit(ready, e, 2) = 1 then
      return false;
    end;
    if BAD_CREDIT = 0 & engine[e].next - engine[e].queued >= DEPTH
       & digit(offer, e, NB + 1) != NB then
      return false;
    end;
  end;
  return true;
end;

-- Shift an engine's sequence numbers down by one after its lane delivers.
procedure renumber(e : engine_t);
var rotated : array [0..DEPTH-1] of seq_t;
begin
  for i : 0..WIN-1 do
    if i < engine[e].fill then
      engine[e].window[i].seq := engine[e].window[i].seq - 1;
    end;
  end;
  for s : 1..LAT do
    if !isundefined(engine[e].stage[s]) then
      engine[e].stage[s] := engine[e].stage[s] - 1;
    end;
  end;
  for j : 0..DEPTH-1 do
    if isundefined(engine[e].rob[(j + 1) % DEPTH]) then
      undefine rotated[j];
    else
      rotated[j] := engine[e].rob[(j + 1) % DEPTH] - 1;
    end;
  end;
  engine[e].rob := rotated;
  for i : 0..LANEQ-1 do
    if i < engine[e].queued then
      engine[e].lane[i] := engine[e].lane[i] - 1;
    end;
  end;
  engine[e].next := engine[e].next - 1;
end;

-- RESET

startstate
begin
  for e : engine_t do
    undefine engine[e];
    engine[e].fill := 0;
    engine[e].queued := 0;
    engine[e].next := 0;
    engine[e].wait := 0;
  end;
  for b : bank_t do
    pointer[b] := 0;
  end;
  writer_run := 0;
end;

-- ONE CORE CYCLE

-- Inputs: the writer's bank, every lane's ready and the bank of the RE that
-- each engine offers to its window (NB when it offers none).
ruleset write_bank : request_t;
        ready : 0..READIES - 1;
        offer : 0..OFFERS - 1 do
rule "cycle"
  (write_bank = NB | writer_run < WRUN) & useful(ready, offer)
==>
var
  request : array [engine_t] of request_t;
  granted : array [engine_t] of boolean;
  found : boolean;
  candidate : engine_t;
  head : pending_t;
  entry : 0..DEPTH-1;
  read_seq : seq_t;
  was_oldest : seq_t;
  had_oldest : boolean;
  start_queued : 0..LANEQ;
  delivered : boolean;
begin

  -- Writer register
  if write_bank = NB then
    writer_run := 0;
  else
    writer_run := writer_run + 1;
  end;

  -- Requests
  for e : engine_t do
    granted[e] := false;
    if engine[e].fill > 0 then
      request[e] := engine[e].window[0].bank;
    else
      request[e] := NB;
    end;
  end;

  -- Arbitration
  for b : bank_t do
    if write_bank != b then
      found := false;
      for k : 0..NE-1 do
        candidate := (pointer[b] + k) % NE;
        if !found & request[candidate] = b then
          found := true;
          granted[candidate] := true;
          if BAD_GRANT = 1 then
            pointer[b] := candidate;
          else
            pointer[b] := (candidate + 1) % NE;
          end;
        end;
      end;
    end;
  end;

  for e : engine_t do
    alias en : engine[e] do

    start_queued := en.queued;
    had_oldest := en.fill > 0;
    if had_oldest then
      was_oldest := oldest(e);
    end;

    -- Reorder buffer write from the last grant stage
    if !isundefined(en.stage[LAT]) then
      entry := en.stage[LAT] % DEPTH;
      assert isundefined(en.rob[entry]) "reorder buffer entry written before it drained";
    end;

    -- Reorder buffer read, in sequence order
    undefine read_seq;
    if start_queued < LANEQ & !isundefined(en.rob[start_queued % DEPTH]) then
      assert en.rob[start_queued % DEPTH] = start_queued "reorder buffer holds the wrong RE";
      read_seq := start_queued;
      undefine en.rob[start_queued % DEPTH];
    end;

    if !isundefined(en.stage[LAT]) then
      en.rob[entry] := en.stage[LAT];
    end;

    -- Lane output
    delivered := false;
    if start_queued > 0 & digit(ready, e, 2) = 1 then
      assert en.lane[0] = 0 "lane delivers out of order";
      for i : 0..LANEQ-2 do
        if i + 1 < en.queued then
          en.lane[i] := en.lane[i + 1];
        end;
      end;
      undefine en.lane[en.queued - 1];
      en.queued := en.queued - 1;
      delivered := true;
    end;
    if !isundefined(read_seq) then
      en.lane[en.queued] := read_seq;
      en.queued := en.queued + 1;
    end;

    -- Grant pipeline
    for s := LAT to 2 by -1 do
      if isundefined(en.stage[s - 1]) then
        undefine en.stage[s];
      else
        en.stage[s] := en.stage[s - 1];
      end;
    end;
    undefine en.stage[1];

    -- Window: pop on grant, rotate on refusal
    if en.fill > 0 then
      head := en.window[0];
      for i : 0..WIN-2 do
        if i + 1 < en.fill then
          en.window[i] := en.window[i + 1];
        end;
      end;
      if granted[e] then
        en.stage[1] := head.seq;
        undefine en.window[en.fill - 1];
        en.fill := en.fill - 1;
      else
        en.window[en.fill - 1] := head;
      end;
    end;

    -- Window entry, which takes the RE's buffer entry
    if en.fill < WIN & digit(offer, e, NB + 1) != NB & en.next < SEQMAX
       & (BAD_CREDIT = 1 | en.next - start_queued < DEPTH) then
      en.window[en.fill].seq := en.next;
      en.window[en.fill].bank := digit(offer, e, NB + 1);
      en.fill := en.fill + 1;
      en.next := en.next + 1;
    end;

    -- Wait of the oldest RE
    if CHECK_WAIT = 1 & had_oldest & en.fill > 0 & oldest(e) = was_oldest then
      assert en.wait < WAITMAX "oldest RE of a window not granted in time";
      en.wait := en.wait + 1;
    else
      en.wait := 0;
    end;

    end;

    if delivered then
      renumber(e);
    end;
  end;
end;
end;

-- PROPERTIES

-- Every RE between window entry and drain owns a distinct buffer entry.
invariant "buffer entries owned once"
  forall e : engine_t do
    forall s : seq_t do
      (s >= engine[e].queued & s < engine[e].next)
      ->
      (  (exists i : 0..WIN-1 do i < engine[e].fill & engine[e].window[i].seq = s end
          ? 1 : 0)
       + (exists t : 1..LAT do !isundefined(engine[e].stage[t]) & engine[e].stage[t] = s end
          ? 1 : 0)
       + (!isundefined(engine[e].rob[s % DEPTH]) & engine[e].rob[s % DEPTH] = s ? 1 : 0)
       = 1)
    end
  end;

invariant "credit bound"
  forall e : engine_t do
    engine[e].next - engine[e].queued <= DEPTH | BAD_CREDIT = 1
  end;
