-- ------------------------------------------------------------------
-- mcs_slice.m
-- Slice virtual-clock pipeline, cycle by cycle
-- ------------------------------------------------------------------

-- Time values are scaled by 1/4096 from the 15-bit design, so the
-- saturation, stall and half-range figures keep their ratios. Clocks are
-- held as offsets from the slice virtual time, which keeps the state
-- finite and makes the modular compare exact while an offset stays
-- inside the window.

const
  THREADS:        3;
  GROUPS:         1;
  SATURATION:     1;
  STALL_MOVE:     2;
  HALF:           4;
  HIT_COST:       1;
  MISS_EXCESS:    1;
  MAX_STRIDE:     1;
  STRIDE_CHOICES: 1;
  FORCED_PERIOD:  4;
  MAX_WAIT:       2;
  LATENCY_BOUND:  7;
  MAX_AGE:        8;

  -- 0 measures the scrub stall from the start of the previous pass,
  -- 1 from the start of the current pass only
  STALL_FROM_CURRENT_PASS: 0;

  -- 1 holds the saturation ceiling fixed while the scrub stall is on
  FREEZE_CEILING: 1;

  -- 0 forwards the youngest word of a thread, 1 prefers the older one
  FORWARD_OLDER_FIRST: 0;

  ARRIVALS: THREADS * GROUPS * STRIDE_CHOICES;
  CHARGES:  THREADS * GROUPS;
  MESSAGES: (SATURATION + 1) * (CHARGES + 1) - 1;

type
  Thread:  0..THREADS - 1;
  Group:   0..GROUPS - 1;
  Offset:  -HALF..SATURATION;
  Stride:  0..MAX_STRIDE;
  Move:    0..STALL_MOVE;
  Age:     0..MAX_AGE;
  Kind:    enum { INTAKE, CHARGE, SCRUB };

  Word: record
    stride: Stride;
    clock:  array [Group] of Offset;
  end;

  Operation: record
    valid:    boolean;
    kind:     Kind;
    thread:   Thread;
    group:    Group;
    stride:   Stride;
    word:     Word;
    wait:     0..MAX_WAIT;
    age:      Age;
    held:     boolean;
  end;

  Charge: record
    valid:  boolean;
    thread: Thread;
    group:  Group;
  end;

var
  sram:          array [Thread] of Word;
  expected:      array [Thread] of Word;
  stage2:        Operation;
  stage3:        Operation;
  stage4:        Operation;
  stage5:        Operation;
  charge:        Charge;
  lead:          0..SATURATION;
  scrub_word:    Thread;
  moved_pass:    Move;
  moved_before:  Move;
  scrub_stall:   boolean;
  ceiling:       0..SATURATION;
  since_scrub:   0..FORCED_PERIOD - 1;
  sweep_active:  boolean;
  sweep_word:    Thread;

-- Helpers

procedure empty(var op: Operation);
begin
  undefine op;
  op.valid := false;
end;

function later(a: Offset; b: Offset): Offset;
begin
  if a > b then
    return a;
  endif;
  return b;
end;

function capped(value: 0..STALL_MOVE + SATURATION): Move;
begin
  if value > STALL_MOVE then
    return STALL_MOVE;
  endif;
  return value;
end;

function saturated(value: -HALF..SATURATION + MISS_EXCESS * MAX_STRIDE): Offset;
begin
  if FREEZE_CEILING = 1 & scrub_stall then
    if value > ceiling then
      return ceiling;
    endif;
  elsif value > SATURATION then
    return SATURATION;
  endif;
  return value;
end;

function stall_wanted(): boolean;
begin
  if STALL_FROM_CURRENT_PASS = 1 then
    return moved_pass >= STALL_MOVE;
  endif;
  return moved_before >= STALL_MOVE;
end;

-- Stage I4 result for one operation
function computed(op: Operation): Word;
var
  result: Word;
begin
  result := op.word;
  switch op.kind
  case INTAKE:
    result.stride := op.stride;
    result.clock[op.group] := later(later(op.word.clock[op.group], 0), saturated(later(op.word.clock[op.group], 0) + op.stride * HIT_COST));
  case CHARGE:
    result.clock[op.group] := later(op.word.clock[op.group], saturated(op.word.clock[op.group] + MISS_EXCESS * op.word.stride));
  case SCRUB:
    for g: Group do
      result.clock[g] := later(op.word.clock[g], 0);
    end;
  endswitch;
  return result;
end;

-- Virtual time moves by a return message
procedure shift_word(var w: Word; delta: 0..SATURATION; check: boolean);
begin
  for g: Group do
    if w.clock[g] - delta <= -HALF then
      if check then
        error "live clock outside the compare window";
      endif;
      w.clock[g] := -HALF;
    else
      w.clock[g] := w.clock[g] - delta;
    endif;
  end;
end;

procedure shift_operation(var op: Operation; delta: 0..SATURATION);
begin
  if op.valid & !isundefined(op.word.stride) then
    shift_word(op.word, delta, false);
  endif;
end;

procedure age_operation(var op: Operation);
begin
  if op.valid & op.kind = INTAKE & !op.held & op.age < MAX_AGE then
    op.age := op.age + 1;
  endif;
end;

procedure set_stall(wanted: boolean);
begin
  if wanted & !scrub_stall then
    ceiling := SATURATION;
  endif;
  if !wanted then
    undefine ceiling;
  endif;
  scrub_stall := wanted;
end;

-- A pass ends when its last word is raised at I4, and the next one starts
-- there. The stall carries over, ceiling included, while the movement
-- since the start of the pass that just ended stays at the threshold.
procedure end_pass();
begin
  if STALL_FROM_CURRENT_PASS = 1 then
    set_stall(false);
  endif;
  moved_before := moved_pass;
  moved_pass := 0;
  set_stall(stall_wanted());
end;

procedure start_scrub(var op: Operation);
begin
  op.valid := true;
  op.kind := SCRUB;
  op.thread := scrub_word;
  undefine op.group;
  undefine op.stride;
  op.wait := 0;
  op.held := false;
  scrub_word := (scrub_word + 1) % THREADS;
  since_scrub := 0;
end;

-- One core cycle

ruleset arrival: 0..ARRIVALS; message: 0..MESSAGES do
rule "core cycle"
  !sweep_active
  & (message = 0 | (!charge.valid & message / (CHARGES + 1) <= lead))
==>
var
  port_busy:   boolean;
  produced:    Word;
  source:      Word;
  moved3:      boolean;
  free3:       boolean;
  forced:      boolean;
  covered:     boolean;
  scrubbed:    boolean;
  next3:       Operation;
  next4:       Operation;
  next5:       Operation;
  delta:       0..SATURATION;
  pick:        0..MESSAGES;
begin
  port_busy := false;
  empty(next4);
  empty(next5);

  -- I5 write back, dropped when a younger write of the thread follows
  if stage5.valid then
    if !(stage4.valid & stage4.thread = stage5.thread) then
      sram[stage5.thread] := stage5.word;
      port_busy := true;
    endif;
    if stage5.kind = INTAKE then
      assert (stage5.held | stage5.age <= LATENCY_BOUND) "intake request later than seven cycles";
    endif;
  endif;

  -- I4 compute against the clock order
  if stage4.valid then
    if isundefined(expected[stage4.thread].stride) then
      error "operation on a word that the sweep has not written";
    endif;
    if stage4.word != expected[stage4.thread] then
      error "clock update lost";
    endif;
    produced := computed(stage4);
    expected[stage4.thread] := produced;
    next5 := stage4;
    next5.word := produced;
    if stage4.kind = INTAKE & produced.clock[stage4.group] > lead then
      lead := produced.clock[stage4.group];
    endif;
    if stage4.kind = SCRUB & stage4.thread = THREADS - 1 then
      end_pass();
    endif;
  endif;

  -- I3 read or bypass
  moved3 := false;
  next3 := stage3;
  if stage3.valid then
    if FORWARD_OLDER_FIRST = 1 & stage5.valid & stage5.thread = stage3.thread then
      source := stage5.word;
      moved3 := true;
    elsif stage4.valid & stage4.thread = stage3.thread then
      source := produced;
      moved3 := true;
    elsif stage5.valid & stage5.thread = stage3.thread then
      source := stage5.word;
      moved3 := true;
    elsif !port_busy then
      source := sram[stage3.thread];
      port_busy := true;
      moved3 := true;
    else
      assert stage3.wait < MAX_WAIT "read waits more than two cycles at I3";
      next3.wait := stage3.wait + 1;
    endif;
    if moved3 then
      next4 := stage3;
      next4.word := source;
      undefine next4.wait;
      empty(next3);
    endif;
  endif;

  -- I3 entry: reserved scrub slot, intake, charge, idle scrub. The reserved
  -- slot yields to a request that will take its word from the bypass, so a
  -- stream of one thread is never held by it.
  free3 := !next3.valid;
  covered := stage2.valid
             & ((next4.valid & next4.thread = stage2.thread)
                | (next5.valid & next5.thread = stage2.thread));
  forced := since_scrub = FORCED_PERIOD - 1 & !covered;
  scrubbed := false;
  if free3 then
    if scrub_stall | forced then
      start_scrub(next3);
      scrubbed := true;
    elsif stage2.valid then
      next3 := stage2;
      empty(stage2);
    elsif charge.valid then
      next3.valid := true;
      next3.kind := CHARGE;
      next3.thread := charge.thread;
      next3.group := charge.group;
      undefine next3.stride;
      next3.wait := 0;
      next3.held := false;
      undefine charge;
      charge.valid := false;
    else
      start_scrub(next3);
      scrubbed := true;
    endif;
  endif;
  if !scrubbed & since_scrub < FORCED_PERIOD - 1 then
    since_scrub := since_scrub + 1;
  endif;

  -- I2 hold
  if stage2.valid then
    if scrub_stall | forced | next3.thread != stage2.thread | next3.kind != INTAKE then
      stage2.held := true;
      undefine stage2.age;
    endif;
  endif;

  -- I2 arrival, left in the link buffer while I2 is held
  if arrival > 0 & !stage2.valid then
    pick := arrival - 1;
    stage2.valid := true;
    stage2.kind := INTAKE;
    stage2.thread := pick % THREADS;
    stage2.group := (pick / THREADS) % GROUPS;
    if pick / (THREADS * GROUPS) = 0 then
      stage2.stride := 1;
    else
      stage2.stride := MAX_STRIDE;
    endif;
    stage2.wait := 0;
    stage2.age := 1;
    stage2.held := false;
  endif;

  stage3 := next3;
  stage4 := next4;
  stage5 := next5;
  age_operation(stage2);
  age_operation(stage3);
  age_operation(stage4);
  age_operation(stage5);

  -- Return message: virtual time and charge
  delta := message / (CHARGES + 1);
  if message % (CHARGES + 1) > 0 then
    pick := message % (CHARGES + 1) - 1;
    charge.valid := true;
    charge.thread := pick % THREADS;
    charge.group := pick / THREADS;
  endif;
  if delta > 0 then
    lead := lead - delta;
    for t: Thread do
      shift_word(expected[t], delta, true);
      shift_word(sram[t], delta, false);
    end;
    shift_operation(stage3, delta);
    shift_operation(stage4, delta);
    shift_operation(stage5, delta);
    moved_pass := capped(moved_pass + delta);
    moved_before := capped(moved_before + delta);
    if FREEZE_CEILING = 1 & scrub_stall then
      assert ceiling >= delta "virtual time passed the frozen ceiling";
      ceiling := ceiling - delta;
    endif;
    if stall_wanted() then
      set_stall(true);
    endif;
  endif;
end;
end;

-- Sweep after a reset: one full-word write per cycle

rule "sweep write"
  sweep_active
==>
begin
  sram[sweep_word].stride := 0;
  for g: Group do
    sram[sweep_word].clock[g] := 0;
  end;
  expected[sweep_word] := sram[sweep_word];
  if sweep_word = THREADS - 1 then
    sweep_active := false;
    sweep_word := 0;
  else
    sweep_word := sweep_word + 1;
  endif;
end;

-- Reset of the subchannel or of the core: pipeline flushed, words stale

procedure reset_slice();
begin
  for t: Thread do
    undefine sram[t];
    undefine expected[t];
  end;
  empty(stage2);
  empty(stage3);
  empty(stage4);
  empty(stage5);
  undefine charge;
  charge.valid := false;
  lead := 0;
  scrub_word := 0;
  moved_pass := 0;
  moved_before := 0;
  scrub_stall := false;
  undefine ceiling;
  since_scrub := 0;
  sweep_active := true;
  sweep_word := 0;
end;

rule "reset"
  !sweep_active
==>
begin
  reset_slice();
end;

startstate
begin
  reset_slice();
end;

-- Properties

invariant "no operation in flight during the sweep"
  sweep_active -> (!stage2.valid & !stage3.valid & !stage4.valid & !stage5.valid);

invariant "stored word matches when no write is pending"
  !sweep_active -> forall t: Thread do
    (!(stage4.valid & stage4.thread = t) & !(stage5.valid & stage5.thread = t))
      -> sram[t] = expected[t]
  end;

liveness "scrub stall ends"
  !scrub_stall;
