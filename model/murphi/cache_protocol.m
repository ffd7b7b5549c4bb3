-- ============================================================================
-- cache_protocol.m : brick cache, fetch arbiter and fill protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PIPES          : 2;
  SLOTS          : 2;
  BRICKS         : 3;     -- a volume of 3x1x1 bricks
  WINDOW         : 2;     -- announced items held by the cache
  MAX_OUT        : 2;     -- fetches outstanding per pipe
  BEATS          : 2;     -- fill beats per brick
  FETCHQ         : 1;     -- queued sample requests
  SAMPLES        : 2;     -- samples per brick, at most
  BUDGET         : 2;     -- commands between two idle points

  -- false lets u_fetch take a new base while pipes still have work of the
  -- old volume
  VOLUME_BARRIER : true;

  -- false keeps a demand fetch off every slot that an announced brick
  -- references
  DEMAND_TAKES_ANNOUNCED : true;

type
  pipe_t   : scalarset(PIPES);
  slot_t   : scalarset(SLOTS);
  brick_t  : 0 .. BRICKS - 1;
  gen_t    : 0 .. 1;
  window_t : 0 .. WINDOW;
  out_t    : 0 .. MAX_OUT;
  beat_t   : 0 .. BEATS;
  fetchq_t : 0 .. FETCHQ;
  sample_t : 0 .. SAMPLES;
  budget_t : 0 .. BUDGET;

  slot_state_t : enum { INVALID, FILLING, VALID };

  -- announced work item, a brick with its reach mask or a VOLUME marker
  item_t : record
    volume : boolean;
    brick  : brick_t;
    mask   : boolean;
  end;

  directory_entry_t : record
    state : slot_state_t;
    tag   : brick_t;
    gen   : gen_t;
  end;

  request_t : record
    slot  : slot_t;
    brick : brick_t;
    gen   : gen_t;
  end;

  burst_t : record
    brick : brick_t;
    gen   : gen_t;
  end;

  pipe_state_t : record
    -- u_work announcements and the raster
    items         : array [0 .. WINDOW - 1] of item_t;
    item_count    : window_t;
    has_current   : boolean;
    current       : brick_t;
    current_mask  : boolean;
    samples_left  : sample_t;
    gen           : gen_t;

    -- u_texaddr and u_fetchq
    sample_valid  : boolean;
    sample_brick  : brick_t;
    queue         : array [0 .. FETCHQ - 1] of request_t;
    queue_count   : fetchq_t;

    -- u_cache directory and fill writer
    directory     : array [slot_t] of directory_entry_t;
    fills         : array [0 .. MAX_OUT - 1] of slot_t;
    fill_count    : out_t;

    -- fetch requests not yet taken by u_fetch
    requests      : array [0 .. MAX_OUT - 1] of brick_t;
    request_count : out_t;
  end;

  -- AXI4 read data of one ID, in order
  memory_state_t : record
    bursts      : array [0 .. MAX_OUT - 1] of burst_t;
    burst_count : out_t;
    beats_sent  : beat_t;
  end;

var
  pipes          : array [pipe_t] of pipe_state_t;
  memory         : array [pipe_t] of memory_state_t;
  fetch_gen      : gen_t;
  volume_held    : boolean;
  budget         : budget_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function member(base : brick_t; mask : boolean; b : brick_t) : boolean;
begin
  if b = base then
    return true;
  end;
  return mask & base + 1 <= BRICKS - 1 & base + 1 = b;
end;

function resident(p : pipe_t; b : brick_t) : boolean;
begin
  return exists s : slot_t do
    pipes[p].directory[s].state != INVALID & pipes[p].directory[s].tag = b
  endexists;
end;

-- slots ahead of the first VOLUME marker belong to the current volume
function volume_position(p : pipe_t) : window_t;
begin
  for i := 0 to WINDOW - 1 do
    if i < pipes[p].item_count & pipes[p].items[i].volume then
      return i;
    end;
  end;
  return pipes[p].item_count;
end;

function wanted(p : pipe_t; b : brick_t) : boolean;
begin
  if pipes[p].has_current & member(pipes[p].current, pipes[p].current_mask, b) then
    return true;
  end;
  for i := 0 to WINDOW - 1 do
    if i < volume_position(p) then
      if member(pipes[p].items[i].brick, pipes[p].items[i].mask, b) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a slot that no fetch may take
function hard_protected(p : pipe_t; s : slot_t) : boolean;
var
  b : brick_t;
begin
  if pipes[p].directory[s].state = FILLING then
    return true;
  end;
  if pipes[p].directory[s].state = INVALID then
    return false;
  end;
  b := pipes[p].directory[s].tag;
  if pipes[p].has_current & member(pipes[p].current, pipes[p].current_mask, b) then
    return true;
  end;
  if pipes[p].sample_valid & pipes[p].sample_brick = b then
    return true;
  end;
  for i := 0 to FETCHQ - 1 do
    if i < pipes[p].queue_count & pipes[p].queue[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

function announce_protected(p : pipe_t; s : slot_t) : boolean;
begin
  if pipes[p].directory[s].state != VALID then
    return false;
  end;
  for i := 0 to WINDOW - 1 do
    if i < pipes[p].item_count & !pipes[p].items[i].volume then
      if member(pipes[p].items[i].brick, pipes[p].items[i].mask, pipes[p].directory[s].tag) then
        return true;
      end;
    end;
  end;
  return false;
end;

function demand_pending(p : pipe_t) : boolean;
begin
  return pipes[p].sample_valid & !resident(p, pipes[p].sample_brick);
end;

function pipe_idle(p : pipe_t) : boolean;
begin
  return pipes[p].item_count = 0 & !pipes[p].has_current & !pipes[p].sample_valid
       & pipes[p].queue_count = 0 & pipes[p].fill_count = 0 & pipes[p].request_count = 0;
end;

procedure allocate(p : pipe_t; s : slot_t; b : brick_t);
begin
  assert !hard_protected(p, s) "slot taken while still owned";
  assert pipes[p].fill_count < MAX_OUT & pipes[p].request_count < MAX_OUT "fetch credit overrun";
  pipes[p].directory[s].state := FILLING;
  pipes[p].directory[s].tag := b;
  undefine pipes[p].directory[s].gen;
  pipes[p].fills[pipes[p].fill_count] := s;
  pipes[p].fill_count := pipes[p].fill_count + 1;
  pipes[p].requests[pipes[p].request_count] := b;
  pipes[p].request_count := pipes[p].request_count + 1;
end;

procedure pop_item(p : pipe_t);
begin
  for i := 0 to WINDOW - 1 do
    if i + 1 < pipes[p].item_count then
      pipes[p].items[i] := pipes[p].items[i + 1];
    else
      undefine pipes[p].items[i];
    end;
  end;
  pipes[p].item_count := pipes[p].item_count - 1;
end;

procedure push_item(p : pipe_t; volume : boolean; b : brick_t; mask : boolean);
begin
  assert pipes[p].item_count < WINDOW "announce overrun";
  pipes[p].items[pipes[p].item_count].volume := volume;
  if !volume then
    pipes[p].items[pipes[p].item_count].brick := b;
    pipes[p].items[pipes[p].item_count].mask := mask;
  end;
  pipes[p].item_count := pipes[p].item_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Host and command decoder
-- ----------------------------------------------------------------------------
ruleset p : pipe_t; b : brick_t; mask : boolean do
  rule "host sends a brick"
    budget > 0 & !volume_held & pipes[p].item_count < WINDOW
    & (!mask | b + 1 <= BRICKS - 1)
  ==>
  begin
    push_item(p, false, b, mask);
    budget := budget - 1;
  end;
endruleset;

rule "host sends VOLUME"
  budget > 0 & !volume_held
==>
begin
  volume_held := true;
  budget := budget - 1;
end;

rule "u_cmd releases VOLUME"
  volume_held
  & (VOLUME_BARRIER -> forall p : pipe_t do pipe_idle(p) & memory[p].burst_count = 0 endforall)
  & (forall p : pipe_t do pipes[p].item_count < WINDOW endforall)
==>
begin
  fetch_gen := 1 - fetch_gen;
  for p : pipe_t do
    push_item(p, true, 0, false);
  end;
  volume_held := false;
end;

rule "host starts the next frame"
  budget = 0 & !volume_held & forall p : pipe_t do pipe_idle(p) endforall
==>
begin
  budget := BUDGET;
end;

-- ----------------------------------------------------------------------------
-- Raster and texture addressing
-- ----------------------------------------------------------------------------
ruleset p : pipe_t; n : 1 .. SAMPLES do
  rule "raster starts a brick"
    !pipes[p].has_current & pipes[p].item_count > 0 & !pipes[p].items[0].volume
  ==>
  begin
    pipes[p].has_current := true;
    pipes[p].current := pipes[p].items[0].brick;
    pipes[p].current_mask := pipes[p].items[0].mask;
    pipes[p].samples_left := n;
    pop_item(p);
  end;
endruleset;

-- the footprint may reach the upper neighbour whatever the reach mask says
ruleset p : pipe_t; d : 0 .. 1 do
  rule "raster sends a sample"
    pipes[p].has_current & pipes[p].samples_left > 0 & !pipes[p].sample_valid
    & pipes[p].current + d <= BRICKS - 1
  ==>
  begin
    pipes[p].sample_valid := true;
    pipes[p].sample_brick := pipes[p].current + d;
    pipes[p].samples_left := pipes[p].samples_left - 1;
  end;
endruleset;

ruleset p : pipe_t do
  rule "brick end"
    pipes[p].has_current & pipes[p].samples_left = 0 & !pipes[p].sample_valid
  ==>
  begin
    pipes[p].has_current := false;
    undefine pipes[p].current;
    undefine pipes[p].current_mask;
    pipes[p].samples_left := 0;
  end;

  rule "VOLUME token invalidates"
    !pipes[p].has_current & pipes[p].item_count > 0 & pipes[p].items[0].volume
    & !pipes[p].sample_valid & pipes[p].queue_count = 0 & pipes[p].fill_count = 0
  ==>
  begin
    for s : slot_t do
      pipes[p].directory[s].state := INVALID;
      undefine pipes[p].directory[s].tag;
      undefine pipes[p].directory[s].gen;
    end;
    pipes[p].gen := 1 - pipes[p].gen;
    pop_item(p);
  end;
endruleset;

ruleset p : pipe_t; s : slot_t do
  rule "texaddr hit"
    pipes[p].sample_valid & pipes[p].queue_count < FETCHQ
    & pipes[p].directory[s].state = VALID
    & pipes[p].directory[s].tag = pipes[p].sample_brick
  ==>
  begin
    pipes[p].queue[pipes[p].queue_count].slot := s;
    pipes[p].queue[pipes[p].queue_count].brick := pipes[p].sample_brick;
    pipes[p].queue[pipes[p].queue_count].gen := pipes[p].gen;
    pipes[p].queue_count := pipes[p].queue_count + 1;
    pipes[p].sample_valid := false;
    undefine pipes[p].sample_brick;
  end;

  -- may take a slot that only announced bricks protect, which are then
  -- missing again and prefetched later
  rule "demand fetch"
    demand_pending(p) & pipes[p].fill_count < MAX_OUT
    & (pipes[p].directory[s].state = INVALID
       | (!hard_protected(p, s) & (DEMAND_TAKES_ANNOUNCED | !announce_protected(p, s))))
  ==>
  begin
    allocate(p, s, pipes[p].sample_brick);
  end;
endruleset;

ruleset p : pipe_t; s : slot_t; b : brick_t do
  rule "prefetch"
    !demand_pending(p) & pipes[p].fill_count < MAX_OUT
    & wanted(p, b) & !resident(p, b)
    & (pipes[p].directory[s].state = INVALID
       | (!hard_protected(p, s) & !announce_protected(p, s)))
  ==>
  begin
    allocate(p, s, b);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Bank read of a queued sample
-- ----------------------------------------------------------------------------
ruleset p : pipe_t do
  rule "bank read"
    pipes[p].queue_count > 0
  ==>
  var
    s : slot_t;
  begin
    s := pipes[p].queue[0].slot;
    if pipes[p].directory[s].state != VALID then
      error "sample reads a slot that is not valid";
    end;
    if pipes[p].directory[s].tag != pipes[p].queue[0].brick then
      error "sample reads another brick";
    end;
    if pipes[p].directory[s].gen != pipes[p].queue[0].gen then
      error "sample reads a brick of another volume";
    end;
    for i := 0 to FETCHQ - 1 do
      if i + 1 < pipes[p].queue_count then
        pipes[p].queue[i] := pipes[p].queue[i + 1];
      else
        undefine pipes[p].queue[i];
      end;
    end;
    pipes[p].queue_count := pipes[p].queue_count - 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- u_fetch arbiter and AXI4 read data
-- ----------------------------------------------------------------------------
ruleset p : pipe_t do
  rule "u_fetch issues a burst"
    pipes[p].request_count > 0 & memory[p].burst_count < MAX_OUT
  ==>
  begin
    memory[p].bursts[memory[p].burst_count].brick := pipes[p].requests[0];
    memory[p].bursts[memory[p].burst_count].gen := fetch_gen;
    memory[p].burst_count := memory[p].burst_count + 1;
    for i := 0 to MAX_OUT - 1 do
      if i + 1 < pipes[p].request_count then
        pipes[p].requests[i] := pipes[p].requests[i + 1];
      else
        undefine pipes[p].requests[i];
      end;
    end;
    pipes[p].request_count := pipes[p].request_count - 1;
  end;

  -- beats of different IDs interleave freely, one ID returns in order
  rule "fill beat"
    memory[p].burst_count > 0
  ==>
  var
    s     : slot_t;
    brick : brick_t;
    gen   : gen_t;
    last  : boolean;
  begin
    brick := memory[p].bursts[0].brick;
    gen := memory[p].bursts[0].gen;
    last := memory[p].beats_sent = BEATS - 1;

    if pipes[p].fill_count = 0 then
      error "fill beat with no fetch outstanding";
    end;
    s := pipes[p].fills[0];
    if pipes[p].directory[s].state != FILLING then
      error "fill beat for a slot that is not filling";
    end;
    if pipes[p].directory[s].tag != brick then
      error "fill beat out of request order";
    end;

    if last then
      pipes[p].directory[s].state := VALID;
      pipes[p].directory[s].gen := gen;
      for i := 0 to MAX_OUT - 1 do
        if i + 1 < pipes[p].fill_count then
          pipes[p].fills[i] := pipes[p].fills[i + 1];
        else
          undefine pipes[p].fills[i];
        end;
      end;
      pipes[p].fill_count := pipes[p].fill_count - 1;

      for i := 0 to MAX_OUT - 1 do
        if i + 1 < memory[p].burst_count then
          memory[p].bursts[i] := memory[p].bursts[i + 1];
        else
          undefine memory[p].bursts[i];
        end;
      end;
      memory[p].burst_count := memory[p].burst_count - 1;
      memory[p].beats_sent := 0;
    else
      memory[p].beats_sent := memory[p].beats_sent + 1;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for p : pipe_t do
    undefine pipes[p];
    pipes[p].item_count := 0;
    pipes[p].has_current := false;
    pipes[p].samples_left := 0;
    pipes[p].gen := 0;
    pipes[p].sample_valid := false;
    pipes[p].queue_count := 0;
    pipes[p].fill_count := 0;
    pipes[p].request_count := 0;
    for s : slot_t do
      pipes[p].directory[s].state := INVALID;
    end;
    undefine memory[p];
    memory[p].burst_count := 0;
    memory[p].beats_sent := 0;
  end;
  fetch_gen := 0;
  volume_held := false;
  budget := BUDGET;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
invariant "one slot per brick"
  forall p : pipe_t do
    forall s : slot_t do
      forall t : slot_t do
        (s != t & pipes[p].directory[s].state != INVALID & pipes[p].directory[t].state != INVALID)
        -> pipes[p].directory[s].tag != pipes[p].directory[t].tag
      endforall
    endforall
  endforall;

invariant "queued sample owns a valid slot"
  forall p : pipe_t do
    forall i : 0 .. FETCHQ - 1 do
      i < pipes[p].queue_count
      -> (pipes[p].directory[pipes[p].queue[i].slot].state = VALID
          & pipes[p].directory[pipes[p].queue[i].slot].tag = pipes[p].queue[i].brick)
    endforall
  endforall;

invariant "every filling slot has a fetch outstanding"
  forall p : pipe_t do
    forall s : slot_t do
      pipes[p].directory[s].state = FILLING
      -> exists i : 0 .. MAX_OUT - 1 do i < pipes[p].fill_count & pipes[p].fills[i] = s endexists
    endforall
  endforall;

invariant "fetch credits"
  forall p : pipe_t do
    pipes[p].request_count + memory[p].burst_count = pipes[p].fill_count
  endforall;
