const
  MACROS : 2;
  FIFO_DEPTH : 2;
  EPOCHS : 4;

  -- clear numbers are kept modulo 3 in place of 256
  CLEAR_NUMBERS : 3;

  -- drop updates for regions the die does not own; false writes them into
  -- the slot that the owned region shares with them
  CHECK_OWNER : true;

  -- a sweep that was running at a link reset or invalidation does not set
  -- store-valid when it ends; false lets it
  DISCARD_OLD_SWEEP : true;

  -- hide a chunk only when its clear number equals the applied one; false leaves the epoch rules alone
  CHECK_CLEAR_NUMBER : true;

  -- the applied number changes with the epoch when the clear is taken; false takes it as soon as the
  -- clear reaches the head of the fifo, where it may still wait for a sweep
  APPLY_NUMBER_WITH_EPOCH : true;

  -- chunks and the applied clear stay fewer than CLEAR_NUMBERS clears apart, as the interface requires;
  -- false lets them reach CLEAR_NUMBERS apart, where two live frames share a number
  FRAMES_WITHIN_WRAP : true;

type
  macro_t : 0..MACROS-1;
  epoch_t : 0..EPOCHS-1;
  fill_t : 0..FIFO_DEPTH;
  entry_t : 0..FIFO_DEPTH-1;
  number_t : 0..CLEAR_NUMBERS-1;

  -- frames that the die has started after the stored one
  frames_t : 0..CLEAR_NUMBERS;

  -- a chunk's frame, counted back from the die's own frame
  frame_offset_t : -CLEAR_NUMBERS..2*CLEAR_NUMBERS;

  -- both regions map to slot 0, one per checker phase
  region_t : 0..1;

  -- a bound either hides the chunk under test or does not
  bound_t : enum { NEAR, FAR };

  message_kind_t : enum { TILE_UPDATE, REGION_UPDATE, CLEAR_MESSAGE, RESERVED };

  store_state_t : enum {
    INVALID,
    FIRST_SWEEP,
    VALID,
    VALID_SWEEP,
    STALE_SWEEP
  };

  message_t : record
    kind : message_kind_t;
    region : region_t;
    macro : macro_t;
    bound : bound_t;
    number : number_t;
    new_frame : boolean;
  end;

  word_data_t : record
    epoch : epoch_t;
    bound : bound_t;
  end;

var
  owner : region_t;
  tile_store : array [macro_t] of word_data_t;
  region_entry : bound_t;
  sweep_pending : array [macro_t] of boolean;
  epoch : epoch_t;
  state : store_state_t;
  applied_number : number_t;

  fifo : array [entry_t] of message_t;
  fill : fill_t;

  resets_enabled : boolean;

  die_number : number_t;
  frames_ahead : frames_t;

  true_depth_known : boolean;
  true_tile : array [macro_t] of bound_t;
  true_region : bound_t;

function store_valid() : boolean;
begin
  return state = VALID | state = VALID_SWEEP;
end;

function frame_spread() : frames_t;
begin
  if FRAMES_WITHIN_WRAP then
    return CLEAR_NUMBERS - 1;
  else
    return CLEAR_NUMBERS;
  endif;
end;

-- chunks of any frame within the spread of the stored one reach the filter, and of any number while the
-- stored frame is not followed
function chunk_exists(back : frame_offset_t) : boolean;
begin
  if isundefined(frames_ahead) then
    return back >= 0 & back < CLEAR_NUMBERS;
  else
    return back >= frames_ahead - frame_spread() & back <= frames_ahead + frame_spread();
  endif;
end;

-- an applied number left undefined may equal any chunk's
function number_matches(back : frame_offset_t) : boolean;
begin
  return !CHECK_CLEAR_NUMBER | isundefined(applied_number)
       | (die_number + 2 * CLEAR_NUMBERS - back) % CLEAR_NUMBERS = applied_number;
end;

function sweeping() : boolean;
begin
  return state = FIRST_SWEEP | state = VALID_SWEEP | state = STALE_SWEEP;
end;

-- the partition keeps its applied number, but store-valid stays clear until the next clear replaces it,
-- so the model drops the number and the stored frame with the true depth
procedure forget_true_depth();
begin
  true_depth_known := false;
  undefine true_tile;
  undefine true_region;
  undefine applied_number;
  undefine frames_ahead;
end;

procedure empty_fifo();
begin
  undefine fifo;
  fill := 0;
end;

procedure pop();
begin
  for i : entry_t do
    if i + 1 < fill then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fill := fill - 1;
  undefine fifo[fill];
end;

procedure push(kind : message_kind_t; region : region_t; macro : macro_t; bound : bound_t;
               new_frame : boolean);
begin
  fifo[fill].kind := kind;
  if kind = TILE_UPDATE | kind = REGION_UPDATE then
    fifo[fill].region := region;
    fifo[fill].bound := bound;
  endif;
  if kind = TILE_UPDATE then
    fifo[fill].macro := macro;
  endif;
  if kind = CLEAR_MESSAGE then
    fifo[fill].number := die_number;
    fifo[fill].new_frame := new_frame;
  endif;
  fill := fill + 1;
end;

procedure start_sweep();
begin
  epoch := (epoch + 1) % EPOCHS;
  region_entry := FAR;
  for m : macro_t do
    sweep_pending[m] := true;
  endfor;
  true_depth_known := true;
  for m : macro_t do
    true_tile[m] := FAR;
  endfor;
  true_region := FAR;
end;

-- link reset or invalidation
procedure lose_store();
begin
  switch state
  case INVALID, VALID:
    state := INVALID;
  case FIRST_SWEEP, VALID_SWEEP, STALE_SWEEP:
    if DISCARD_OLD_SWEEP then
      state := STALE_SWEEP;
    else
      state := FIRST_SWEEP;
    endif;
  endswitch;
  forget_true_depth();
end;

procedure core_reset();
begin
  epoch := 0;
  state := INVALID;
  for m : macro_t do
    sweep_pending[m] := false;
  endfor;
  empty_fifo();
  forget_true_depth();
end;

ruleset first_owner : region_t; epoch_0 : epoch_t; epoch_1 : epoch_t;
        bound_0 : bound_t; bound_1 : bound_t; region_bound : bound_t; first_number : number_t do
  startstate "power up"
    owner := first_owner;
    die_number := first_number;
    tile_store[0].epoch := epoch_0;
    tile_store[0].bound := bound_0;
    tile_store[1].epoch := epoch_1;
    tile_store[1].bound := bound_1;
    region_entry := region_bound;
    resets_enabled := true;
    core_reset();
  end;
end;

-- die side
ruleset region : region_t; macro : macro_t; bound : bound_t do
  rule "send tile update"
    fill < FIFO_DEPTH
  ==>
    push(TILE_UPDATE, region, macro, bound, false);
  end;

  rule "send region update"
    fill < FIFO_DEPTH & macro = 0
  ==>
    push(REGION_UPDATE, region, macro, bound, false);
  end;
end;

-- a clear of the die's next frame carries the next number
rule "send clear, new frame"
  fill < FIFO_DEPTH & (isundefined(frames_ahead) | frames_ahead < frame_spread())
==>
  die_number := (die_number + 1) % CLEAR_NUMBERS;
  if !isundefined(frames_ahead) then
    frames_ahead := frames_ahead + 1;
  endif;
  push(CLEAR_MESSAGE, 0, 0, FAR, true);
end;

-- a die that clears its depth on its own repeats its number
rule "send clear, same frame"
  fill < FIFO_DEPTH
==>
  push(CLEAR_MESSAGE, 0, 0, FAR, false);
end;

rule "send reserved kind"
  fill < FIFO_DEPTH
==>
  push(RESERVED, 0, 0, FAR, false);
end;

-- partition side
rule "clear waits at the head"
  !APPLY_NUMBER_WITH_EPOCH & fill > 0 & fifo[0].kind = CLEAR_MESSAGE & sweeping()
==>
  applied_number := fifo[0].number;
end;

rule "take message"
  fill > 0 & !(fifo[0].kind = CLEAR_MESSAGE & sweeping())
==>
  switch fifo[0].kind
  case TILE_UPDATE:
    if fifo[0].region = owner | !CHECK_OWNER then
      tile_store[fifo[0].macro].epoch := epoch;
      tile_store[fifo[0].macro].bound := fifo[0].bound;
      if true_depth_known & fifo[0].region = owner & fifo[0].bound = NEAR then
        true_tile[fifo[0].macro] := NEAR;
      endif;
    endif;

  case REGION_UPDATE:
    if fifo[0].region = owner | !CHECK_OWNER then
      region_entry := fifo[0].bound;
      if true_depth_known & fifo[0].region = owner & fifo[0].bound = NEAR then
        true_region := NEAR;
      endif;
    endif;

  case CLEAR_MESSAGE:
    switch state
    case INVALID:
      state := FIRST_SWEEP;
      start_sweep();
    case VALID:
      state := VALID_SWEEP;
      start_sweep();
    else
      error "clear taken while a sweep runs";
    endswitch;
    applied_number := fifo[0].number;

    -- the stored frame is now the clear's own, and only clears behind it in the fifo start later ones
    frames_ahead := 0;
    for i : entry_t do
      if i > 0 & i < fill then
        if fifo[i].kind = CLEAR_MESSAGE then
          if fifo[i].new_frame then
            frames_ahead := frames_ahead + 1;
          endif;
        endif;
      endif;
    endfor;

  case RESERVED:

  else
    error "message kind not expected";
  endswitch;
  pop();
end;

ruleset m : macro_t do
  rule "sweep write"
    sweep_pending[m]
  ==>
    assert sweeping() "sweep write outside a sweep";
    tile_store[m].epoch := epoch;
    tile_store[m].bound := FAR;
    sweep_pending[m] := false;
    if forall other : macro_t do !sweep_pending[other] endforall then
      switch state
      case FIRST_SWEEP, VALID_SWEEP:
        state := VALID;
      case STALE_SWEEP:
        state := INVALID;
      else
        error "sweep ended in a state without a sweep";
      endswitch;
    endif;
  end;
end;

rule "link reset"
  resets_enabled
==>
  empty_fifo();
  lose_store();
end;

ruleset new_owner : region_t do
  rule "invalidate"
    resets_enabled
  ==>
    owner := new_owner;
    lose_store();
  end;
end;

rule "core reset"
  resets_enabled
==>
  core_reset();
end;

-- tests of the owned region, one tile or the region entry, by a chunk of any frame that can reach the
-- filter. a test changes no state, so every test of a state is checked at once.
function tests_pass() : boolean;
begin
  if !store_valid() then
    return true;
  endif;
  for back : frame_offset_t do
    if chunk_exists(back) & number_matches(back) then
      for m : macro_t do
        if tile_store[m].epoch = epoch & tile_store[m].bound = NEAR then
          assert isundefined(frames_ahead) | back = frames_ahead "tile test hides a chunk of another frame";
          assert true_depth_known & true_tile[m] = NEAR "tile test hides a visible chunk";
        endif;
      endfor;
      if region_entry = NEAR then
        assert isundefined(frames_ahead) | back = frames_ahead "region test hides a chunk of another frame";
        assert true_depth_known & true_region = NEAR "region test hides a visible chunk";
      endif;
    endif;
  endfor;
  return true;
end;

invariant "tests hide only hidden chunks"
  tests_pass();

invariant "sweep state matches the pointers"
  sweeping() = exists m : macro_t do sweep_pending[m] endexists;

invariant "no stored epoch runs ahead"
  forall m : macro_t do
    !store_valid() | tile_store[m].epoch = epoch | tile_store[m].epoch = (epoch + EPOCHS - 1) % EPOCHS
  endforall;

-- resets stop for good at some point, so that progress cannot rest on them
rule "no more resets"
  resets_enabled
==>
  resets_enabled := false;
end;

liveness "store valid can be regained" store_valid();
liveness "link fifo can drain" fill = 0;
