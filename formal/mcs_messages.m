-- ------------------------------------------------------------------
-- mcs_messages.m
-- Links, queues, return messages and resets
-- ------------------------------------------------------------------

-- Two links and two subchannels, with buffers, queues and the batch
-- table cut to the smallest depth at which requests still meet. A reset
-- reaches both sides of a two-clock FIFO in one step, except that with
-- CROSSING_STEPS set the first core reset reaches the reader of queue 0
-- through its synchronizers, one clk_ch edge at a time.

const
  LINKS:       2;
  SUBCHANNELS: 2;
  BUFFER:      2;
  QUEUE:       2;
  BATCH:       1;
  TAGS:        3;
  RESETS:      2;

  -- 1 clears both pointers of a queue on a core reset, 0 only the write one
  QUEUE_RESET_AS_UNIT: 1;

  -- Stages from the write pointer to the reader's compare, and from the
  -- writer's live flag to the reader's enable
  POINTER_STAGES: 3;
  LIVE_STAGES:    4;

  -- 1 takes the first core reset one clk_ch edge at a time at queue 0.
  -- Its liveness proof then runs past five minutes, so only the crossing
  -- variants set it.
  CROSSING_STEPS: 0;

  -- 1 leaves a subchannel in reset out of the credit condition
  CREDITS_SKIP_HELD: 1;

  -- 1 holds the partition's return output until the sync word arrives
  RETURN_WAITS_FOR_SYNC: 1;

type
  Link:       0..LINKS - 1;
  Subchannel: 0..SUBCHANNELS - 1;
  Tag:        scalarset(TAGS);
  Epoch:      0..1;
  Slot:       0..BUFFER - 1;
  Pointer:    0..2 * QUEUE - 1;
  Entry:      0..BATCH - 1;

  Place:      enum { FREE, BUFFERED, STAMPING, QUEUED, PENDING };
  WordKind:   enum { REQUEST, SYNC };
  MessageKind: enum { NORMAL, TIME_ONLY };
  SliceState: enum { WAIT_FIFO, SEND_SYNC, WAIT_TIME, SWEEP, RUN };

  Request: record
    valid:      boolean;
    subchannel: Subchannel;
    tag:        Tag;
  end;

  Stamped: record
    valid: boolean;
    tag:   Tag;
    epoch: Epoch;
  end;

  Word: record
    kind:  WordKind;
    tag:   Tag;
    epoch: Epoch;
  end;

  Message: record
    valid: boolean;
    kind:  MessageKind;
    epoch: Epoch;
  end;

  Slice: record
    state:       SliceState;
    pipe:        Stamped;
    clock_epoch: Epoch;
  end;

  Queue: record
    storage: array [0..QUEUE - 1] of Word;
    write:   Pointer;
    read:    Pointer;
  end;

  -- Reader side of a request queue across a core reset. A first
  -- synchronizer stage that samples a changing input may keep the old
  -- value, or a mix of old and new Gray bits, for one edge (held). The
  -- live flag is never late, which only makes it reach the reader sooner.
  Crossing: record
    writer_reset: boolean;
    writer_live:  boolean;
    reset_sync:   array [0..1] of boolean;
    reset_held:   boolean;
    pointer_sync: array [0..1] of Pointer;
    pointer_held: boolean;
    write_seen:   Pointer;
    live_sync:    array [0..3] of boolean;
    reader_live:  boolean;
    in_flight:    boolean;
  end;

  Partition: record
    reset:       boolean;
    held:        boolean;
    batch:       array [Entry] of Stamped;
    output:      Message;
    expect_sync: boolean;
    epoch:       Epoch;
  end;

var
  place:        array [Tag] of Place;
  mesh_credits: array [Link] of 0..BUFFER;
  buffer:       array [Link] of array [Slot] of Request;
  owed:         array [Link] of 0..BUFFER;
  core_reset:   boolean;
  ring_reset:   boolean;
  slice:        array [Subchannel] of Slice;
  queue:        array [Subchannel] of Queue;
  crossing:     array [Subchannel] of Crossing;
  returned:     array [Subchannel] of Message;
  partition:    array [Subchannel] of Partition;
  resets_left:  0..RESETS;

-- Helpers

function buffered(k: Link): 0..BUFFER;
var
  count: 0..BUFFER;
begin
  count := 0;
  for j: Slot do
    if buffer[k][j].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

function queue_count(s: Subchannel): 0..2 * QUEUE - 1;
begin
  return (queue[s].write + 2 * QUEUE - queue[s].read) % (2 * QUEUE);
end;

function takes(s: Subchannel): boolean;
begin
  return slice[s].state = RUN & !slice[s].pipe.valid;
end;

function discards(s: Subchannel): boolean;
begin
  return partition[s].reset;
end;

function credit_condition(): boolean;
begin
  if CREDITS_SKIP_HELD = 1 then
    return forall s: Subchannel do partition[s].reset | slice[s].state = RUN end;
  endif;
  return forall s: Subchannel do slice[s].state = RUN end;
end;

-- Queue crossing

function reader_reset(s: Subchannel): boolean;
begin
  return crossing[s].reset_sync[1] | partition[s].reset;
end;

function write_view(s: Subchannel): Pointer;
begin
  if POINTER_STAGES = 3 then
    return crossing[s].write_seen;
  endif;
  return crossing[s].pointer_sync[1];
end;

function reader_enabled(s: Subchannel): boolean;
begin
  return !reader_reset(s) & crossing[s].reader_live
         & crossing[s].live_sync[LIVE_STAGES - 1];
end;

-- The writer sees the reader's live flag at once, which lets it move
-- earlier than the design does.
function writer_enabled(s: Subchannel): boolean;
begin
  return !crossing[s].writer_reset & crossing[s].writer_live
         & crossing[s].reader_live;
end;

function gray_bit(p: Pointer; b: 0..1): 0..1;
begin
  if b = 1 then
    return p / 2;
  endif;
  return (p + p / 2) % 2;
end;

-- Each Gray bit of a sample is the old or the new bit
function mixes(v: Pointer; old: Pointer; new: Pointer): boolean;
begin
  return forall b: 0..1 do
           gray_bit(v, b) = gray_bit(old, b) | gray_bit(v, b) = gray_bit(new, b)
         end;
end;

function reset_input(): boolean;
begin
  return core_reset;
end;

-- The reader's reset clears its pointer and its copy of the writer's
function clears(s: Subchannel): boolean;
begin
  return reader_reset(s) & (QUEUE_RESET_AS_UNIT = 1 | partition[s].reset);
end;

function stepped(s: Subchannel): boolean;
begin
  return s = 0 & crossing[s].in_flight;
end;

function reader_edge_changes(s: Subchannel): boolean;
var
  held: boolean;
begin
  held := reader_reset(s);
  return crossing[s].reset_sync[0] != reset_input()
         | crossing[s].reset_sync[1] != crossing[s].reset_sync[0]
         | crossing[s].pointer_sync[0] != queue[s].write
         | crossing[s].pointer_sync[1] != crossing[s].pointer_sync[0]
         | crossing[s].write_seen != (clears(s) ? 0 : crossing[s].pointer_sync[1])
         | crossing[s].live_sync[0] != crossing[s].writer_live
         | crossing[s].live_sync[1] != crossing[s].live_sync[0]
         | crossing[s].live_sync[2] != (!held & crossing[s].live_sync[1])
         | crossing[s].live_sync[3] != (!held & crossing[s].live_sync[2])
         | crossing[s].reader_live = held
         | (clears(s) & queue[s].read != 0);
end;

-- A write moves the reader's view with it while nothing is in flight
procedure advance_write(s: Subchannel);
var
  settled: boolean;
begin
  settled := !reader_reset(s)
             & crossing[s].pointer_sync[0] = queue[s].write
             & crossing[s].pointer_sync[1] = queue[s].write
             & crossing[s].write_seen = queue[s].write;
  queue[s].write := (queue[s].write + 1) % (2 * QUEUE);
  if settled then
    crossing[s].pointer_sync[0] := queue[s].write;
    crossing[s].pointer_sync[1] := queue[s].write;
    crossing[s].write_seen := queue[s].write;
  endif;
end;

procedure empty_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure empty_stamped(var r: Stamped);
begin
  undefine r;
  r.valid := false;
end;

procedure empty_message(var m: Message);
begin
  undefine m;
  m.valid := false;
end;

procedure free_tag(t: Tag);
begin
  place[t] := FREE;
end;

-- Both sides of queue s and its return FIFO go back to empty
procedure reset_fifos(s: Subchannel);
begin
  for i: 0..QUEUE - 1 do
    if !isundefined(queue[s].storage[i].kind) then
      if queue[s].storage[i].kind = REQUEST then
        free_tag(queue[s].storage[i].tag);
      endif;
    endif;
    undefine queue[s].storage[i];
  end;
  queue[s].write := 0;
  queue[s].read := 0;
  crossing[s].pointer_sync[0] := 0;
  crossing[s].pointer_sync[1] := 0;
  crossing[s].pointer_held := false;
  crossing[s].write_seen := 0;
  crossing[s].reader_live := false;
  crossing[s].live_sync[2] := false;
  crossing[s].live_sync[3] := false;
  empty_message(returned[s]);
end;

-- One clk_ch edge at the reader of queue s
procedure reader_edge(s: Subchannel; late_reset: boolean; sample: Pointer);
var
  held:    boolean;
  cleared: boolean;
  first:   boolean;
begin
  if !stepped(s) then
    crossing[s].reset_sync[0] := reset_input();
    crossing[s].reset_sync[1] := reset_input();
    crossing[s].pointer_sync[0] := queue[s].write;
    crossing[s].pointer_sync[1] := queue[s].write;
    crossing[s].live_sync[0] := crossing[s].writer_live;
    crossing[s].live_sync[1] := crossing[s].writer_live;
  endif;

  held := reader_reset(s);
  cleared := clears(s);
  first := cleared & crossing[s].reader_live;
  if !stepped(s) then
    crossing[s].live_sync[2] := !held & crossing[s].writer_live;
    crossing[s].live_sync[3] := !held & crossing[s].writer_live;
  endif;

  -- From here the return FIFO is in reset too, so the partition holds
  -- its output until the sync word
  crossing[s].reset_sync[1] := crossing[s].reset_sync[0];
  if crossing[s].reset_sync[1] then
    partition[s].expect_sync := true;
  endif;
  if !late_reset then
    crossing[s].reset_sync[0] := reset_input();
  endif;
  crossing[s].reset_held := late_reset;

  crossing[s].write_seen := cleared ? 0 : crossing[s].pointer_sync[1];
  crossing[s].pointer_sync[1] := crossing[s].pointer_sync[0];
  crossing[s].pointer_sync[0] := sample;
  crossing[s].pointer_held := sample != queue[s].write;

  crossing[s].live_sync[3] := !held & crossing[s].live_sync[2];
  crossing[s].live_sync[2] := !held & crossing[s].live_sync[1];
  crossing[s].live_sync[1] := crossing[s].live_sync[0];
  crossing[s].live_sync[0] := crossing[s].writer_live;
  crossing[s].reader_live := !held;

  -- The reader's reset drops what is left in the queue
  if cleared then
    queue[s].read := 0;
  endif;
  if first then
    for i: 0..QUEUE - 1 do
      if !isundefined(queue[s].storage[i].kind) then
        if queue[s].storage[i].kind = REQUEST then
          free_tag(queue[s].storage[i].tag);
        endif;
      endif;
      undefine queue[s].storage[i];
    end;
  endif;
  if !reader_edge_changes(s) & crossing[s].writer_live & reader_enabled(s) then
    crossing[s].in_flight := false;
  endif;
end;

procedure flush_slice(s: Subchannel);
begin
  if slice[s].pipe.valid then
    free_tag(slice[s].pipe.tag);
  endif;
  empty_stamped(slice[s].pipe);
  slice[s].state := WAIT_FIFO;
  undefine slice[s].clock_epoch;
end;

-- Mesh and links

ruleset k: Link; t: Tag; s: Subchannel do
rule "mesh sends a request"
  !core_reset & mesh_credits[k] > 0 & place[t] = FREE
==>
var
  last: 0..BUFFER;
begin
  last := buffered(k);
  if last = BUFFER then
    error "request arrived at a full link buffer";
  endif;
  buffer[k][last].valid := true;
  buffer[k][last].subchannel := s;
  buffer[k][last].tag := t;
  mesh_credits[k] := mesh_credits[k] - 1;
  place[t] := BUFFERED;
end;
end;

ruleset k: Link; j: Slot do
rule "link dispatches its oldest entry that can go"
  !core_reset
  & buffer[k][j].valid
  & (takes(buffer[k][j].subchannel) | discards(buffer[k][j].subchannel))
  & !exists i: Slot do
      i < j & buffer[k][i].valid
      & (takes(buffer[k][i].subchannel) | discards(buffer[k][i].subchannel))
    end
==>
var
  s: Subchannel;
  t: Tag;
begin
  s := buffer[k][j].subchannel;
  t := buffer[k][j].tag;
  for i: Slot do
    if i < j & buffer[k][i].valid then
      assert buffer[k][i].subchannel != s "requests of one subchannel left the link out of order";
    endif;
  end;

  if discards(s) then
    free_tag(t);
  else
    slice[s].pipe.valid := true;
    slice[s].pipe.tag := t;
    slice[s].pipe.epoch := slice[s].clock_epoch;
    place[t] := STAMPING;
  endif;

  for i: Slot do
    if i >= j & i < BUFFER - 1 then
      buffer[k][i] := buffer[k][i + 1];
    endif;
  end;
  empty_request(buffer[k][BUFFER - 1]);
  mesh_credits[k] := mesh_credits[k] + 1;
end;
end;

ruleset k: Link do
rule "credit owed from a core reset"
  !core_reset & owed[k] > 0 & credit_condition()
==>
begin
  owed[k] := owed[k] - 1;
  mesh_credits[k] := mesh_credits[k] + 1;
end;
end;

-- Slice, core side

ruleset s: Subchannel do

rule "queue write"
  !core_reset & !partition[s].reset & writer_enabled(s)
  & slice[s].pipe.valid & queue_count(s) < QUEUE
==>
begin
  queue[s].storage[queue[s].write % QUEUE].kind := REQUEST;
  queue[s].storage[queue[s].write % QUEUE].tag := slice[s].pipe.tag;
  queue[s].storage[queue[s].write % QUEUE].epoch := slice[s].pipe.epoch;
  advance_write(s);
  place[slice[s].pipe.tag] := QUEUED;
  empty_stamped(slice[s].pipe);
end;

rule "FIFOs of the subchannel leave reset"
  !core_reset & !partition[s].reset & writer_enabled(s) & slice[s].state = WAIT_FIFO
==>
begin
  slice[s].state := SEND_SYNC;
end;

rule "slice sends the sync word"
  !core_reset & writer_enabled(s)
  & slice[s].state = SEND_SYNC & queue_count(s) < QUEUE
==>
begin
  queue[s].storage[queue[s].write % QUEUE].kind := SYNC;
  advance_write(s);
  slice[s].state := WAIT_TIME;
end;

-- Return messages stay in the FIFO while the sweep runs, so the partition
-- stalls once the FIFO is full.
rule "slice takes a return message"
  !core_reset & returned[s].valid & slice[s].state != SWEEP
==>
begin
  switch slice[s].state
  case WAIT_TIME:
    if returned[s].kind = NORMAL then
      error "return message before the time-only message";
    endif;
    slice[s].clock_epoch := returned[s].epoch;
    slice[s].state := SWEEP;
  case RUN:
    if returned[s].kind = TIME_ONLY then
      error "time-only message while the slice runs";
    endif;
    if returned[s].epoch != slice[s].clock_epoch then
      error "charge against clocks of another virtual time";
    endif;
  else
    error "return message while the slice waits for its FIFOs";
  endswitch;
  empty_message(returned[s]);
end;

rule "sweep of 256 words"
  !core_reset & slice[s].state = SWEEP
==>
begin
  slice[s].state := RUN;
end;

-- Partition, subchannel side

rule "partition reads the queue"
  reader_enabled(s) & queue[s].read != write_view(s)
  & (isundefined(queue[s].storage[queue[s].read % QUEUE].kind)
     | queue[s].storage[queue[s].read % QUEUE].kind = SYNC
     | exists e: Entry do !partition[s].batch[e].valid end)
==>
var
  word: Word;
  placed: boolean;
begin
  word := queue[s].storage[queue[s].read % QUEUE];
  if isundefined(word.kind) then
    error "queue word read again after it was taken or cleared";
  endif;
  undefine queue[s].storage[queue[s].read % QUEUE];
  queue[s].read := (queue[s].read + 1) % (2 * QUEUE);

  if word.kind = SYNC then
    if !partition[s].expect_sync then
      error "sync word that the partition does not expect";
    endif;
    partition[s].expect_sync := false;
    partition[s].output.valid := true;
    partition[s].output.kind := TIME_ONLY;
    partition[s].output.epoch := partition[s].epoch;
  else
    if partition[s].expect_sync then
      error "request word ahead of the sync word";
    endif;
    if word.epoch != partition[s].epoch then
      error "request stamped against another virtual time";
    endif;
    if place[word.tag] != QUEUED then
      error "request taken from the queue twice";
    endif;
    placed := false;
    for e: Entry do
      if !placed & !partition[s].batch[e].valid then
        partition[s].batch[e].valid := true;
        partition[s].batch[e].tag := word.tag;
        partition[s].batch[e].epoch := word.epoch;
        placed := true;
      endif;
    end;
    place[word.tag] := PENDING;
  endif;
end;

ruleset e: Entry do
-- The partition is not told of a core reset. It goes on releasing while
-- its return output has room, and the sync word drops what it holds.
rule "partition releases a command"
  !core_reset & !partition[s].reset & partition[s].batch[e].valid
  & !partition[s].output.valid
==>
begin
  if place[partition[s].batch[e].tag] != PENDING then
    error "command released twice";
  endif;
  free_tag(partition[s].batch[e].tag);
  empty_stamped(partition[s].batch[e]);
  partition[s].output.valid := true;
  partition[s].output.kind := NORMAL;
  partition[s].output.epoch := partition[s].epoch;
end;
end;

rule "partition sends its return message"
  !core_reset & !partition[s].reset
  & partition[s].output.valid & !returned[s].valid
  & (RETURN_WAITS_FOR_SYNC = 0 | !partition[s].expect_sync)
==>
begin
  returned[s] := partition[s].output;
  empty_message(partition[s].output);
end;

-- Subchannel reset alone

ruleset hold: boolean do
rule "rst_ch asserted"
  !partition[s].reset & resets_left > 0 & !crossing[0].in_flight
==>
begin
  resets_left := resets_left - 1;
  partition[s].reset := true;
  partition[s].held := hold;
  for e: Entry do
    if partition[s].batch[e].valid then
      free_tag(partition[s].batch[e].tag);
    endif;
    empty_stamped(partition[s].batch[e]);
  end;
  empty_message(partition[s].output);
  partition[s].expect_sync := true;
  partition[s].epoch := 1 - partition[s].epoch;
  reset_fifos(s);
  flush_slice(s);
end;
end;

rule "rst_ch released"
  partition[s].reset & !partition[s].held
==>
begin
  partition[s].reset := false;
end;

end;

-- Core reset alone: the partitions keep their batch tables

rule "rst_core asserted"
  !core_reset & resets_left > 0 & !crossing[0].in_flight
==>
begin
  resets_left := resets_left - 1;
  core_reset := true;
  for k: Link do
    mesh_credits[k] := 0;
    for j: Slot do
      if buffer[k][j].valid then
        free_tag(buffer[k][j].tag);
      endif;
      empty_request(buffer[k][j]);
    end;
    owed[k] := BUFFER;
  end;
  for s: Subchannel do
    empty_message(returned[s]);
    flush_slice(s);
    if s = 0 & resets_left = RESETS - 1 & CROSSING_STEPS = 1 then
      crossing[s].in_flight := true;
    else
      crossing[s].writer_reset := true;
      crossing[s].writer_live := false;
      queue[s].write := 0;
      reader_edge(s, false, queue[s].write);
    endif;
  end;
end;

-- The pin is held for at least four clk_core cycles, so every reader has
-- its reset before the writer can move a pointer again.
rule "rst_core released"
  core_reset
  & forall s: Subchannel do
      crossing[s].writer_reset & crossing[s].reset_sync[1] & !crossing[s].reader_live
    end
==>
begin
  core_reset := false;
  for s: Subchannel do
    if !stepped(s) then
      crossing[s].writer_reset := false;
      crossing[s].writer_live := true;
      reader_edge(s, false, queue[s].write);
    endif;
  end;
end;

-- Queue crossing of a core reset

ruleset s: Subchannel do

rule "queue writer enters reset"
  stepped(s) & core_reset & !crossing[s].writer_reset
==>
begin
  crossing[s].writer_reset := true;
  crossing[s].writer_live := false;
  queue[s].write := 0;
end;

-- The live flag rises a cycle after the writer's reset ends
rule "queue writer leaves reset"
  stepped(s) & !core_reset & crossing[s].writer_reset
==>
begin
  crossing[s].writer_reset := false;
  crossing[s].writer_live := true;
end;

-- With CROSSING_STEPS set, subchannel 0 takes the first reset event, if
-- it is a core reset, one clk_ch edge at a time from the fall of the pin
-- until its reader has settled, and no other reset starts meanwhile.
-- Every other reader settles in one step, and its writer clears at the
-- fall and goes live at the rise.
ruleset late_reset: boolean; sample: Pointer do
rule "clk_ch edge at the queue reader"
  (stepped(s) | !late_reset & sample = queue[s].write)
  & (late_reset -> !crossing[s].reset_held & crossing[s].reset_sync[0] != reset_input())
  & (crossing[s].pointer_held | crossing[s].pointer_sync[0] = queue[s].write
     -> sample = queue[s].write)
  & mixes(sample, crossing[s].pointer_sync[0], queue[s].write)
  & reader_edge_changes(s)
==>
begin
  reader_edge(s, late_reset, sample);
end;
end;

end;

-- Ring reset alone touches no functional state

rule "rst_ring asserted"
  !ring_reset & resets_left > 0 & !crossing[0].in_flight
==>
begin
  resets_left := resets_left - 1;
  ring_reset := true;
end;

rule "rst_ring released"
  ring_reset
==>
begin
  ring_reset := false;
end;

startstate
begin
  for t: Tag do
    place[t] := FREE;
  end;
  for k: Link do
    mesh_credits[k] := 0;
    owed[k] := BUFFER;
    for j: Slot do
      empty_request(buffer[k][j]);
    end;
  end;
  core_reset := false;
  ring_reset := false;
  for s: Subchannel do
    undefine queue[s];
    queue[s].write := 0;
    queue[s].read := 0;
    crossing[s].writer_reset := false;
    crossing[s].writer_live := true;
    crossing[s].reset_held := false;
    crossing[s].pointer_held := false;
    crossing[s].write_seen := 0;
    crossing[s].reader_live := true;
    crossing[s].in_flight := false;
    for i: 0..1 do
      crossing[s].reset_sync[i] := false;
      crossing[s].pointer_sync[i] := 0;
    end;
    for i: 0..3 do
      crossing[s].live_sync[i] := true;
    end;
    empty_message(returned[s]);
    empty_stamped(slice[s].pipe);
    slice[s].state := WAIT_FIFO;
    undefine slice[s].clock_epoch;
    partition[s].reset := false;
    partition[s].held := false;
    for e: Entry do
      empty_stamped(partition[s].batch[e]);
    end;
    empty_message(partition[s].output);
    partition[s].expect_sync := true;
    partition[s].epoch := 0;
  end;
  resets_left := RESETS;
end;

-- Properties

invariant "link credits are conserved"
  forall k: Link do
    !core_reset -> mesh_credits[k] + buffered(k) + owed[k] = BUFFER
  end;

invariant "every tag in flight has exactly one place"
  forall t: Tag do
    (place[t] = BUFFERED) = (exists k: Link do exists j: Slot do
                               buffer[k][j].valid & buffer[k][j].tag = t end end)
    & (place[t] = STAMPING) = (exists s: Subchannel do
                                 slice[s].pipe.valid & slice[s].pipe.tag = t end)
    & (place[t] = PENDING) = (exists s: Subchannel do exists e: Entry do
                                partition[s].batch[e].valid & partition[s].batch[e].tag = t end end)
  end;

ruleset k: Link do
liveness "link credits come back"
  owed[k] = 0;
end;

ruleset t: Tag do
liveness "every request leaves the block"
  place[t] = FREE;
end;

ruleset s: Subchannel do
liveness "a subchannel out of reset gets back to running"
  partition[s].held | slice[s].state = RUN;
end;
