-- ============================================================================
-- blend_pipeline.m : blend loop, tile buffers and drain, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PIXELS      : 2;     -- pixels per tile, one drain beat
  MAX_SAMPLES : 2;     -- samples per pixel and tile

  -- a value that no tile can produce, left in the macro by power-up or BIST
  STALE       : 3;

  -- false removes the RAW interlock, to show what it prevents
  INTERLOCK   : true;

  -- false lets a tile end swap buffers before the other one has drained
  SWAP_AFTER_DRAIN : true;

type
  pixel_t  : 0 .. PIXELS - 1;
  buffer_t : 0 .. 1;
  value_t  : 0 .. STALE;
  count_t  : 0 .. MAX_SAMPLES;
  offer_t  : enum { NOTHING, SAMPLE_0, SAMPLE_1, TILE_END };
  kind_t   : enum { SAMPLE, END_OF_TILE };

  -- one blend loop register, T+1 to T+3
  stage_t : record
    valid  : boolean;
    pixel  : pixel_t;
    buffer : buffer_t;
    value  : value_t;
  end;

var
  -- tile SRAM and written bits
  memory       : array [buffer_t] of array [pixel_t] of value_t;
  written      : array [buffer_t] of array [pixel_t] of boolean;

  -- classify output register
  input_valid  : boolean;
  input_kind   : kind_t;
  input_pixel  : pixel_t;

  -- blend loop
  read_stage   : stage_t;
  data_stage   : stage_t;
  result_stage : stage_t;
  current      : buffer_t;

  -- drain of the finished buffer
  finished     : array [buffer_t] of boolean;
  drain_read   : array [pixel_t] of boolean;
  drain_data   : array [pixel_t] of value_t;

  -- reference counts of samples issued, per pixel
  issued       : array [pixel_t] of count_t;
  expected     : array [buffer_t] of array [pixel_t] of count_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function in_loop(s : stage_t; b : buffer_t; p : pixel_t) : boolean;
begin
  return s.valid & s.buffer = b & s.pixel = p;
end;

function hazard(p : pixel_t) : boolean;
begin
  return in_loop(read_stage, current, p) | in_loop(data_stage, current, p)
       | in_loop(result_stage, current, p);
end;

function read_pixel(b : buffer_t; p : pixel_t) : value_t;
begin
  if written[b][p] then
    return memory[b][p];
  end;
  return 0;
end;

function loop_empty() : boolean;
begin
  return !read_stage.valid & !data_stage.valid & !result_stage.valid;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------
ruleset offer : offer_t; sink_ready : boolean do
  rule "clock"
    true
  ==>
  var
    blend_read  : boolean;
    blend_write : boolean;
    read_value  : value_t;
    next_read   : stage_t;
    other       : buffer_t;
    port_free   : 0 .. 2;
    tile_done   : boolean;
  begin
    other := 1 - current;
    blend_write := result_stage.valid;
    clear_stage(next_read);

    -- port A, blend read
    blend_read := input_valid & input_kind = SAMPLE
                & (!INTERLOCK | !hazard(input_pixel));
    if blend_read then
      if blend_write & result_stage.buffer = current & result_stage.pixel = input_pixel then
        error "read and write of one address in one cycle";
      end;
      read_value := read_pixel(current, input_pixel);
      if read_value != issued[input_pixel] then
        error "blend read a pixel before the earlier sample was written back";
      end;
      next_read.valid := true;
      next_read.pixel := input_pixel;
      next_read.buffer := current;
      next_read.value := read_value;
      issued[input_pixel] := issued[input_pixel] + 1;
      input_valid := false;
      undefine input_kind;
      undefine input_pixel;
    end;

    -- drain reads on the ports that blend leaves free
    if finished[other] then
      port_free := 0;
      if !blend_read then
        port_free := port_free + 1;
      end;
      if !blend_write then
        port_free := port_free + 1;
      end;
      for p : pixel_t do
        if !drain_read[p] & port_free > 0 then
          if blend_write & result_stage.buffer = other & result_stage.pixel = p then
            error "drain reads a pixel that blend writes in the same cycle";
          end;
          drain_read[p] := true;
          drain_data[p] := read_pixel(other, p);
          port_free := port_free - 1;
        end;
      end;
    end;

    -- port B, blend write
    if blend_write then
      if finished[result_stage.buffer] then
        error "blend writes a buffer that is draining";
      end;
      memory[result_stage.buffer][result_stage.pixel] := result_stage.value;
      written[result_stage.buffer][result_stage.pixel] := true;
    end;

    -- loop registers
    if data_stage.valid then
      result_stage := data_stage;
      result_stage.value := data_stage.value + 1;
    else
      clear_stage(result_stage);
    end;
    data_stage := read_stage;
    read_stage := next_read;

    -- drain beat out
    if finished[other] & forall p : pixel_t do drain_read[p] endforall & sink_ready then
      for p : pixel_t do
        if drain_data[p] != expected[other][p] then
          error "drain sent a wrong pixel";
        end;
        drain_read[p] := false;
        undefine drain_data[p];
        undefine expected[other][p];
      end;
      finished[other] := false;
    end;

    -- tile end, swap only once the other buffer has drained
    tile_done := input_valid & input_kind = END_OF_TILE
               & (!SWAP_AFTER_DRAIN | !finished[other])
               & loop_empty() & !next_read.valid;
    if tile_done then
      finished[current] := true;
      for p : pixel_t do
        expected[current][p] := issued[p];
        issued[p] := 0;
        written[other][p] := false;
      end;
      current := other;
      input_valid := false;
      undefine input_kind;
      undefine input_pixel;
    end;

    -- classify output, at most MAX_SAMPLES samples on a pixel per tile
    if !input_valid & offer != NOTHING then
      if offer = TILE_END then
        input_valid := true;
        input_kind := END_OF_TILE;
      elsif offer = SAMPLE_0 & issued[0] < MAX_SAMPLES then
        input_valid := true;
        input_kind := SAMPLE;
        input_pixel := 0;
      elsif offer = SAMPLE_1 & issued[1] < MAX_SAMPLES then
        input_valid := true;
        input_kind := SAMPLE;
        input_pixel := 1;
      end;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start state, macro contents left from power-up or BIST
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for b : buffer_t do
    for p : pixel_t do
      memory[b][p] := STALE;
      written[b][p] := false;
      undefine expected[b][p];
    end;
    finished[b] := false;
  end;
  input_valid := false;
  undefine input_kind;
  undefine input_pixel;
  clear_stage(read_stage);
  clear_stage(data_stage);
  clear_stage(result_stage);
  current := 0;
  for p : pixel_t do
    drain_read[p] := false;
    undefine drain_data[p];
    issued[p] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
invariant "at most one buffer draining"
  !(finished[0] & finished[1]);

invariant "the current buffer is never draining"
  !finished[current];
