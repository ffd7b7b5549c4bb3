// ============================================================================
// vsc_cache.sv : brick directory, prefetch, demand fetch and fill writer
// ============================================================================

module vsc_cache #(
  parameter int FETCH_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        announce_valid,
  output logic        announce_ready,
  input  logic        announce_volume,
  input  logic [11:0] announce_brick,
  input  logic [7:0]  announce_mask,
  input  logic [11:0] announce_dims,
  input  logic        use_valid,
  input  logic        use_used,
  output logic        use_pop,

  output logic        neighbour_valid,
  output logic [7:0]  neighbour_resident,
  output logic [31:0] neighbour_slot,
  input  logic        demand_valid,
  input  logic [2:0]  demand_neighbour,
  input  logic [15:0] reference_add,
  input  logic [15:0] reference_release,

  input  logic        brick_end,
  output logic        brick_end_ready,
  input  logic        volume_accept,
  output logic        volume_ready,

  output logic        fetch_valid,
  output logic [15:0] fetch_data,
  input  logic        fetch_ready,
  input  logic        fill_valid,
  input  logic [3:0]  fill_slot,
  input  logic [4:0]  fill_beat,

  input  logic        bist_done,
  output logic [15:0] demand_count,
  output logic [15:0] fill_count,
  output logic        idle
);

  localparam int SLOTS           = 16;
  localparam int ANNOUNCED       = 4;
  localparam int MAX_OUTSTANDING = 4;
  localparam int REFERENCE_WIDTH = $clog2(FETCH_DEPTH + 2);

  // ==========================================================================
  // Announce queue
  // ==========================================================================
  // entry 0 is the current brick
  logic        entry_valid  [ANNOUNCED];
  logic        entry_volume [ANNOUNCED];
  logic [11:0] entry_brick  [ANNOUNCED];
  logic [7:0]  entry_mask   [ANNOUNCED];
  logic [11:0] entry_dims   [ANNOUNCED];
  logic        entry_decided [ANNOUNCED];
  logic        entry_used    [ANNOUNCED];
  logic [2:0]  entry_count;
  logic [11:0] volume_dims;

  logic       announce_push;
  logic       head_pop;
  logic [1:0] write_index;
  logic       use_found;
  logic [1:0] use_index;
  logic [1:0] use_write;

  assign announce_ready  = (entry_count < 3'(ANNOUNCED));
  assign announce_push   = announce_valid && announce_ready;
  assign brick_end_ready = entry_valid[0] && !entry_volume[0] && entry_decided[0];
  assign head_pop        = (brick_end && brick_end_ready) || volume_accept;
  assign write_index     = 2'(entry_count - 3'(head_pop));

  // Use flags come in brick order and go to the oldest brick without one.
  // That brick is never the one retiring, which needs its flag.
  always_comb begin
    use_found = 1'b0;
    use_index = '0;
    for (int e = ANNOUNCED - 1; e >= 0; e--) begin
      if (entry_valid[e] && !entry_volume[e] && !entry_decided[e]) begin
        use_found = 1'b1;
        use_index = 2'(e);
      end
    end
  end

  assign use_pop   = use_valid && use_found;
  assign use_write = use_index - 2'(head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      for (int e = 0; e < ANNOUNCED; e++) begin
        entry_valid[e]   <= 1'b0;
        entry_volume[e]  <= 1'b0;
        entry_brick[e]   <= '0;
        entry_mask[e]    <= '0;
        entry_dims[e]    <= '0;
        entry_decided[e] <= 1'b0;
        entry_used[e]    <= 1'b0;
      end
    end else begin
      if (head_pop) begin
        for (int e = 0; e < ANNOUNCED - 1; e++) begin
          entry_valid[e]   <= entry_valid[e+1];
          entry_volume[e]  <= entry_volume[e+1];
          entry_brick[e]   <= entry_brick[e+1];
          entry_mask[e]    <= entry_mask[e+1];
          entry_dims[e]    <= entry_dims[e+1];
          entry_decided[e] <= entry_decided[e+1];
          entry_used[e]    <= entry_used[e+1];
        end
        entry_valid[ANNOUNCED-1] <= 1'b0;
      end

      if (announce_push) begin
        entry_valid[write_index]   <= 1'b1;
        entry_volume[write_index]  <= announce_volume;
        entry_brick[write_index]   <= announce_brick;
        entry_mask[write_index]    <= announce_mask;
        entry_dims[write_index]    <= announce_dims;
        entry_decided[write_index] <= 1'b0;
        entry_used[write_index]    <= 1'b0;
      end

      if (use_pop) begin
        entry_decided[use_write] <= 1'b1;
        entry_used[use_write]    <= use_used;
      end

      entry_count <= entry_count + 3'(announce_push) - 3'(head_pop);
    end
  end

  // volume dimensions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      volume_dims <= '0;
    end else if (volume_accept) begin
      volume_dims <= entry_dims[0];
    end
  end

  // Entries behind a VOLUME marker belong to the next volume, so they neither
  // prefetch nor protect anything until the marker has been retired. A brick
  // prefetches its set only once a polygon of it has met the tile, and a
  // brick without one holds nothing.
  logic       entry_active [ANNOUNCED];
  logic       entry_wanted [ANNOUNCED];
  logic       entry_holds  [ANNOUNCED];
  logic [7:0] entry_reach  [ANNOUNCED];

  always_comb begin
    logic ahead_active;

    ahead_active = 1'b1;
    for (int e = 0; e < ANNOUNCED; e++) begin
      logic [2:0] room;

      entry_active[e] = ahead_active && entry_valid[e] && !entry_volume[e];
      entry_wanted[e] = entry_active[e] && entry_decided[e] && entry_used[e];
      entry_holds[e]  = entry_decided[e] ? entry_used[e] : 1'b1;
      ahead_active    = entry_active[e];

      for (int axis = 0; axis < 3; axis++) begin
        room[axis] = (entry_brick[e][4*axis +: 4] < volume_dims[4*axis +: 4]);
      end
      for (int d = 0; d < 8; d++) begin
        entry_reach[e][d] = entry_mask[e][d] && ((3'(d) & ~room) == 3'b000);
      end
    end
  end

  // ==========================================================================
  // Directory
  // ==========================================================================
  logic                       slot_allocated [SLOTS];
  logic                       slot_filled    [SLOTS];
  logic [11:0]                slot_brick     [SLOTS];
  logic [3:0]                 slot_age       [SLOTS];
  logic [REFERENCE_WIDTH-1:0] slot_references [SLOTS];

  logic        allocate;
  logic [3:0]  allocate_slot;
  logic [11:0] allocate_brick;
  logic        fill_done;
  logic        invalidate_all;

  assign invalidate_all = volume_accept || bist_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_allocated[s] <= 1'b0;
        slot_filled[s]    <= 1'b0;
        slot_brick[s]     <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (invalidate_all) begin
          slot_allocated[s] <= 1'b0;
          slot_filled[s]    <= 1'b0;
        end else if (allocate && (allocate_slot == 4'(s))) begin
          slot_allocated[s] <= 1'b1;
          slot_filled[s]    <= 1'b0;
          slot_brick[s]     <= allocate_brick;
        end else if (fill_done && (fill_slot == 4'(s))) begin
          slot_filled[s]    <= 1'b1;
        end
      end
    end
  end

  // sample references per slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_references[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_references[s] <= slot_references[s]
                              + REFERENCE_WIDTH'(reference_add[s])
                              - REFERENCE_WIDTH'(reference_release[s]);
      end
    end
  end

  logic no_references;

  always_comb begin
    no_references = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_references[s] != '0) begin
        no_references = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Directory view, registered
  // ==========================================================================
  logic       match  [ANNOUNCED][SLOTS];
  logic [2:0] offset [ANNOUNCED][SLOTS];

  // slot brick against each entry
  always_comb begin
    for (int e = 0; e < ANNOUNCED; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic [2:0] same;
        logic [2:0] next;

        for (int axis = 0; axis < 3; axis++) begin
          same[axis] = (slot_brick[s][4*axis +: 4] == entry_brick[e][4*axis +: 4]);
          next[axis] = ({1'b0, slot_brick[s][4*axis +: 4]} == {1'b0, entry_brick[e][4*axis +: 4]} + 5'd1);
        end
        match[e][s]  = entry_active[e] && slot_allocated[s] && ((same | next) == 3'b111);
        offset[e][s] = next;
      end
    end
  end

  logic [7:0]  present_next         [ANNOUNCED];
  logic [15:0] protect_next;
  logic [15:0] head_protect_next;
  logic [1:0]  first_reference_next [SLOTS];
  logic [7:0]  resident_next;
  logic [31:0] neighbour_slot_next;

  // presence, protection and neighbour table
  always_comb begin
    resident_next       = '0;
    neighbour_slot_next = '0;
    for (int e = 0; e < ANNOUNCED; e++) begin
      present_next[e] = '0;
    end

    for (int s = 0; s < SLOTS; s++) begin
      protect_next[s]         = (slot_references[s] != '0);
      head_protect_next[s]    = (slot_references[s] != '0) || match[0][s];
      first_reference_next[s] = '0;

      for (int e = 0; e < ANNOUNCED; e++) begin
        if (match[e][s]) begin
          present_next[e][offset[e][s]] = 1'b1;
        end
      end

      // whole neighbourhood of current brick
      if (match[0][s]) begin
        protect_next[s] = 1'b1;
      end
      for (int e = ANNOUNCED - 1; e >= 1; e--) begin
        if (match[e][s] && entry_holds[e] && entry_reach[e][offset[e][s]]) begin
          protect_next[s]         = 1'b1;
          first_reference_next[s] = 2'(e);
        end
      end

      // Decode the neighbour to a constant part-select. Yosys writes a
      // variable-base part-select as a signed shift that Verilator misreads.
      for (int d = 0; d < 8; d++) begin
        if (match[0][s] && slot_filled[s] && (offset[0][s] == 3'(d))) begin
          resident_next[d]              = 1'b1;
          neighbour_slot_next[4*d +: 4] = 4'(s);
        end
      end
    end
  end

  logic [7:0]  present         [ANNOUNCED];
  logic [15:0] protect;
  logic [15:0] head_protect;
  logic [1:0]  first_reference [SLOTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_valid    <= 1'b0;
      neighbour_resident <= '0;
      neighbour_slot     <= '0;
      protect            <= '0;
      head_protect       <= '0;
      for (int e = 0; e < ANNOUNCED; e++) begin
        present[e] <= '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        first_reference[s] <= '0;
      end
    end else begin
      neighbour_valid    <= entry_active[0] && !head_pop && !invalidate_all;
      neighbour_resident <= resident_next;
      neighbour_slot     <= neighbour_slot_next;
      protect            <= protect_next;
      head_protect       <= head_protect_next;
      for (int e = 0; e < ANNOUNCED; e++) begin
        present[e] <= present_next[e];
      end
      for (int s = 0; s < SLOTS; s++) begin
        first_reference[s] <= first_reference_next[s];
      end
    end
  end

  // ==========================================================================
  // Least recently used age
  // ==========================================================================
  // age in retired bricks, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_age[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (protect[s] || (allocate && (allocate_slot == 4'(s)))) begin
          slot_age[s] <= '0;
        end else if (head_pop && (slot_age[s] != 4'hF)) begin
          slot_age[s] <= slot_age[s] + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Victim search, registered
  // ==========================================================================
  logic       have_free_next;
  logic [3:0] free_victim_next;
  logic       have_far_next;
  logic [3:0] far_victim_next;

  // lowest free slot
  always_comb begin
    have_free_next   = 1'b0;
    free_victim_next = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_allocated[s]) begin
        have_free_next   = 1'b1;
        free_victim_next = 4'(s);
      end
    end
  end

  // Furthest-ahead announced-only slot, used when a demand fetch finds every
  // other slot protected. Its brick becomes missing and is prefetched again.
  always_comb begin
    logic [1:0] far_rank;

    have_far_next   = 1'b0;
    far_victim_next = '0;
    far_rank        = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_filled[s] && !head_protect[s] && (first_reference[s] > far_rank)) begin
        have_far_next   = 1'b1;
        far_victim_next = 4'(s);
        far_rank        = first_reference[s];
      end
    end
  end

  // oldest unprotected filled slot
  logic       lru_candidate [31];
  logic [3:0] lru_age       [31];
  logic [3:0] lru_index     [31];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lru_candidate[15 + s] = slot_filled[s] && !protect[s];
      lru_age[15 + s]       = slot_age[s];
      lru_index[15 + s]     = 4'(s);
    end
    for (int n = 14; n >= 0; n--) begin
      logic take_right;

      take_right = lru_candidate[2*n + 2] &&
                   (!lru_candidate[2*n + 1] || (lru_age[2*n + 2] > lru_age[2*n + 1]));
      lru_candidate[n] = lru_candidate[2*n + 1] || lru_candidate[2*n + 2];
      lru_age[n]       = take_right ? lru_age[2*n + 2]   : lru_age[2*n + 1];
      lru_index[n]     = take_right ? lru_index[2*n + 2] : lru_index[2*n + 1];
    end
  end

  logic       have_free;
  logic [3:0] free_victim;
  logic       have_lru;
  logic [3:0] lru_victim;
  logic       have_far;
  logic [3:0] far_victim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_free   <= 1'b0;
      free_victim <= '0;
      have_lru    <= 1'b0;
      lru_victim  <= '0;
      have_far    <= 1'b0;
      far_victim  <= '0;
    end else begin
      have_free   <= have_free_next;
      free_victim <= free_victim_next;
      have_lru    <= lru_candidate[0];
      lru_victim  <= lru_index[0];
      have_far    <= have_far_next;
      far_victim  <= far_victim_next;
    end
  end

  // ==========================================================================
  // Settle window
  // ==========================================================================
  // The directory view and the victims lag the state by up to two clocks.
  // No slot is allocated for two clocks after any change, so that no brick
  // is fetched twice and no protected slot is taken.
  logic       directory_change;
  logic [1:0] settle;

  assign directory_change = allocate || fill_done || head_pop || announce_push || use_pop || invalidate_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (directory_change) begin
      settle <= 2'd2;
    end else if (settle != '0) begin
      settle <= settle - 2'd1;
    end
  end

  // ==========================================================================
  // Fetch requests
  // ==========================================================================
  logic [2:0] outstanding;
  logic       outstanding_empty;
  logic       outstanding_full;
  logic       can_fetch;

  assign outstanding_empty = (outstanding == '0);
  assign outstanding_full  = (outstanding == 3'(MAX_OUTSTANDING));

  assign can_fetch = (settle == '0) && fetch_ready && !outstanding_full && !invalidate_all;

  // demand fetch
  logic demand_needed;

  assign demand_needed = demand_valid && entry_active[0] && !present[0][demand_neighbour];

  // first missing announced brick
  logic       prefetch_needed;
  logic [1:0] prefetch_entry;
  logic [2:0] prefetch_offset;

  always_comb begin
    prefetch_needed = 1'b0;
    prefetch_entry  = '0;
    prefetch_offset = '0;
    for (int e = ANNOUNCED - 1; e >= 0; e--) begin
      for (int d = 7; d >= 0; d--) begin
        if (entry_wanted[e] && entry_reach[e][d] && !present[e][d]) begin
          prefetch_needed = 1'b1;
          prefetch_entry  = 2'(e);
          prefetch_offset = 3'(d);
        end
      end
    end
  end

  // victim and target
  logic        victim_found;
  logic [3:0]  victim;
  logic [11:0] target_base;
  logic [2:0]  target_offset;

  always_comb begin
    victim_found  = 1'b0;
    victim        = '0;
    target_base   = entry_brick[0];
    target_offset = demand_neighbour;

    if (demand_needed) begin
      if (have_free) begin
        victim_found = 1'b1;
        victim       = free_victim;
      end else if (have_lru) begin
        victim_found = 1'b1;
        victim       = lru_victim;
      end else if (have_far) begin
        victim_found = 1'b1;
        victim       = far_victim;
      end
    end else if (prefetch_needed) begin
      target_base   = entry_brick[prefetch_entry];
      target_offset = prefetch_offset;
      if (have_free) begin
        victim_found = 1'b1;
        victim       = free_victim;
      end else if (have_lru) begin
        victim_found = 1'b1;
        victim       = lru_victim;
      end
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      allocate_brick[4*axis +: 4] = target_base[4*axis +: 4] + 4'(target_offset[axis]);
    end
  end

  assign allocate      = can_fetch && victim_found;
  assign allocate_slot = victim;
  assign fetch_valid   = allocate;
  assign fetch_data    = {allocate_slot, allocate_brick};

  // ==========================================================================
  // Fill writer
  // ==========================================================================
  // Beats of one brick arrive in order, so beat 31 completes its slot. Beats
  // of different bricks may interleave, each carrying its own slot.
  assign fill_done = fill_valid && (fill_beat == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(allocate) - 3'(fill_done);

      fill_target : assert (!fill_valid || (slot_allocated[fill_slot] && !slot_filled[fill_slot]));
    end
  end

  // ==========================================================================
  // Counters and status
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demand_count <= '0;
      fill_count   <= '0;
    end else begin
      if (allocate && demand_needed && (demand_count != 16'hFFFF)) begin
        demand_count <= demand_count + 16'd1;
      end
      if (fill_done && (fill_count != 16'hFFFF)) begin
        fill_count <= fill_count + 16'd1;
      end
    end
  end

  // VOLUME retires only after the samples ahead of it have read the banks
  // and every fill has landed, so that no old brick is written after the flush.
  assign volume_ready = entry_valid[0] && entry_volume[0] && no_references && outstanding_empty;
  assign idle         = (entry_count == '0) && outstanding_empty;

endmodule
