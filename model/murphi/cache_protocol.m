-- ============================================================================
-- cache_protocol.m : brick cache, merged fetches and fill protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PIPES   : 2;
  SLOTS   : 2;
  BRICKS  : 3;     -- a volume of 3x1x1 bricks
  WINDOW  : 1;     -- announced items held by the cache
  MAX_OUT : 2;     -- fetches outstanding per pipe
  BEATS   : 2;     -- fill beats per brick
  FETCHQ  : 1;     -- queued sample requests
  SAMPLES : 1;     -- samples per brick, at most
  BUDGET  : 3;     -- host commands between two idle points

  -- run.sh checks two configurations, because one with everything runs
  -- past its time limit: fills of two pipes with BIST starts and a core
  -- reset and no samples, and one pipe's samples and demand fetches
  WITH_SAMPLES : false;
  TEST_EVENTS  : true;

  -- Design rules. run.sh checks a copy with each one set to false, which
  -- must fail.

  -- u_cmd holds VOLUME until every pipe is idle and u_fetch is empty
  VOLUME_BARRIER : true;

  -- a demand fetch may take a slot that only announced bricks reference
  DEMAND_TAKES_ANNOUNCED : true;

  -- next-tile bricks are replaced last, but a demand fetch may take them
  NEXT_TILE_PRIORITY : true;

  -- a request joins another pipe's burst only before its first beat
  MERGE_BEFORE_FIRST_BEAT : true;

  -- each beat carries its slot, so bricks may land out of request order
  FILL_BY_SLOT : true;

  -- a filling slot is never replaced, also when its request was merged
  FILLING_SLOT_KEPT : true;

  -- a BIST start is refused while u_fetch holds a request or a burst
  BIST_WAITS_FOR_FETCH : true;

  -- the core reset clears u_fetch's table of requests and targets
  RESET_CLEARS_FETCH : true;

type
  pipe_t   : scalarset(PIPES);
  slot_t   : scalarset(SLOTS);
  brick_t  : 0 .. BRICKS - 1;
  listed_t : 0 .. BRICKS;          -- BRICKS when no next tile is listed
  gen_t    : scalarset(2);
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

  -- another pipe's slot that takes the beats of a burst
  target_t : record
    joined  : boolean;
    slot    : slot_t;
    written : beat_t;
  end;

  -- u_fetch request of one pipe's slot, and its burst; the volume base is
  -- read when the burst's first beat returns
  fetch_t : record
    valid  : boolean;
    brick  : brick_t;
    gen    : gen_t;
    beats  : beat_t;
    target : array [pipe_t] of target_t;
  end;

  pipe_state_t : record
    -- u_work announcements and the raster
    items        : array [0 .. WINDOW - 1] of item_t;
    item_count   : window_t;
    has_current  : boolean;
    current      : brick_t;
    current_mask : boolean;
    samples_left : sample_t;
    gen          : gen_t;
    next_tile    : listed_t;

    -- u_texaddr and u_fetchq
    sample_valid : boolean;
    sample_brick : brick_t;
    queue        : array [0 .. FETCHQ - 1] of request_t;
    queue_count  : fetchq_t;

    -- u_cache directory, and the request order that FILL_BY_SLOT replaces
    directory    : array [slot_t] of directory_entry_t;
    order        : array [0 .. MAX_OUT - 1] of slot_t;
    order_count  : out_t;
  end;

var
  pipes       : array [pipe_t] of pipe_state_t;
  fetch       : array [pipe_t] of array [slot_t] of fetch_t;
  fetch_gen   : gen_t;
  volume_held : boolean;
  bist_run    : boolean;
  resets_left : 0 .. 1;
  budget      : budget_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
-- the generation is a scalarset, so only its changes are named
function other_gen(g : gen_t) : gen_t;
var
  other : gen_t;
begin
  other := g;
  for h : gen_t do
    if h != g then
      other := h;
    end;
  end;
  return other;
end;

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

function filling_count(p : pipe_t) : out_t;
var
  n : out_t;
begin
  n := 0;
  for s : slot_t do
    if pipes[p].directory[s].state = FILLING then
      n := n + 1;
    end;
  end;
  return n;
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

-- a slot whose request another pipe's burst carries
function merged_away(p : pipe_t; s : slot_t) : boolean;
begin
  return exists q : pipe_t do
    exists t : slot_t do
      fetch[q][t].valid & fetch[q][t].target[p].joined & fetch[q][t].target[p].slot = s
    endexists
  endexists;
end;

-- a slot that no fetch may take
function hard_protected(p : pipe_t; s : slot_t) : boolean;
var
  b : brick_t;
begin
  if pipes[p].directory[s].state = FILLING then
    return FILLING_SLOT_KEPT | !merged_away(p, s);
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

function next_listed(p : pipe_t; s : slot_t) : boolean;
begin
  return pipes[p].directory[s].state = VALID & pipes[p].next_tile = pipes[p].directory[s].tag;
end;

-- victims of each kind of fetch, before the next-tile priority
function prefetch_victim(p : pipe_t; s : slot_t) : boolean;
begin
  return pipes[p].directory[s].state = INVALID
       | (!hard_protected(p, s) & !announce_protected(p, s));
end;

function demand_victim(p : pipe_t; s : slot_t) : boolean;
begin
  if pipes[p].directory[s].state = INVALID then
    return true;
  end;
  if hard_protected(p, s) then
    return false;
  end;
  if !DEMAND_TAKES_ANNOUNCED & announce_protected(p, s) then
    return false;
  end;
  return NEXT_TILE_PRIORITY | !next_listed(p, s);
end;

-- a next-tile slot goes only when no other slot of the same kind can
function prefetch_allowed(p : pipe_t; s : slot_t) : boolean;
begin
  return prefetch_victim(p, s)
       & (!next_listed(p, s) | !exists t : slot_t do prefetch_victim(p, t) & !next_listed(p, t) endexists);
end;

function demand_allowed(p : pipe_t; s : slot_t) : boolean;
begin
  return demand_victim(p, s)
       & (!next_listed(p, s) | !exists t : slot_t do demand_victim(p, t) & !next_listed(p, t) endexists);
end;

function demand_pending(p : pipe_t) : boolean;
begin
  return pipes[p].sample_valid & !resident(p, pipes[p].sample_brick);
end;

function work_idle(p : pipe_t) : boolean;
begin
  return pipes[p].item_count = 0 & !pipes[p].has_current & !pipes[p].sample_valid
       & pipes[p].queue_count = 0;
end;

function fetch_empty() : boolean;
begin
  return forall p : pipe_t do forall s : slot_t do !fetch[p][s].valid endforall endforall;
end;

function pipe_idle(p : pipe_t) : boolean;
begin
  return work_idle(p) & filling_count(p) = 0;
end;

-- the new request joins another pipe's burst for the same brick, or waits
-- in u_fetch as a request of its own
procedure allocate(p : pipe_t; s : slot_t; b : brick_t);
var
  joined : boolean;
begin
  assert !hard_protected(p, s) "slot taken while still owned";
  assert filling_count(p) < MAX_OUT "fetch credit overrun";
  pipes[p].directory[s].state := FILLING;
  pipes[p].directory[s].tag := b;
  undefine pipes[p].directory[s].gen;
  if !FILL_BY_SLOT then
    pipes[p].order[pipes[p].order_count] := s;
    pipes[p].order_count := pipes[p].order_count + 1;
  end;

  joined := false;
  for q : pipe_t do
    for t : slot_t do
      if !joined & q != p & fetch[q][t].valid & fetch[q][t].brick = b
         & !fetch[q][t].target[p].joined
         & (fetch[q][t].beats = 0 | !MERGE_BEFORE_FIRST_BEAT) then
        fetch[q][t].target[p].joined := true;
        fetch[q][t].target[p].slot := s;
        fetch[q][t].target[p].written := 0;
        joined := true;
      end;
    end;
  end;
  if !joined then
    assert !fetch[p][s].valid "request table entry in use";
    fetch[p][s].valid := true;
    fetch[p][s].brick := b;
    fetch[p][s].beats := 0;
    undefine fetch[p][s].gen;
    for q : pipe_t do
      fetch[p][s].target[q].joined := false;
      undefine fetch[p][s].target[q].slot;
      undefine fetch[p][s].target[q].written;
    end;
  end;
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

procedure reset_pipe(p : pipe_t);
var
  gen : gen_t;
begin
  gen := pipes[p].gen;
  undefine pipes[p];
  pipes[p].item_count := 0;
  pipes[p].has_current := false;
  pipes[p].samples_left := 0;
  pipes[p].gen := gen;
  pipes[p].next_tile := BRICKS;
  pipes[p].sample_valid := false;
  pipes[p].queue_count := 0;
  pipes[p].order_count := 0;
  for s : slot_t do
    pipes[p].directory[s].state := INVALID;
  end;
end;

-- the slot that takes a beat for pipe p of the request in slot s
function fill_slot(p : pipe_t; s : slot_t) : slot_t;
begin
  if FILL_BY_SLOT then
    return s;
  end;
  return pipes[p].order[0];
end;

-- a beat written into one pipe's slot
procedure write_beat(p : pipe_t; s : slot_t; brick : brick_t; gen : gen_t; last : boolean);
var
  written : slot_t;
begin
  written := fill_slot(p, s);
  if bist_run then
    error "fill written during BIST";
  end;
  if pipes[p].directory[written].state != FILLING then
    error "fill beat for a slot that is not filling";
  end;
  if pipes[p].directory[written].tag != brick then
    error "fill beat for another brick";
  end;
  if last then
    pipes[p].directory[written].state := VALID;
    pipes[p].directory[written].gen := gen;
    if !FILL_BY_SLOT then
      for i := 0 to MAX_OUT - 1 do
        if i + 1 < pipes[p].order_count then
          pipes[p].order[i] := pipes[p].order[i + 1];
        else
          undefine pipes[p].order[i];
        end;
      end;
      pipes[p].order_count := pipes[p].order_count - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host and command decoder
-- ----------------------------------------------------------------------------
ruleset p : pipe_t; b : brick_t; mask : boolean do
  rule "host sends a brick"
    budget > 0 & !volume_held & !bist_run & pipes[p].item_count < WINDOW
    & (!mask | b + 1 <= BRICKS - 1)
  ==>
  begin
    push_item(p, false, b, mask);
    budget := budget - 1;
  end;
endruleset;

rule "host sends VOLUME"
  budget > 0 & !volume_held & !bist_run
==>
begin
  volume_held := true;
  budget := budget - 1;
end;

rule "u_cmd releases VOLUME"
  volume_held
  & (VOLUME_BARRIER -> (forall p : pipe_t do pipe_idle(p) endforall) & fetch_empty())
  & (forall p : pipe_t do pipes[p].item_count < WINDOW endforall)
==>
begin
  fetch_gen := other_gen(fetch_gen);
  for p : pipe_t do
    push_item(p, true, 0, false);
  end;
  volume_held := false;
end;

-- a refused start also spends a command, so that it is no idle loop
rule "host starts BIST"
  TEST_EVENTS & budget > 0 & !volume_held & !bist_run
==>
begin
  budget := budget - 1;
  if (forall p : pipe_t do work_idle(p) endforall)
     & (BIST_WAITS_FOR_FETCH -> (forall p : pipe_t do filling_count(p) = 0 endforall) & fetch_empty()) then
    bist_run := true;
  end;
end;

rule "BIST ends"
  bist_run
==>
begin
  for p : pipe_t do
    for s : slot_t do
      pipes[p].directory[s].state := INVALID;
      undefine pipes[p].directory[s].tag;
      undefine pipes[p].directory[s].gen;
    end;
  end;
  bist_run := false;
end;

-- A core reset in mid-burst. The AXI4 slave shares rst_n, so its bursts end
-- with the reset. Everything starts a new volume generation, so that a beat
-- of the old burst landing later reads as another volume's data.
rule "core reset"
  TEST_EVENTS & resets_left > 0
  & exists p : pipe_t do exists s : slot_t do fetch[p][s].valid & fetch[p][s].beats > 0 endexists endexists
==>
begin
  fetch_gen := other_gen(fetch_gen);
  for p : pipe_t do
    reset_pipe(p);
    pipes[p].gen := fetch_gen;
    for s : slot_t do
      if RESET_CLEARS_FETCH then
        undefine fetch[p][s];
        fetch[p][s].valid := false;
      else
        fetch[p][s].beats := 0;
      end;
    end;
  end;
  volume_held := false;
  bist_run := false;
  resets_left := resets_left - 1;
end;

-- The walker lists the next tile's bricks, one brick at this size, for
-- one pipe or none. The listed brick may already be resident. Only demand
-- fetches can fail on the list, so the fills configuration lists none.
ruleset p : pipe_t; b : listed_t do
  rule "host starts the next frame"
    budget = 0 & !volume_held & !bist_run & forall q : pipe_t do pipe_idle(q) endforall
    & (WITH_SAMPLES | b = BRICKS)
  ==>
  begin
    budget := BUDGET;
    for q : pipe_t do
      pipes[q].next_tile := BRICKS;
    end;
    pipes[p].next_tile := b;
  end;
endruleset;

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
    pipes[p].samples_left := WITH_SAMPLES ? n : 0;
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
    & !pipes[p].sample_valid & pipes[p].queue_count = 0 & filling_count(p) = 0
  ==>
  begin
    for s : slot_t do
      pipes[p].directory[s].state := INVALID;
      undefine pipes[p].directory[s].tag;
      undefine pipes[p].directory[s].gen;
    end;
    pipes[p].gen := other_gen(pipes[p].gen);
    pipes[p].next_tile := BRICKS;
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

  -- may take a slot that only announced or next-tile bricks hold, which are
  -- then missing again and fetched later
  rule "demand fetch"
    !bist_run & demand_pending(p) & filling_count(p) < MAX_OUT & demand_allowed(p, s)
  ==>
  begin
    allocate(p, s, pipes[p].sample_brick);
  end;
endruleset;

ruleset p : pipe_t; s : slot_t; b : brick_t do
  rule "prefetch"
    !bist_run & !demand_pending(p) & filling_count(p) < MAX_OUT
    & wanted(p, b) & !resident(p, b) & prefetch_allowed(p, s)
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
-- u_fetch and AXI4 read data
-- ----------------------------------------------------------------------------
-- Bursts may return in any order, also within one ID, which covers the
-- interleaving that the slave may choose. A request is issued when it is
-- made, and may take other pipes until its first beat.
ruleset p : pipe_t; s : slot_t do
  rule "fill beat"
    fetch[p][s].valid & fetch[p][s].beats < BEATS
  ==>
  var
    brick : brick_t;
    gen   : gen_t;
    last  : boolean;
  begin
    if fetch[p][s].beats = 0 then
      fetch[p][s].gen := fetch_gen;
    end;
    brick := fetch[p][s].brick;
    gen := fetch[p][s].gen;
    last := fetch[p][s].beats = BEATS - 1;

    write_beat(p, s, brick, gen, last);
    for q : pipe_t do
      if fetch[p][s].target[q].joined then
        write_beat(q, fetch[p][s].target[q].slot, brick, gen, last);
        fetch[p][s].target[q].written := fetch[p][s].target[q].written + 1;
        if last & fetch[p][s].target[q].written != BEATS then
          error "merged slot marked valid without every beat";
        end;
      end;
    end;

    if last then
      undefine fetch[p][s];
      fetch[p][s].valid := false;
    else
      fetch[p][s].beats := fetch[p][s].beats + 1;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for g : gen_t do
    fetch_gen := g;
  end;
  for p : pipe_t do
    pipes[p].gen := fetch_gen;
    reset_pipe(p);
    for s : slot_t do
      undefine fetch[p][s];
      fetch[p][s].valid := false;
    end;
  end;
  volume_held := false;
  bist_run := false;
  resets_left := 1;
  budget := 0;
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

-- a filling slot is the owner of its own request or a target of exactly one
-- other pipe's burst
invariant "every filling slot has one fetch"
  forall p : pipe_t do
    forall s : slot_t do
      pipes[p].directory[s].state = FILLING
      -> ((fetch[p][s].valid ? 1 : 0)
          + (exists q : pipe_t do exists t : slot_t do
               fetch[q][t].valid & fetch[q][t].target[p].joined & fetch[q][t].target[p].slot = s
             endexists endexists ? 1 : 0)) = 1
    endforall
  endforall;

invariant "every fetch target is a filling slot of its brick"
  forall p : pipe_t do
    forall s : slot_t do
      fetch[p][s].valid
      -> (pipes[p].directory[s].state = FILLING & pipes[p].directory[s].tag = fetch[p][s].brick
          & forall q : pipe_t do
              fetch[p][s].target[q].joined
              -> (pipes[q].directory[fetch[p][s].target[q].slot].state = FILLING
                  & pipes[q].directory[fetch[p][s].target[q].slot].tag = fetch[p][s].brick)
            endforall)
    endforall
  endforall;

invariant "a merged slot has every beat of its burst"
  forall p : pipe_t do
    forall s : slot_t do
      forall q : pipe_t do
        (fetch[p][s].valid & fetch[p][s].target[q].joined)
        -> fetch[p][s].target[q].written = fetch[p][s].beats
      endforall
    endforall
  endforall;

invariant "a valid slot holds its pipe's volume"
  forall p : pipe_t do
    forall s : slot_t do
      pipes[p].directory[s].state = VALID -> pipes[p].directory[s].gen = pipes[p].gen
    endforall
  endforall;

invariant "BIST runs with no fetch in flight"
  bist_run -> (fetch_empty() & forall p : pipe_t do filling_count(p) = 0 endforall);
