const
  STAGES: 1;                -- 2 adds the residual stage and single-stage half-beats
  BANKS: 2;                 -- banks a stage
  LOOKUPS: 2;               -- lookups a beat in each stage
  ROWS: 2;                  -- rows a tensor reads in each bank
  QUEUE_DEPTH: 2;
  WINDOW: 2;                -- REORDER_BEATS
  LOAD_WAIT: 2;             -- cycles a load waits before it takes the bank ahead of the queue
  LOAD_BOUND: 2;            -- cycles a load can wait in all
  FILL_BOUND: 4;            -- cycles from dispatch until every slot of the entry is filled
  STALL_BOUND: 2;           -- cycles a presented beat can wait, leaving out those with a full window and adv low
  MAX_CHOICE: 16;           -- at least the number of beats a cycle can present
  CHECK_BOUNDS: 1;          -- 0 leaves the drain property as the only progress check
  CHECK_DRAIN: 1;

  -- same-cycle credits that dispatch may count
  CREDIT_POP: 1;
  CREDIT_RETIRE: 1;

  -- seeded faults, each 0 in the real rules
  FAULT_POP_CREDIT: 0;      -- counts a pop that a load write has held
  FAULT_HOLD_DISPATCH: 0;   -- earlier rule: a load that waited holds dispatch to its bank
  FAULT_ALL_SLOTS: 0;       -- an entry waits for every slot, used or not
  FAULT_NO_HOLD: 0;         -- the head leaves with the load address in the cycle a load takes the bank
  FAULT_RETIRE_CREDIT: 0;   -- dispatch counts a retire without looking at adv
  FAULT_EARLY_RETIRE: 0;    -- an entry retires once its first slot is filled
  FAULT_RETIRE_ANY: 0;      -- any complete entry may retire, not only the oldest
  FAULT_HALF_BEAT: 0;       -- a single-stage half-beat still sends residual lookups
  FAULT_STICKY_PORT: 0;     -- the address register keeps its read when nothing replaces it

type
  Stage: 0..STAGES-1;
  Bank: 0..BANKS-1;
  Lookup: 0..LOOKUPS-1;
  Row: 0..ROWS;             -- row ROWS is the one loads write
  UsedRow: 0..ROWS-1;
  Entry: 0..WINDOW-1;
  Slot: 0..STAGES*LOOKUPS-1;
  Count: 0..QUEUE_DEPTH;
  Pos: 0..QUEUE_DEPTH-1;
  Wait: 0..LOAD_WAIT+1;
  LoadAge: 0..LOAD_BOUND;
  FillAge: 0..FILL_BOUND;
  StallAge: 0..STALL_BOUND;
  Seq: 0..2*WINDOW-1;
  Token: 0..STAGES*BANKS*(ROWS+1);

  Request: record
    entry: Entry;
    slot: Slot;
    row: Row;
  end;

  Queue: record
    count: Count;
    item: array [Pos] of Request;
  end;

  PortKind: enum { PORT_IDLE, PORT_READ, PORT_WRITE };

  Port: record              -- bank address register
    kind: PortKind;
    request: Request;
  end;

  Beat: record
    two_stage: boolean;
    bank: array [Stage] of array [Lookup] of Bank;
    row: array [Stage] of array [Lookup] of UsedRow;
  end;

  SlotState: record
    used: boolean;
    filled: boolean;
    row: UsedRow;           -- what the lookup asked for, kept for the data check
  end;

  WindowEntry: record
    busy: boolean;
    seq: Seq;
    age: FillAge;
    slot: array [Slot] of SlotState;
  end;

  Load: record
    pending: boolean;
    stage: Stage;
    bank: Bank;
    wait: Wait;
    age: LoadAge;
  end;

var
  queue: array [Stage] of array [Bank] of Queue;
  port: array [Stage] of array [Bank] of Port;
  memory: array [Stage] of array [Bank] of array [Row] of Token;
  window: array [Entry] of WindowEntry;
  head: Entry;
  tail: Entry;
  used_entries: 0..WINDOW;
  dispatch_seq: Seq;
  retire_seq: Seq;
  held: boolean;            -- a presented beat is waiting to dispatch
  held_beat: Beat;
  held_age: StallAge;
  load: Load;

-- DATA TOKENS

function ReadToken(s: Stage; b: Bank; r: Row): Token;
begin
  return (s * BANKS + b) * (ROWS + 1) + r;
end;

function LoadToken(): Token;
begin
  return STAGES * BANKS * (ROWS + 1);
end;

-- BEAT CHOICES

function Codes(): 0..64;
begin
  return BANKS * ROWS;
end;

function Power(base: 0..64; n: 0..8): 0..4096;
var
  result: 0..4096;
begin
  result := 1;
  for i: 1..8 do
    if i <= n then
      result := result * base;
    end;
  end;
  return result;
end;

function TwoStageChoices(): 0..4096;
begin
  return Power(Codes(), STAGES * LOOKUPS);
end;

function BeatChoices(): 0..4096;
begin
  if STAGES = 2 then
    return TwoStageChoices() + Power(Codes(), LOOKUPS);
  else
    return TwoStageChoices();
  end;
end;

function DecodeBeat(choice: 0..MAX_CHOICE): Beat;
var
  beat: Beat;
  code: 0..4096;
  index: 0..64;
begin
  undefine beat;
  code := choice - 1;
  beat.two_stage := (STAGES = 2) & (code < TwoStageChoices());
  if !beat.two_stage & STAGES = 2 then
    code := code - TwoStageChoices();
  end;
  for s: Stage do
    if s = 0 | beat.two_stage then
      for k: Lookup do
        index := code % Codes();
        code := code / Codes();
        beat.bank[s][k] := index % BANKS;
        beat.row[s][k] := index / BANKS;
      end;
    end;
  end;
  return beat;
end;

function StageUsed(beat: Beat; s: Stage): boolean;
begin
  return s = 0 | beat.two_stage;
end;

function Needed(beat: Beat; s: Stage; b: Bank): Count;
var
  n: 0..LOOKUPS;
begin
  n := 0;
  if StageUsed(beat, s) then
    for k: Lookup do
      if beat.bank[s][k] = b then
        n := n + 1;
      end;
    end;
  elsif FAULT_HALF_BEAT = 1 & b = 0 then
    n := LOOKUPS;
  end;
  return n;
end;

function EntryComplete(e: Entry): boolean;
begin
  if FAULT_EARLY_RETIRE = 1 then
    return window[e].slot[0].filled;
  end;
  for t: Slot do
    if FAULT_ALL_SLOTS = 1 then
      if !window[e].slot[t].filled then
        return false;
      end;
    elsif window[e].slot[t].used & !window[e].slot[t].filled then
      return false;
    end;
  end;
  return true;
end;

-- INITIAL STATE

startstate "reset"
  undefine queue;
  undefine port;
  undefine window;
  undefine held_beat;
  undefine load;
  for s: Stage do
    for b: Bank do
      queue[s][b].count := 0;
      port[s][b].kind := PORT_IDLE;
      for r: Row do
        memory[s][b][r] := ReadToken(s, b, r);
      end;
    end;
  end;
  for e: Entry do
    window[e].busy := false;
  end;
  head := 0;
  tail := 0;
  used_entries := 0;
  dispatch_seq := 0;
  retire_seq := 0;
  held := false;
  load.pending := false;
  assert MAX_CHOICE >= BeatChoices() "MAX_CHOICE too small";
endstartstate;

-- ONE CORE CYCLE

ruleset adv: boolean; load_arrival: 0..STAGES*BANKS; choice: 0..MAX_CHOICE do
rule "cycle"
  (choice = 0 | !held) & choice <= BeatChoices() & (load_arrival = 0 | !load.pending)
==>
var
  retire: boolean;
  backpressure: boolean;
  oldest: Entry;
  beat: Beat;
  take: array [Stage] of array [Bank] of boolean;
  pop: array [Stage] of array [Bank] of boolean;
  credit: array [Stage] of array [Bank] of boolean;
  hold: array [Stage] of array [Bank] of boolean;
  fits: boolean;
  next_port: array [Stage] of array [Bank] of Port;
  request: Request;
  e: Entry;
  t: Slot;
  bank: Bank;
  count: 0..QUEUE_DEPTH+LOOKUPS;
begin
  undefine beat;
  undefine next_port;
  undefine request;

  -- retire decision on the state at the start of the cycle
  backpressure := !adv & used_entries = WINDOW;
  oldest := head;
  if FAULT_RETIRE_ANY = 1 then
    for k: Entry do
      e := (head + WINDOW - 1 - k) % WINDOW;
      if window[e].busy then
        if EntryComplete(e) then
          oldest := e;
        end;
      end;
    end;
  end;
  retire := adv & window[oldest].busy;
  if retire then
    retire := EntryComplete(oldest);
  end;

  -- read and capture from each address register
  for s: Stage do
    for b: Bank do
      if port[s][b].kind = PORT_READ then
        request := port[s][b].request;
        assert window[request.entry].busy "return into a free entry";
        assert window[request.entry].slot[request.slot].used "return into an unused slot";
        assert !window[request.entry].slot[request.slot].filled "slot written twice";
        assert memory[s][b][request.row] = ReadToken(s, b, window[request.entry].slot[request.slot].row)
          "wrong row returned";
        window[request.entry].slot[request.slot].filled := true;
        undefine window[request.entry].slot[request.slot].row;
      elsif port[s][b].kind = PORT_WRITE then
        memory[s][b][ROWS] := LoadToken();
      end;
    end;
  end;

  -- bank port: load write or queue head
  for s: Stage do
    for b: Bank do
      take[s][b] := false;
      hold[s][b] := false;
      if load.pending then
        if load.stage = s & load.bank = b then
          if FAULT_HOLD_DISPATCH = 1 then
            take[s][b] := queue[s][b].count = 0;
            hold[s][b] := load.wait = LOAD_WAIT;
          else
            take[s][b] := queue[s][b].count = 0 | load.wait = LOAD_WAIT;
          end;
        end;
      end;
      pop[s][b] := queue[s][b].count > 0 & (!take[s][b] | FAULT_NO_HOLD = 1);
      if FAULT_POP_CREDIT = 1 then
        credit[s][b] := CREDIT_POP = 1 & queue[s][b].count > 0;
      else
        credit[s][b] := CREDIT_POP = 1 & pop[s][b];
      end;
      if take[s][b] & pop[s][b] then
        next_port[s][b].kind := PORT_READ;
        next_port[s][b].request := queue[s][b].item[0];
        next_port[s][b].request.row := ROWS;
      elsif take[s][b] then
        next_port[s][b].kind := PORT_WRITE;
      elsif pop[s][b] then
        next_port[s][b].kind := PORT_READ;
        next_port[s][b].request := queue[s][b].item[0];
      elsif FAULT_STICKY_PORT = 1 & port[s][b].kind = PORT_READ then
        next_port[s][b] := port[s][b];
      else
        next_port[s][b].kind := PORT_IDLE;
      end;
    end;
  end;
  port := next_port;

  -- load wait and completion
  if load.pending then
    if take[load.stage][load.bank] then
      undefine load;
      load.pending := false;
    else
      if CHECK_BOUNDS = 1 then
        assert load.age < LOAD_BOUND "load not written within its bound";
      end;
      if load.age < LOAD_BOUND then
        load.age := load.age + 1;
      end;
      if load.wait <= LOAD_WAIT then
        load.wait := load.wait + 1;
      end;
    end;
  end;

  -- dequeue
  for s: Stage do
    for b: Bank do
      if pop[s][b] then
        for p: Pos do
          if p < QUEUE_DEPTH - 1 then
            queue[s][b].item[p] := queue[s][b].item[p + 1];
          end;
        end;
        undefine queue[s][b].item[QUEUE_DEPTH - 1];
        queue[s][b].count := queue[s][b].count - 1;
      end;
    end;
  end;

  -- retire the oldest entry
  if retire then
    assert window[oldest].seq = retire_seq "retired out of order";
    undefine window[oldest];
    window[oldest].busy := false;
    head := (head + 1) % WINDOW;
    used_entries := used_entries - 1;
    retire_seq := (retire_seq + 1) % (2 * WINDOW);
  end;

  -- presented beat
  if held then
    beat := held_beat;
  elsif choice > 0 then
    beat := DecodeBeat(choice);
  end;

  -- atomic dispatch
  if held | choice > 0 then
    fits := used_entries < WINDOW;
    if CREDIT_RETIRE = 1 & retire then
      fits := true;
    end;
    if FAULT_RETIRE_CREDIT = 1 & used_entries > 0 then
      if EntryComplete(head) then
        fits := true;
      end;
    end;
    for s: Stage do
      for b: Bank do
        count := queue[s][b].count + Needed(beat, s, b);
        if pop[s][b] then
          count := count + 1;
        end;
        if credit[s][b] then
          count := count - 1;
        end;
        if count > QUEUE_DEPTH | hold[s][b] then
          fits := false;
        end;
      end;
    end;

    if fits then
      e := tail;
      assert !window[e].busy "allocated a busy entry";
      window[e].busy := true;
      window[e].seq := dispatch_seq;
      window[e].age := 0;
      for s: Stage do
        for k: Lookup do
          t := s * LOOKUPS + k;
          window[e].slot[t].filled := false;
          window[e].slot[t].used := StageUsed(beat, s);
          if StageUsed(beat, s) | FAULT_HALF_BEAT = 1 then
            if StageUsed(beat, s) then
              bank := beat.bank[s][k];
              window[e].slot[t].row := beat.row[s][k];
              request.row := beat.row[s][k];
            else
              bank := 0;
              request.row := 0;
            end;
            assert queue[s][bank].count < QUEUE_DEPTH "queue overflow";
            request.entry := e;
            request.slot := t;
            queue[s][bank].item[queue[s][bank].count] := request;
            queue[s][bank].count := queue[s][bank].count + 1;
          end;
        end;
      end;
      tail := (tail + 1) % WINDOW;
      used_entries := used_entries + 1;
      dispatch_seq := (dispatch_seq + 1) % (2 * WINDOW);
      held := false;
      undefine held_beat;
      undefine held_age;
    else
      if !held then
        held := true;
        held_beat := beat;
        held_age := 0;
      end;
      if !backpressure then
        if CHECK_BOUNDS = 1 then
          assert held_age < STALL_BOUND "beat stalled past its bound";
        end;
        if held_age < STALL_BOUND then
          held_age := held_age + 1;
        end;
      end;
    end;
  end;

  -- fill age of each entry still waiting for returns
  for x: Entry do
    if window[x].busy & !isundefined(window[x].age) then
      if EntryComplete(x) then
        undefine window[x].age;
      else
        if CHECK_BOUNDS = 1 then
          assert window[x].age < FILL_BOUND "entry not filled within its bound";
        end;
        if window[x].age < FILL_BOUND then
          window[x].age := window[x].age + 1;
        end;
      end;
    end;
  end;

  -- load arrival
  if load_arrival > 0 then
    load.pending := true;
    load.stage := (load_arrival - 1) / BANKS;
    load.bank := (load_arrival - 1) % BANKS;
    load.wait := 0;
    load.age := 0;
  end;
endrule;
endruleset;

-- PROPERTIES

liveness "the gather can drain"
  CHECK_DRAIN = 0 | (used_entries = 0 & !held & !load.pending);
