-- ============================================================================
-- line_store_messages.m : line store messages across the clock crossing
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Scope
-- ----------------------------------------------------------------------------

-- Cut to finish in minutes. Every sample needs one line of one plane, results
-- carry no sequence number because the wait queue releases only its head,
-- and a reset input rises only after its acknowledge has returned, which the
-- minimum reset length of 32 cycles of both clocks covers.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS          : 2;
  TILES          : 3;
  QUEUE_DEPTH    : 2;
  FIFO_DEPTH     : 2;
  INVALIDATIONS  : 1;
  CORE_RESETS    : 1;
  FABRIC_RESETS  : 1;
  GENERATIONS    : INVALIDATIONS + CORE_RESETS + 1;
  OUTSTANDING    : 2 * SLOTS;
  POINTER_RANGE  : 2 * FIFO_DEPTH;
  COUNT_RANGE    : 2 * SLOTS;

type
  slot_t         : 0..SLOTS-1;
  tile_t         : 0..TILES-1;
  generation_t   : 0..GENERATIONS-1;
  queue_index_t  : 0..QUEUE_DEPTH-1;
  queue_length_t : 0..QUEUE_DEPTH;
  fifo_index_t   : 0..FIFO_DEPTH-1;
  pending_index_t: 0..SLOTS-1;
  pending_length_t: 0..SLOTS;
  outstanding_index_t : 0..OUTSTANDING-1;
  outstanding_length_t: 0..OUTSTANDING;
  beat_t         : 0..1;

  -- Line address, as a tile and the image generation of its base
  line_t : record
    tile       : tile_t;
    generation : generation_t;
  end;

  miss_t : record
    slot : slot_t;
    line : line_t;
  end;

  -- Core tables
  slot_state_t : enum { EMPTY, PENDING, FILLED };

  slot_entry_t : record
    state : slot_state_t;
    tile  : tile_t;
    stale : boolean;
    count : queue_length_t;
  end;

  token_kind_t : enum { SAMPLE, INVALIDATE };

  tag_token_t : record
    kind : token_kind_t;
    tile : tile_t;
  end;

  waiting_token_t : record
    slot     : slot_t;
    line     : line_t;
  end;

  -- Fabric tables
  outstanding_t : record
    miss : miss_t;
    drop : boolean;
  end;

  -- Clock crossings
  level_t : record
    value : boolean;
    seen  : boolean;
  end;

  pointer_t : record
    value : 0..POINTER_RANGE-1;
    seen  : 0..POINTER_RANGE-1;
    jump  : boolean;
  end;

  count_t : record
    value : 0..COUNT_RANGE-1;
    seen  : 0..COUNT_RANGE-1;
    jump  : boolean;
  end;

  handshake_t : enum { RUNNING, HOLDING, CLEARED, RELEASING };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Core side
  slots            : array [slot_t] of slot_entry_t;
  tag_token        : tag_token_t;
  tag_valid        : boolean;
  wait_queue       : array [queue_index_t] of waiting_token_t;
  wait_length      : queue_length_t;
  pending          : array [pending_index_t] of miss_t;
  pending_length   : pending_length_t;
  pending_sent     : pending_length_t;
  fills_counted    : 0..COUNT_RANGE-1;
  generation       : generation_t;
  core_handshake   : handshake_t;
  core_acking      : boolean;

  -- Fabric side and L2
  fifo             : array [fifo_index_t] of miss_t;
  outstanding      : array [outstanding_index_t] of outstanding_t;
  outstanding_length : outstanding_length_t;
  at_l2            : outstanding_length_t;
  beat0_done       : boolean;
  banks            : array [slot_t] of array [beat_t] of line_t;
  fabric_handshake : handshake_t;
  fabric_acking    : boolean;

  -- Crossings, core to fabric
  core_status      : level_t;
  core_ack         : level_t;
  miss_write       : pointer_t;

  -- Crossings, fabric to core
  fabric_status    : level_t;
  fabric_ack       : level_t;
  miss_read        : pointer_t;
  fills_done       : count_t;

  -- Budgets
  invalidations_left  : 0..INVALIDATIONS;
  core_resets_left    : 0..CORE_RESETS;
  fabric_resets_left  : 0..FABRIC_RESETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slot_of(tile : tile_t) : slot_t;
begin
  return tile % SLOTS;
end;

function core_running() : boolean;
begin
  return core_handshake = RUNNING;
end;

function core_crossing_open() : boolean;
begin
  return core_running() & !core_acking;
end;

function fabric_running() : boolean;
begin
  return fabric_handshake = RUNNING;
end;

function fabric_in_reset() : boolean;
begin
  return fabric_handshake = HOLDING | fabric_handshake = CLEARED;
end;

function fabric_crossing_open() : boolean;
begin
  return fabric_running() & !fabric_acking;
end;

function settled(pointer : pointer_t) : boolean;
begin
  return pointer.seen = pointer.value & !pointer.jump;
end;

function counted(count : count_t) : boolean;
begin
  return count.seen = count.value & !count.jump;
end;

-- A cleared pointer that the other side has not seen settles through values
-- that mean nothing, so every use of it until then is flagged.
procedure clear_pointer(var pointer : pointer_t);
begin
  if pointer.value != 0 | pointer.seen != pointer.value then
    pointer.jump := true;
  endif;
  pointer.value := 0;
end;

procedure clear_count(var count : count_t);
begin
  if count.value != 0 | count.seen != count.value then
    count.jump := true;
  endif;
  count.value := 0;
end;

procedure clear_core_tables();
begin
  for s : slot_t do
    slots[s].state := EMPTY;
    undefine slots[s].tile;
    slots[s].stale := false;
    slots[s].count := 0;
  endfor;
  undefine tag_token;
  tag_valid := false;
  undefine wait_queue;
  wait_length := 0;
  undefine pending;
  pending_length := 0;
  pending_sent := 0;
end;

procedure clear_fabric_tables();
begin
  undefine outstanding;
  outstanding_length := 0;
  at_l2 := 0;
  beat0_done := false;
end;

function waiting_on(slot : slot_t) : queue_length_t;
var
  total : queue_length_t;
begin
  total := 0;
  for i : queue_index_t do
    if i < wait_length & wait_queue[i].slot = slot then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- No token that holds a count on the slot may expect another line
procedure check_bank_write(slot : slot_t; line : line_t);
begin
  for i : queue_index_t do
    if i < wait_length & wait_queue[i].slot = slot then
      assert wait_queue[i].line = line "fill overwrites a line that a waiting token reads";
    endif;
  endfor;
  if core_handshake = RUNNING then
    assert slots[slot].state = PENDING & slots[slot].tile = line.tile
      "fill writes a slot that its miss did not allocate";
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power on"
begin
  clear_core_tables();
  fills_counted    := 0;
  generation       := 0;
  core_handshake   := RUNNING;
  core_acking      := false;

  undefine fifo;
  clear_fabric_tables();
  undefine banks;
  fabric_handshake := RUNNING;
  fabric_acking    := false;

  core_status.value   := false;
  core_status.seen    := false;
  core_ack.value      := false;
  core_ack.seen       := false;
  fabric_status.value := false;
  fabric_status.seen  := false;
  fabric_ack.value    := false;
  fabric_ack.seen     := false;

  miss_write.value := 0;
  miss_write.seen  := 0;
  miss_write.jump  := false;
  miss_read.value  := 0;
  miss_read.seen   := 0;
  miss_read.jump   := false;
  fills_done.value := 0;
  fills_done.seen  := 0;
  fills_done.jump  := false;

  invalidations_left := INVALIDATIONS;
  core_resets_left   := CORE_RESETS;
  fabric_resets_left := FABRIC_RESETS;
end;

-- ----------------------------------------------------------------------------
-- Core token source and tag lookup
-- ----------------------------------------------------------------------------

ruleset t : tile_t do
  rule "sample token arrives"
    core_running() & !tag_valid
  ==>
  begin
    tag_valid      := true;
    tag_token.kind := SAMPLE;
    tag_token.tile := t;
  end;
end;

rule "invalidation token arrives"
  core_running() & !tag_valid & invalidations_left > 0
==>
begin
  tag_valid      := true;
  tag_token.kind := INVALIDATE;
  undefine tag_token.tile;
  invalidations_left := invalidations_left - 1;
end;

rule "invalidation passes tag lookup"
  core_running() & tag_valid & tag_token.kind = INVALIDATE
==>
begin
  for s : slot_t do
    if slots[s].state != EMPTY then
      if slots[s].count = 0 then
        slots[s].state := EMPTY;
        undefine slots[s].tile;
        slots[s].stale := false;
      else
        slots[s].stale := true;
      endif;
    endif;
  endfor;
  generation := generation + 1;
  tag_valid  := false;
  undefine tag_token;
end;

-- A sample that can neither hit nor allocate holds the tag lookup
rule "sample passes tag lookup"
  core_running() & tag_valid & tag_token.kind = SAMPLE & wait_length < QUEUE_DEPTH
  & ( ( slots[slot_of(tag_token.tile)].state != EMPTY
        & !slots[slot_of(tag_token.tile)].stale
        & slots[slot_of(tag_token.tile)].tile = tag_token.tile )
    | slots[slot_of(tag_token.tile)].count = 0 )
==>
var
  slot : slot_t;
  hit  : boolean;
begin
  slot := slot_of(tag_token.tile);
  hit  := slots[slot].state != EMPTY & !slots[slot].stale & slots[slot].tile = tag_token.tile;

  -- Allocate on miss
  if !hit then
    assert slots[slot].count = 0 "slot replaced while its count is not zero";
    assert pending_length < SLOTS "pending list overflow";
    slots[slot].state := PENDING;
    slots[slot].tile  := tag_token.tile;
    slots[slot].stale := false;
    pending[pending_length].slot            := slot;
    pending[pending_length].line.tile       := tag_token.tile;
    pending[pending_length].line.generation := generation;
    pending_length := pending_length + 1;
  endif;

  -- Take a count and wait
  slots[slot].count := slots[slot].count + 1;
  wait_queue[wait_length].slot            := slot;
  wait_queue[wait_length].line.tile       := tag_token.tile;
  wait_queue[wait_length].line.generation := generation;
  wait_length   := wait_length + 1;
  tag_valid     := false;
  undefine tag_token;
end;

-- ----------------------------------------------------------------------------
-- Core wait queue release and bank read
-- ----------------------------------------------------------------------------

rule "token reads its line"
  core_running() & wait_length > 0 & slots[wait_queue[0].slot].state = FILLED
==>
var
  slot : slot_t;
begin
  slot := wait_queue[0].slot;

  -- Data
  assert !isundefined(banks[slot][0].tile) & !isundefined(banks[slot][1].tile)
    "token reads a slot that was never filled";
  assert banks[slot][0] = wait_queue[0].line & banks[slot][1] = wait_queue[0].line
    "token reads another line or generation";

  -- Drop the count
  slots[slot].count := slots[slot].count - 1;
  if slots[slot].stale & slots[slot].count = 0 then
    slots[slot].state := EMPTY;
    undefine slots[slot].tile;
    slots[slot].stale := false;
  endif;

  -- Pop
  for i : queue_index_t do
    if i + 1 < wait_length then
      wait_queue[i] := wait_queue[i + 1];
    endif;
  endfor;
  wait_length := wait_length - 1;
  undefine wait_queue[wait_length];
end;

-- ----------------------------------------------------------------------------
-- Core miss FIFO write and fill count
-- ----------------------------------------------------------------------------

rule "core writes miss"
  core_crossing_open() & pending_sent < pending_length
  & (miss_write.value + POINTER_RANGE - miss_read.seen) % POINTER_RANGE < FIFO_DEPTH
==>
begin
  assert !miss_read.jump "core acts on a read pointer that the reset changed";
  fifo[miss_write.value % FIFO_DEPTH] := pending[pending_sent];
  miss_write.value := (miss_write.value + 1) % POINTER_RANGE;
  pending_sent := pending_sent + 1;
end;

rule "core counts fill"
  core_crossing_open() & fills_done.seen != fills_counted
==>
var
  slot : slot_t;
begin
  assert !fills_done.jump "core acts on a fill count that the reset changed";
  assert pending_sent > 0 "fill count for a miss that was never sent";
  slot := pending[0].slot;

  -- Fills match misses
  assert slots[slot].state = PENDING & slots[slot].tile = pending[0].line.tile
    "fill completes a slot that is not pending on its line";
  assert !isundefined(banks[slot][0].tile) & !isundefined(banks[slot][1].tile)
    "fill count before both beats";
  assert banks[slot][0] = pending[0].line & banks[slot][1] = pending[0].line
    "fill holds another line than its miss";
  slots[slot].state := FILLED;

  -- Pop
  for i : pending_index_t do
    if i + 1 < pending_length then
      pending[i] := pending[i + 1];
    endif;
  endfor;
  pending_length := pending_length - 1;
  undefine pending[pending_length];
  pending_sent  := pending_sent - 1;
  fills_counted := (fills_counted + 1) % COUNT_RANGE;
end;

-- ----------------------------------------------------------------------------
-- Fabric miss FIFO read, L2 request and fill beats
-- ----------------------------------------------------------------------------

rule "fabric reads miss"
  fabric_crossing_open() & outstanding_length = at_l2 & miss_write.seen != miss_read.value
==>
begin
  assert !miss_write.jump "fabric acts on a write pointer that the reset changed";
  assert !isundefined(fifo[miss_read.value % FIFO_DEPTH].slot) "fabric reads an empty FIFO entry";
  assert outstanding_length < OUTSTANDING "outstanding list overflow";
  outstanding[outstanding_length].miss := fifo[miss_read.value % FIFO_DEPTH];
  outstanding[outstanding_length].drop := false;
  outstanding_length := outstanding_length + 1;
  undefine fifo[miss_read.value % FIFO_DEPTH];
  miss_read.value := (miss_read.value + 1) % POINTER_RANGE;
end;

rule "L2 takes miss"
  !fabric_in_reset() & outstanding_length > at_l2
==>
begin
  at_l2 := at_l2 + 1;
end;

-- The L2 returns lines in miss order, so every beat belongs to the oldest miss
rule "L2 returns fill beat"
  !fabric_in_reset() & at_l2 > 0
==>
var
  miss : miss_t;
begin
  miss := outstanding[0].miss;
  if !beat0_done then
    if !outstanding[0].drop then
      check_bank_write(miss.slot, miss.line);
      banks[miss.slot][0] := miss.line;
    endif;
    beat0_done := true;
  else
    if !outstanding[0].drop then
      check_bank_write(miss.slot, miss.line);
      banks[miss.slot][1] := miss.line;
      fills_done.value := (fills_done.value + 1) % COUNT_RANGE;
    endif;
    beat0_done := false;
    for i : outstanding_index_t do
      if i + 1 < outstanding_length then
        outstanding[i] := outstanding[i + 1];
      endif;
    endfor;
    outstanding_length := outstanding_length - 1;
    undefine outstanding[outstanding_length];
    at_l2 := at_l2 - 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Core reset handshake
-- ----------------------------------------------------------------------------

rule "core reset asserts"
  core_handshake = RUNNING & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  clear_core_tables();
  generation       := generation + 1;
  core_handshake   := HOLDING;
  core_status.value := true;
end;

-- The reset outlasts the synchronizers, so the frozen write pointer has
-- crossed before the acknowledge returns.
rule "core sees fabric acknowledge"
  core_handshake = HOLDING & fabric_ack.seen & miss_read.seen = 0 & fills_done.seen = 0
  & settled(miss_write)
==>
begin
  clear_pointer(miss_write);
  fills_counted  := 0;
  core_handshake := CLEARED;
end;

-- The minimum reset length covers the acknowledge round trip
rule "core reset releases"
  core_handshake = CLEARED
==>
begin
  core_status.value := false;
  core_handshake    := RELEASING;
end;

-- The fabric cleared its pointers a full round trip before its acknowledge
-- falls, so they have crossed by now.
rule "core resumes"
  core_handshake = RELEASING & !fabric_ack.seen & settled(miss_read) & counted(fills_done)
==>
begin
  core_handshake := RUNNING;
end;

rule "fabric acknowledges core reset"
  !fabric_acking & core_status.seen
==>
begin
  for i : outstanding_index_t do
    if i < outstanding_length then
      outstanding[i].drop := true;
    endif;
  endfor;
  clear_pointer(miss_read);
  clear_count(fills_done);
  fabric_acking    := true;
  fabric_ack.value := true;
end;

rule "fabric ends acknowledge"
  fabric_acking & !core_status.seen & miss_write.seen = 0
==>
begin
  fabric_acking    := false;
  fabric_ack.value := false;
end;

-- ----------------------------------------------------------------------------
-- Fabric reset handshake
-- ----------------------------------------------------------------------------

rule "fabric reset asserts"
  fabric_handshake = RUNNING & fabric_resets_left > 0
==>
begin
  fabric_resets_left  := fabric_resets_left - 1;
  clear_fabric_tables();
  fabric_handshake    := HOLDING;
  fabric_status.value := true;
end;

-- The reset outlasts the synchronizers, so the frozen read pointer and fill
-- count have crossed before the acknowledge returns.
rule "fabric sees core acknowledge"
  fabric_handshake = HOLDING & core_ack.seen & miss_write.seen = 0
  & settled(miss_read) & counted(fills_done)
==>
begin
  clear_pointer(miss_read);
  clear_count(fills_done);
  fabric_handshake := CLEARED;
end;

-- The minimum reset length covers the acknowledge round trip
rule "fabric reset releases"
  fabric_handshake = CLEARED
==>
begin
  fabric_status.value := false;
  fabric_handshake    := RELEASING;
end;

-- The core cleared its write pointer a full round trip before its
-- acknowledge falls, so it has crossed by now.
rule "fabric resumes"
  fabric_handshake = RELEASING & !core_ack.seen & settled(miss_write)
==>
begin
  fabric_handshake := RUNNING;
end;

-- Every pending line is requested again, in miss order
rule "core acknowledges fabric reset"
  !core_acking & fabric_status.seen
==>
begin
  clear_pointer(miss_write);
  fills_counted  := 0;
  pending_sent   := 0;
  core_acking    := true;
  core_ack.value := true;
end;

rule "core ends acknowledge"
  core_acking & !fabric_status.seen & miss_read.seen = 0 & fills_done.seen = 0
==>
begin
  core_acking    := false;
  core_ack.value := false;
end;

-- ----------------------------------------------------------------------------
-- Synchronizers
-- ----------------------------------------------------------------------------

rule "core status crosses"
  core_status.seen != core_status.value
==>
begin
  core_status.seen := core_status.value;
end;

rule "core acknowledge crosses"
  core_ack.seen != core_ack.value
==>
begin
  core_ack.seen := core_ack.value;
end;

rule "fabric status crosses"
  fabric_status.seen != fabric_status.value
==>
begin
  fabric_status.seen := fabric_status.value;
end;

rule "fabric acknowledge crosses"
  fabric_ack.seen != fabric_ack.value
==>
begin
  fabric_ack.seen := fabric_ack.value;
end;

rule "write pointer crosses"
  miss_write.seen != miss_write.value | miss_write.jump
==>
begin
  miss_write.seen := miss_write.value;
  miss_write.jump := false;
end;

rule "read pointer crosses"
  miss_read.seen != miss_read.value | miss_read.jump
==>
begin
  miss_read.seen := miss_read.value;
  miss_read.jump := false;
end;

rule "fill count crosses"
  fills_done.seen != fills_done.value | fills_done.jump
==>
begin
  fills_done.seen := fills_done.value;
  fills_done.jump := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "busy slot keeps its line"
  forall i : queue_index_t do
    i < wait_length -> ( slots[wait_queue[i].slot].state != EMPTY
                       & slots[wait_queue[i].slot].tile = wait_queue[i].line.tile )
  end;

invariant "count matches waiting tokens"
  forall s : slot_t do
    slots[s].count = waiting_on(s)
  end;

invariant "stale slots are busy"
  forall s : slot_t do
    slots[s].stale -> slots[s].count > 0
  end;

liveness "line store drains"
  core_running() & fabric_running() & !core_acking & !fabric_acking
  & !tag_valid & wait_length = 0 & pending_length = 0 & outstanding_length = 0;
