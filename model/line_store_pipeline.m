-- ============================================================================
-- line_store_pipeline.m : line store pipeline, one rule per core clock
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Scope
-- ----------------------------------------------------------------------------

-- Cut to finish in minutes. One plane with one line per pixel, pixel 0 never
-- on a higher tile than pixel 1, bank conflicts only on tokens that read two
-- slots, and no reset, which the message model covers. A fill completes in
-- one edge. A progress watchdog stands in for a liveness property.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS         : 2;
  CONTEXTS      : 2;
  TILES         : 2;
  FIFO_DEPTH    : 2;
  QUEUE_DEPTH   : 2;
  INVALIDATIONS : 2;
  GENERATIONS   : INVALIDATIONS + 1;
  RESULT_RANGE  : QUEUE_DEPTH + 1;
  STALL_LIMIT   : 6;

type
  slot_t          : 0..SLOTS-1;
  context_t       : 0..CONTEXTS-1;
  tile_t          : 0..TILES-1;
  generation_t    : 0..GENERATIONS-1;
  fifo_index_t    : 0..FIFO_DEPTH-1;
  fifo_length_t   : 0..FIFO_DEPTH;
  queue_index_t   : 0..QUEUE_DEPTH-1;
  queue_length_t  : 0..QUEUE_DEPTH;
  pending_index_t : 0..SLOTS-1;
  pending_length_t: 0..SLOTS;
  count_t         : 0..QUEUE_DEPTH+1;
  result_t        : 0..RESULT_RANGE-1;

  line_t : record
    context    : context_t;
    tile       : tile_t;
    generation : generation_t;
  end;

  -- Input FIFO token, whose generation is fixed when it first leaves the
  -- address stage and kept through every replay
  token_kind_t : enum { SAMPLE, INVALIDATE };

  token_t : record
    kind       : token_kind_t;
    context    : context_t;
    tile0      : tile_t;
    tile1      : tile_t;
    conflict   : boolean;
    generation : generation_t;
    split      : boolean;
  end;

  -- One pass of a sample through the line store
  part_t : enum { WHOLE, FIRST, SECOND };

  pass_t : record
    part       : part_t;
    context    : context_t;
    tile0      : tile_t;
    tile1      : tile_t;
    generation : generation_t;
    conflict   : boolean;
    result     : result_t;
  end;

  slot_state_t : enum { EMPTY, PENDING, FILLED };

  slot_entry_t : record
    state   : slot_state_t;
    context : context_t;
    tile    : tile_t;
    stale   : boolean;
    count   : count_t;
  end;

  tag_action_t : enum { IDLE, COMMIT, REPLAY, WAIT };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  fifo           : array [fifo_index_t] of token_t;
  fifo_length    : fifo_length_t;
  tag_valid      : boolean;
  tag_index      : fifo_index_t;
  replay_pending : boolean;
  generation     : array [context_t] of generation_t;

  slots          : array [slot_t] of slot_entry_t;
  pending        : array [pending_index_t] of line_t;
  pending_length : pending_length_t;
  banks          : array [slot_t] of line_t;

  wait_queue     : array [queue_index_t] of pass_t;
  wait_length    : queue_length_t;
  read           : pass_t;
  read_valid     : boolean;
  read_held      : boolean;

  stall_cycles   : 0..STALL_LIMIT;
  next_result    : result_t;
  next_tagged    : result_t;
  invalidations_left : 0..INVALIDATIONS;

-- ----------------------------------------------------------------------------
-- Mapping
-- ----------------------------------------------------------------------------

-- Three lines share slot 0, two of them in one context
function slot_of(context : context_t; tile : tile_t) : slot_t;
begin
  if context = 1 & tile = 1 then
    return 1;
  endif;
  return 0;
end;

function two_passes(token : token_t) : boolean;
begin
  return token.tile0 != token.tile1
       & slot_of(token.context, token.tile0) = slot_of(token.context, token.tile1);
end;

function uses_pixel0(pass : pass_t) : boolean;
begin
  return pass.part != SECOND;
end;

function uses_pixel1(pass : pass_t) : boolean;
begin
  return pass.part != FIRST;
end;

-- Slots read by a pass, pixel 0 first
function first_slot(pass : pass_t) : slot_t;
begin
  if uses_pixel0(pass) then
    return slot_of(pass.context, pass.tile0);
  endif;
  return slot_of(pass.context, pass.tile1);
end;

function has_second_slot(pass : pass_t) : boolean;
begin
  return pass.part = WHOLE
       & slot_of(pass.context, pass.tile0) != slot_of(pass.context, pass.tile1);
end;

function second_slot(pass : pass_t) : slot_t;
begin
  return slot_of(pass.context, pass.tile1);
end;

function tile_in(pass : pass_t; slot : slot_t) : tile_t;
begin
  if uses_pixel0(pass) & slot_of(pass.context, pass.tile0) = slot then
    return pass.tile0;
  endif;
  return pass.tile1;
end;

-- ----------------------------------------------------------------------------
-- Table queries
-- ----------------------------------------------------------------------------

function hits(slot : slot_t; context : context_t; tile : tile_t) : boolean;
begin
  return slots[slot].state != EMPTY & !slots[slot].stale
       & slots[slot].context = context & slots[slot].tile = tile;
end;

function can_take(slot : slot_t; context : context_t; tile : tile_t) : boolean;
begin
  return hits(slot, context, tile) | slots[slot].count = 0;
end;

function filled_for(slot : slot_t; context : context_t; tile : tile_t) : boolean;
begin
  return slots[slot].state = FILLED & slots[slot].context = context & slots[slot].tile = tile;
end;

function pass_filled(pass : pass_t) : boolean;
var
  slot : slot_t;
begin
  slot := first_slot(pass);
  if !filled_for(slot, pass.context, tile_in(pass, slot)) then
    return false;
  endif;
  if has_second_slot(pass) then
    return filled_for(second_slot(pass), pass.context, pass.tile1);
  endif;
  return true;
end;

function pass_can_take(pass : pass_t) : boolean;
var
  slot : slot_t;
begin
  slot := first_slot(pass);
  if !can_take(slot, pass.context, tile_in(pass, slot)) then
    return false;
  endif;
  if has_second_slot(pass) then
    return can_take(second_slot(pass), pass.context, pass.tile1);
  endif;
  return true;
end;

function pass_all_hit(pass : pass_t) : boolean;
var
  slot : slot_t;
begin
  slot := first_slot(pass);
  if !hits(slot, pass.context, tile_in(pass, slot)) then
    return false;
  endif;
  if has_second_slot(pass) then
    return hits(second_slot(pass), pass.context, pass.tile1);
  endif;
  return true;
end;

function pass_uses(pass : pass_t; slot : slot_t) : boolean;
begin
  return first_slot(pass) = slot | (has_second_slot(pass) & second_slot(pass) = slot);
end;

function counts_on(slot : slot_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for i : queue_index_t do
    if i < wait_length & pass_uses(wait_queue[i], slot) then
      total := total + 1;
    endif;
  endfor;
  if read_valid & pass_uses(read, slot) then
    total := total + 1;
  endif;
  return total;
end;

-- ----------------------------------------------------------------------------
-- Table updates
-- ----------------------------------------------------------------------------

procedure take_slot(slot : slot_t; context : context_t; tile : tile_t; generation : generation_t);
begin
  if !hits(slot, context, tile) then
    assert slots[slot].count = 0 "slot replaced while its count is not zero";
    assert slots[slot].state != PENDING "slot replaced while its fill is outstanding";
    assert pending_length < SLOTS "pending list overflow";
    slots[slot].state   := PENDING;
    slots[slot].context := context;
    slots[slot].tile    := tile;
    slots[slot].stale   := false;
    pending[pending_length].context    := context;
    pending[pending_length].tile       := tile;
    pending[pending_length].generation := generation;
    pending_length := pending_length + 1;
  endif;
  slots[slot].count := slots[slot].count + 1;
end;

procedure take_pass(pass : pass_t);
var
  slot : slot_t;
begin
  slot := first_slot(pass);
  take_slot(slot, pass.context, tile_in(pass, slot), pass.generation);
  if has_second_slot(pass) then
    take_slot(second_slot(pass), pass.context, pass.tile1, pass.generation);
  endif;
end;

procedure check_pixel(context : context_t; tile : tile_t; generation : generation_t);
var
  slot : slot_t;
begin
  slot := slot_of(context, tile);
  assert filled_for(slot, context, tile) "token reads a slot that does not hold its line";
  assert banks[slot].context = context & banks[slot].tile = tile
       & banks[slot].generation = generation "token reads another line or generation";
end;

procedure release_pass(pass : pass_t);
begin
  if uses_pixel0(pass) then
    check_pixel(pass.context, pass.tile0, pass.generation);
  endif;
  if uses_pixel1(pass) then
    check_pixel(pass.context, pass.tile1, pass.generation);
  endif;
  slots[first_slot(pass)].count := slots[first_slot(pass)].count - 1;
  if has_second_slot(pass) then
    slots[second_slot(pass)].count := slots[second_slot(pass)].count - 1;
  endif;
  if pass.part != FIRST then
    assert pass.result = next_result "result out of token order";
    next_result := (next_result + 1) % RESULT_RANGE;
  endif;
end;

procedure invalidate(context : context_t);
begin
  for s : slot_t do
    if slots[s].state != EMPTY & slots[s].context = context then
      slots[s].stale := true;
    endif;
  endfor;
end;

-- A stale slot whose count is zero is free at once
procedure free_stale();
begin
  for s : slot_t do
    if slots[s].stale & slots[s].count = 0 then
      assert slots[s].state != PENDING "stale slot freed with its fill outstanding";
      slots[s].state := EMPTY;
      undefine slots[s].context;
      undefine slots[s].tile;
      slots[s].stale := false;
    endif;
  endfor;
end;

procedure fill_head();
var
  slot : slot_t;
begin
  slot := slot_of(pending[0].context, pending[0].tile);
  assert slots[slot].state = PENDING & slots[slot].context = pending[0].context
       & slots[slot].tile = pending[0].tile "fill writes a slot that its miss did not allocate";
  for i : queue_index_t do
    if i < wait_length & pass_uses(wait_queue[i], slot) then
      assert wait_queue[i].context = pending[0].context
           & tile_in(wait_queue[i], slot) = pending[0].tile
           & wait_queue[i].generation = pending[0].generation
        "fill overwrites a line that a waiting token reads";
    endif;
  endfor;
  banks[slot] := pending[0];
  slots[slot].state := FILLED;
  for i : pending_index_t do
    if i + 1 < pending_length then
      pending[i] := pending[i + 1];
    endif;
  endfor;
  pending_length := pending_length - 1;
  undefine pending[pending_length];
end;

-- ----------------------------------------------------------------------------
-- Input FIFO and address stage
-- ----------------------------------------------------------------------------

-- A configuration token writes its context's state when it first leaves the
-- address stage, and a replayed token keeps the generation it saw then.
procedure launch(index : fifo_index_t);
begin
  tag_valid := true;
  tag_index := index;
  if isundefined(fifo[index].generation) then
    if fifo[index].kind = INVALIDATE then
      generation[fifo[index].context] := generation[fifo[index].context] + 1;
    endif;
    fifo[index].generation := generation[fifo[index].context];
  endif;
end;

procedure pop_fifo();
begin
  for i : fifo_index_t do
    if i + 1 < fifo_length then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_length := fifo_length - 1;
  undefine fifo[fifo_length];
end;

function make_pass(token : token_t) : pass_t;
var
  pass : pass_t;
begin
  undefine pass;
  pass.context    := token.context;
  pass.generation := token.generation;
  pass.conflict   := token.conflict;
  if !two_passes(token) then
    pass.part  := WHOLE;
    pass.tile0 := token.tile0;
    pass.tile1 := token.tile1;
  elsif !token.split then
    pass.part  := FIRST;
    pass.tile0 := token.tile0;
  else
    pass.part  := SECOND;
    pass.tile1 := token.tile1;
  endif;
  return pass;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine fifo;
  fifo_length    := 0;
  tag_valid      := false;
  undefine tag_index;
  replay_pending := false;
  for c : context_t do
    generation[c] := 0;
  endfor;

  for s : slot_t do
    slots[s].state := EMPTY;
    undefine slots[s].context;
    undefine slots[s].tile;
    slots[s].stale := false;
    slots[s].count := 0;
  endfor;
  undefine pending;
  pending_length := 0;
  undefine banks;

  undefine wait_queue;
  wait_length := 0;
  undefine read;
  read_valid  := false;
  read_held   := false;

  stall_cycles := 0;
  next_result := 0;
  next_tagged := 0;
  invalidations_left := INVALIDATIONS;
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------

-- Every edge takes one input choice and one fill choice. The offer enters
-- the input FIFO at this edge and leaves it no earlier than the next.
ruleset offer : 0..2; context : context_t; tile0 : tile_t; tile1 : tile_t;
        conflict : boolean; fill : boolean do
rule "core clock edge"
  -- Offer 0 none, 1 sample, 2 invalidation
  (offer != 1 -> (tile0 = 0 & tile1 = 0 & !conflict))
  & (offer = 0 -> context = 0)
  & (offer != 0 -> fifo_length < FIFO_DEPTH)
  & (offer = 2 -> invalidations_left > 0)
  & (offer = 1 -> tile0 <= tile1)
  & (conflict -> slot_of(context, tile0) != slot_of(context, tile1))
  & (fill -> pending_length > 0)
==>
var
  hold       : boolean;
  read_done  : boolean;
  read_free  : boolean;
  queue_move : boolean;
  action     : tag_action_t;
  token      : token_t;
  pass       : pass_t;
  bypass     : boolean;
  commit_all : boolean;
begin
  -- Read stage
  hold      := false;
  read_done := false;
  if read_valid then
    if read.conflict & !read_held then
      hold := true;
    else
      read_done := true;
    endif;
  endif;
  read_free := !read_valid | read_done;

  -- Wait queue head
  queue_move := !hold & read_free & wait_length > 0 & pass_filled(wait_queue[0]);

  -- Tag lookup decision, on the tables as they stand in this cycle
  action := IDLE;
  bypass := false;
  undefine token;
  undefine pass;
  if !hold & tag_valid & !replay_pending then
    assert tag_index = 0 "tag lookup takes a token out of order";
    token := fifo[tag_index];
    if token.kind = INVALIDATE then
      action := COMMIT;
    else
      pass := make_pass(token);
      if !pass_can_take(pass) then
        action := REPLAY;
      elsif wait_length = 0 & read_free & pass_all_hit(pass) & pass_filled(pass) then
        action := COMMIT;
        bypass := true;
      elsif wait_length < QUEUE_DEPTH then
        action := COMMIT;
      else
        action := WAIT;
      endif;
    endif;
  endif;

  -- Read completes
  if read_done then
    release_pass(read);
    read_valid := false;
    read_held  := false;
    undefine read;
  endif;
  if hold then
    read_held := true;
  endif;

  -- Fill of the oldest miss
  if fill then
    fill_head();
  endif;

  -- Tag lookup commits
  commit_all := false;
  if action = COMMIT then
    if token.kind = INVALIDATE then
      invalidate(token.context);
      commit_all := true;
    else
      if pass.part != FIRST then
        pass.result := next_tagged;
        next_tagged := (next_tagged + 1) % RESULT_RANGE;
        commit_all  := true;
      endif;
      take_pass(pass);
    endif;
  endif;
  free_stale();

  -- Wait queue and read stage move
  if queue_move then
    read := wait_queue[0];
    read_valid := true;
    read_held  := false;
    for i : queue_index_t do
      if i + 1 < wait_length then
        wait_queue[i] := wait_queue[i + 1];
      endif;
    endfor;
    wait_length := wait_length - 1;
    undefine wait_queue[wait_length];
  endif;
  if action = COMMIT & token.kind = SAMPLE then
    if bypass then
      read := pass;
      read_valid := true;
      read_held  := false;
    else
      wait_queue[wait_length] := pass;
      wait_length := wait_length + 1;
    endif;
  endif;

  -- Tag stage register and input FIFO
  if !hold then
    if replay_pending then
      replay_pending := false;
      launch(0);
    elsif action = REPLAY then
      -- The stall reaches the FIFO one edge late, so the next token is
      -- launched anyway and then thrown away by the replay.
      replay_pending := true;
      if fifo_length > 1 then
        launch(1);
      else
        tag_valid := false;
        undefine tag_index;
      endif;
    elsif action = COMMIT then
      if commit_all then
        pop_fifo();
        if fifo_length > 0 then
          launch(0);
        else
          tag_valid := false;
          undefine tag_index;
        endif;
      else
        fifo[0].split := true;
      endif;
    elsif !tag_valid & fifo_length > 0 then
      launch(0);
    endif;
  endif;

  -- Progress watchdog, counting edges that neither commit nor read while
  -- tokens are in the pipe and no fill is outstanding
  if action = COMMIT | read_done | pending_length > 0
   | (fifo_length = 0 & wait_length = 0 & !read_valid) then
    stall_cycles := 0;
  else
    assert stall_cycles < STALL_LIMIT "pipe makes no progress";
    stall_cycles := stall_cycles + 1;
  endif;

  -- New token from the top level
  if offer != 0 then
    fifo[fifo_length].context  := context;
    fifo[fifo_length].split    := false;
    undefine fifo[fifo_length].generation;
    if offer = 1 then
      fifo[fifo_length].kind     := SAMPLE;
      fifo[fifo_length].tile0    := tile0;
      fifo[fifo_length].tile1    := tile1;
      fifo[fifo_length].conflict := conflict;
    else
      fifo[fifo_length].kind     := INVALIDATE;
      undefine fifo[fifo_length].tile0;
      undefine fifo[fifo_length].tile1;
      fifo[fifo_length].conflict := false;
      invalidations_left := invalidations_left - 1;
    endif;
    fifo_length := fifo_length + 1;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "count matches passes in flight"
  forall s : slot_t do
    slots[s].count = counts_on(s)
  end;

invariant "busy slot keeps its line"
  forall i : queue_index_t do
    i < wait_length ->
      ( slots[first_slot(wait_queue[i])].state != EMPTY
      & slots[first_slot(wait_queue[i])].context = wait_queue[i].context
      & slots[first_slot(wait_queue[i])].tile = tile_in(wait_queue[i], first_slot(wait_queue[i])) )
  end;

invariant "stale slots are busy"
  forall s : slot_t do
    slots[s].stale -> slots[s].count > 0
  end;
