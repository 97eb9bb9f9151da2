const
  CORE_RESET_MIN: 2;        -- core cycles
  CORE_RESET_HOLD: 0;       -- core cycles a reset seen for one cycle is applied; 0 applies the level as it is
  CFG_RESET_MIN: 1;         -- cfg cycles
  LOAD_WAIT: 16;            -- core cycles a load can wait for its bank
  WRITE_CYCLES: 1;          -- cycles from the bank grant until the write lands, which no reset stops
  ACCESS_BOUND: 21;         -- core cycles from req rising until the cfg side is idle again
  STRICT_SLVERR: 0;         -- 1 checks that no SLVERR access had any effect

  -- writer's choices
  DROP_CANCELLED: 1;        -- the core drops the completion of a write that a cfg reset cancelled
  TAKE_ANY_PHASE: 0;        -- 1 lets the core take req in either phase

  -- seeded faults, each 0 in the real rules
  FAULT_NO_TAKEN: 0;        -- the core acts on req in every qualified cycle it is not busy
  FAULT_BACK_TO_BACK: 0;    -- the cfg side raises the next req at the edge that completes the last
  FAULT_REFUSED_WRITES: 0;  -- a refused load still writes its bank
  FAULT_EARLY_DONE: 0;      -- a load raises done at its bank grant, before its write lands
  FAULT_RESET_FIRST: 0;     -- the cfg side answers SLVERR when it sees done and core reset together
  FAULT_KEEP_ARM: 0;        -- a core reset leaves the armed flags alone

type
  Id: 0..1;
  Effect: enum { NO_EFFECT, REGISTER_EFFECT, MEMORY_EFFECT };
  Kind: enum { KIND_REGISTER, KIND_REFUSED, KIND_LOAD };
  CfgState: enum { CFG_IDLE, CFG_WAIT, CFG_DRAIN };
  Operation: enum { OP_NONE, OP_WAIT, OP_WRITE };

var
  phase: boolean;           -- cfg_phase of this core cycle
  core_port: boolean;       -- synchronized core reset level in this cycle
  core_reset_length: 0..CORE_RESET_MIN;
  core_reset: boolean;      -- core reset applied in this cycle, the level with the hold
  core_held: 0..CORE_RESET_HOLD;
  cfg_reset: boolean;       -- synchronized cfg reset level in this cfg cycle
  cfg_reset_length: 0..CFG_RESET_MIN;

  -- cfg side
  cfg: CfgState;
  id: Id;                   -- the access the cfg side has outstanding
  age: 0..ACCESS_BOUND;

  -- core side
  taken: boolean;
  operation: Operation;
  wait: 0..LOAD_WAIT;
  flight: 0..WRITE_CYCLES;
  cancelled: boolean;
  done: boolean;
  slverr: boolean;

  -- what each access has done so far
  operation_id: Id;
  done_id: Id;
  acted: array [Id] of boolean;
  effect: array [Id] of Effect;

function Request(): boolean;
begin
  return cfg = CFG_WAIT;
end;

function CanTake(): boolean;
begin
  return (phase | TAKE_ANY_PHASE = 1) & Request() & !core_reset & !cfg_reset
         & ((!taken & !done) | FAULT_NO_TAKEN = 1) & operation = OP_NONE;
end;

-- INITIAL STATE

startstate "both resets asserted"
  phase := true;
  core_port := true;
  core_reset_length := 1;
  core_reset := true;
  if CORE_RESET_HOLD > 0 then
    core_held := 1;
  else
    core_held := 0;
  end;
  cfg_reset := true;
  cfg_reset_length := 1;
  cfg := CFG_IDLE;
  id := 0;
  undefine age;
  taken := false;
  operation := OP_NONE;
  undefine wait;
  undefine flight;
  cancelled := false;
  done := false;
  slverr := false;
  undefine operation_id;
  undefine done_id;
  for i: Id do
    acted[i] := false;
    effect[i] := NO_EFFECT;
  end;
endstartstate;

-- ONE CORE CYCLE

ruleset start: boolean; kind: Kind; grant: boolean; land: boolean;
        next_core_reset: boolean; next_cfg_reset: boolean do
rule "cycle"
  (!start | (!phase & (cfg = CFG_IDLE | cfg = CFG_DRAIN | (FAULT_BACK_TO_BACK = 1 & cfg = CFG_WAIT))))
  & (kind = KIND_REGISTER | CanTake())
  & (!grant | (operation = OP_WAIT & !core_reset))
  & (!land | (operation = OP_WRITE & flight = 1 & core_reset))
  & (next_core_reset | !core_port | core_reset_length >= CORE_RESET_MIN)
  & (next_cfg_reset = cfg_reset | (!phase & (next_cfg_reset | !cfg_reset | cfg_reset_length >= CFG_RESET_MIN)))
==>
var
  seen_done: boolean;
  seen_error: boolean;
  seen_done_id: Id;
  seen_core_reset: boolean;
  seen_effect: Effect;
  request: boolean;
  take: boolean;
  complete: boolean;
  started: boolean;
  next_applied: boolean;
begin
  undefine seen_done_id;
  take := CanTake();
  complete := false;
  started := false;

  -- values the cfg side samples at the end of this cycle
  seen_done := done;
  seen_error := slverr;
  if done then
    seen_done_id := done_id;
  end;
  seen_core_reset := core_reset;
  seen_effect := effect[id];
  request := Request();

  -- CORE SIDE
  if core_reset then
    if land then
      effect[operation_id] := MEMORY_EFFECT;
    end;
    if FAULT_KEEP_ARM = 0 then
      for i: Id do
        if effect[i] = REGISTER_EFFECT then
          effect[i] := NO_EFFECT;
        end;
      end;
    end;
    taken := false;
    operation := OP_NONE;
    undefine wait;
    undefine flight;
    cancelled := false;
    done := false;
    slverr := false;
    undefine operation_id;
    undefine done_id;
  else
    -- drop done once req is low
    if done & !request then
      done := false;
      slverr := false;
      taken := false;
      undefine done_id;
    end;

    -- operation in progress
    if operation = OP_WRITE then
      if flight = 1 then
        effect[operation_id] := MEMORY_EFFECT;
        if !cfg_reset & !(cancelled & DROP_CANCELLED = 1) & FAULT_EARLY_DONE = 0 then
          done := true;
          slverr := false;
          done_id := operation_id;
        end;
        operation := OP_NONE;
        undefine flight;
        cancelled := false;
        undefine operation_id;
      else
        flight := flight - 1;
      end;
    elsif operation = OP_WAIT then
      if grant | wait = LOAD_WAIT then
        operation := OP_WRITE;
        flight := WRITE_CYCLES;
        undefine wait;
        cancelled := cfg_reset;
        if FAULT_EARLY_DONE = 1 & !cfg_reset then
          done := true;
          slverr := false;
          done_id := operation_id;
        end;
      elsif cfg_reset then
        operation := OP_NONE;
        undefine wait;
        undefine operation_id;
      else
        wait := wait + 1;
      end;
    end;

    -- cfg reset cancels and clears
    if cfg_reset then
      if operation = OP_WRITE then
        cancelled := true;
      end;
      done := false;
      slverr := false;
      taken := false;
      undefine done_id;
    end;

    -- take a new req
    if take then
      assert !acted[id] "second action on one req";
      acted[id] := true;
      taken := true;
      switch kind
      case KIND_REGISTER:
        effect[id] := REGISTER_EFFECT;
        done := true;
        slverr := false;
        done_id := id;
      case KIND_REFUSED:
        if FAULT_REFUSED_WRITES = 1 then
          effect[id] := MEMORY_EFFECT;
        end;
        done := true;
        slverr := true;
        done_id := id;
      case KIND_LOAD:
        operation := OP_WAIT;
        operation_id := id;
        wait := 0;
      end;
    end;
  end;

  -- CFG SIDE, at the cfg_clk edge that ends this cycle
  if !phase then
    if cfg_reset then
      cfg := CFG_IDLE;
      undefine age;
    else
      switch cfg
      case CFG_IDLE:
        assert !seen_done "stale completion";
      case CFG_WAIT:
        if seen_done & !(FAULT_RESET_FIRST = 1 & seen_core_reset) then
          assert seen_done_id = id "stale completion";
          if seen_error then
            assert effect[id] = NO_EFFECT "refused access took effect";
          else
            assert seen_effect != NO_EFFECT "OKAY access took no effect";
          end;
          complete := true;
          cfg := CFG_DRAIN;
        elsif seen_core_reset then
          if STRICT_SLVERR = 1 then
            assert effect[id] = NO_EFFECT "SLVERR access took effect";
          else
            assert effect[id] != REGISTER_EFFECT "SLVERR access left a register effect";
          end;
          cfg := CFG_IDLE;
          undefine age;
        end;
      case CFG_DRAIN:
        if !seen_done then
          cfg := CFG_IDLE;
          undefine age;
        end;
      end;

      if start & (cfg = CFG_IDLE | (FAULT_BACK_TO_BACK = 1 & complete)) then
        id := 1 - id;
        acted[id] := false;
        effect[id] := NO_EFFECT;
        if seen_core_reset then
          cfg := CFG_IDLE;
          undefine age;
        else
          assert !seen_done "req rose while done was high";
          cfg := CFG_WAIT;
          age := 0;
          started := true;
        end;
      end;
    end;
  end;

  -- access age in core cycles
  if (cfg = CFG_WAIT | cfg = CFG_DRAIN) & !started then
    assert age < ACCESS_BOUND "access not completed within its bound";
    age := age + 1;
  end;

  -- resets and phase for the next cycle
  if next_core_reset & core_port then
    if core_reset_length < CORE_RESET_MIN then
      core_reset_length := core_reset_length + 1;
    end;
  elsif next_core_reset then
    core_reset_length := 1;
  end;
  core_port := next_core_reset;

  -- core reset hold
  -- An applied reset stays on until it has lasted CORE_RESET_HOLD cycles. A
  -- low level inside the hold does not start it again.
  next_applied := next_core_reset | (core_reset & core_held < CORE_RESET_HOLD);
  if next_applied & core_reset then
    if core_held < CORE_RESET_HOLD then
      core_held := core_held + 1;
    end;
  elsif next_applied & CORE_RESET_HOLD > 0 then
    core_held := 1;
  else
    core_held := 0;
  end;
  core_reset := next_applied;
  if !phase then
    if next_cfg_reset & cfg_reset then
      if cfg_reset_length < CFG_RESET_MIN then
        cfg_reset_length := cfg_reset_length + 1;
      end;
    elsif next_cfg_reset then
      cfg_reset_length := 1;
    end;
    cfg_reset := next_cfg_reset;
  end;
  phase := !phase;
endrule;
endruleset;
