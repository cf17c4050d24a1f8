// Slot table, match and binding
module wou_context
  import wou_pkg::*;
#(
  parameter int NUM_SLOTS = 64
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            reset_released,
  input  logic                            scan_en,

  // Stage I
  input  logic                            stage_valid,
  input  logic                            stage_invalidation,
  input  logic                            stage_last,
  input  logic [PASID_BITS-1:0]           stage_pasid,
  input  logic [63:0]                     stage_addr,
  output logic                            stage_advance,

  // Reasons to hold C1
  input  logic                            tlb_busy,
  input  logic                            clearing,
  input  logic                            line_available,
  input  logic [LINE_BITS-1:0]            line_candidate,
  input  logic [ENTRY_BITS:0]             free_entries,
  input  logic                            c3_first,

  // Room for stage I
  output logic [2:0]                      slot_room,
  output logic                            slots_in_flight,
  output logic [1:0]                      entries_in_flight,

  // C1 beat to the buffer
  output logic                            beat_store,
  output logic                            beat_take_line,
  output logic                            beat_half,
  output logic [LINE_BITS-1:0]            beat_line,
  output logic                            beat_new_head,
  output logic                            link_valid,
  output logic [LINE_BITS-1:0]            link_previous,

  // C2 record
  output logic                            c2_valid,
  output logic                            c2_first,
  output logic                            c2_half,
  output logic                            c2_last,
  output logic                            c2_bind,
  output logic [SLOT_BITS-1:0]            c2_slot,
  output logic [LINE_BITS-1:0]            c2_line,
  output logic [63:0]                     c2_addr,
  output logic [PASID_BITS-1:0]           c2_pasid,
  output logic [EPOCH_BITS-1:0]           c2_epoch,

  // PASID tag read for the walker request
  input  logic                            tag_read_valid,
  input  logic [SLOT_BITS-1:0]            tag_read_slot,
  output logic                            tag_read_ready,
  output logic [PASID_BITS-1:0]           tag_read_pasid,

  // Epoch increments, a cycle after C1
  output logic                            epoch_change_valid,
  output logic [SLOT_BITS-1:0]            epoch_change_slot,
  output logic                            wrap_flush,

  // Invalidation in C1
  output logic                            teardown_start,
  output logic                            teardown_matched,
  output logic                            teardown_held,
  output logic [SLOT_BITS-1:0]            teardown_slot,
  output logic [LINE_BITS-1:0]            teardown_tail,
  output logic [PASID_BITS-1:0]           teardown_pasid,
  input  logic                            teardown_done,
  input  logic [SLOT_BITS-1:0]            teardown_done_slot,

  // Drain
  output logic [NUM_SLOTS-1:0]            head_ready,
  output logic [NUM_SLOTS-1:0][LINE_BITS-1:0] head_line,
  input  logic [NUM_SLOTS-1:0]            pick_onehot,
  input  logic                            pop_valid,
  input  logic [SLOT_BITS-1:0]            pop_slot,
  input  logic                            pop_last,
  input  logic [LINE_BITS-1:0]            pop_next_line,
  input  logic                            pop_next_ready,
  input  logic                            ready_set_c3,
  input  logic [SLOT_BITS-1:0]            ready_set_c3_slot,
  input  logic                            ready_set_response,
  input  logic [SLOT_BITS-1:0]            ready_set_response_slot,
  input  logic                            ready_set_join,
  input  logic [SLOT_BITS-1:0]            ready_set_join_slot,
  input  logic                            leave_valid,
  input  logic [SLOT_BITS-1:0]            leave_slot,

  // Miss entries per slot
  input  logic [NUM_SLOTS-1:0]            slot_has_entry,

  // Registers
  output logic                            event_write,
  output logic                            event_beat_error,
  output logic [6:0]                      bound_slots,
  input  logic [5:0]                      slot_index,
  output logic [1:0]                      slot_state,
  output logic [7:0]                      slot_lines,
  output logic [PASID_BITS-1:0]           slot_pasid
);

  localparam int PADDED      = 64;
  localparam int COUNT_BITS  = 8;

  // Slot table
  logic [NUM_SLOTS-1:0]                  active;
  logic [NUM_SLOTS-1:0]                  teardown;
  logic [NUM_SLOTS-1:0][PASID_BITS-1:0]  pasid;
  logic [NUM_SLOTS-1:0][EPOCH_BITS-1:0]  epoch;
  logic [NUM_SLOTS-1:0][LINE_BITS-1:0]   head;
  logic [NUM_SLOTS-1:0][LINE_BITS-1:0]   tail;
  logic [NUM_SLOTS-1:0]                  nonempty;
  logic [NUM_SLOTS-1:0][COUNT_BITS-1:0]  count;
  logic [NUM_SLOTS-1:0][SLOT_BITS-1:0]   rank;
  logic [NUM_SLOTS-1:0]                  linked;

  // Open two-beat write
  logic                                  open_valid;
  logic [LINE_BITS-1:0]                  open_line;
  logic [SLOT_BITS-1:0]                  open_slot;
  logic [PASID_BITS-1:0]                 open_pasid;
  logic [57:0]                           open_addr;

  // Candidates, computed a cycle ahead
  logic                                  free_valid;
  logic [NUM_SLOTS-1:0]                  free_onehot;
  logic [SLOT_BITS-1:0]                  free_index;
  logic                                  reuse_valid;
  logic [SLOT_BITS-1:0]                  reuse_index;

  // C1 decisions
  logic [NUM_SLOTS-1:0]                  match;
  logic                                  match_any;
  logic [SLOT_BITS-1:0]                  match_index;
  logic [NUM_SLOTS-1:0]                  eligible;
  logic                                  reuse_ok;
  logic [NUM_SLOTS-1:0]                  reuse_onehot;
  logic [NUM_SLOTS-1:0]                  bind_onehot;
  logic [SLOT_BITS-1:0]                  bind_index;
  logic                                  slot_ok;
  logic                                  entry_ok;
  logic                                  is_write;
  logic                                  is_first;
  logic                                  stall;
  logic                                  fire;
  logic                                  first_fire;
  logic                                  bind_fire;
  logic                                  invalidation_fire;
  logic [NUM_SLOTS-1:0]                  link_onehot;
  logic [NUM_SLOTS-1:0]                  bump_onehot;
  logic                                  bump;
  logic [EPOCH_BITS-1:0]                 epoch_selected;
  logic [EPOCH_BITS-1:0]                 epoch_new;
  logic [SLOT_BITS-1:0]                  slot_selected;
  logic                                  nonempty_selected;
  logic [LINE_BITS-1:0]                  tail_selected;
  logic [NUM_SLOTS-1:0]                  pop_onehot;
  logic [NUM_SLOTS-1:0]                  leave_onehot;
  logic [NUM_SLOTS-1:0]                  set_onehot;
  logic [NUM_SLOTS-1:0]                  done_onehot;
  logic                                  pop_last_selected;
  logic                                  beat_error;
  logic                                  held_now;
  logic [NUM_SLOTS-1:0]                  held;

  // u_ctx port
  logic                                  ctx_enable;
  logic                                  ctx_write;
  logic [SLOT_BITS-1:0]                  ctx_address;
  logic [27:0]                           ctx_write_data;
  logic [27:0]                           ctx_read_data;
  logic [SLOT_BITS-1:0]                  sweep_count;
  logic                                  ctx_pending;
  logic [SLOT_BITS-1:0]                  ctx_pending_slot;
  logic [27:0]                           ctx_pending_word;
  logic [EPOCH_BITS-1:0]                 epoch_matched;

  // Decode the drain and event slots
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      pop_onehot[s]   = pop_valid & (pop_slot == SLOT_BITS'(s));
      leave_onehot[s] = leave_valid & (leave_slot == SLOT_BITS'(s));
      done_onehot[s]  = teardown_done & (teardown_done_slot == SLOT_BITS'(s));
      set_onehot[s]   = (ready_set_c3 & (ready_set_c3_slot == SLOT_BITS'(s)))
                      | (ready_set_response & (ready_set_response_slot == SLOT_BITS'(s)))
                      | (ready_set_join & (ready_set_join_slot == SLOT_BITS'(s)));
    end
  end

  // Match the PASID against every bound slot
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      match[s] = active[s] & (pasid[s] == stage_pasid);
    end
  end

  assign match_any = |match;

  always_comb begin
    match_index = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (match[s]) begin
        match_index = match_index | SLOT_BITS'(s);
      end
    end
  end

  // Find slots that may be rebound; a slot linked in the last cycle is not yet in its count
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      eligible[s] = active[s] & !teardown[s] & (count[s] == '0) & !linked[s] & !slot_has_entry[s];
    end
  end

  // Check the reuse candidate against this cycle's state
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      reuse_onehot[s] = reuse_valid & (reuse_index == SLOT_BITS'(s));
    end
  end

  assign reuse_ok    = |(reuse_onehot & eligible);
  assign bind_onehot = free_valid ? free_onehot : reuse_onehot;
  assign bind_index  = free_valid ? free_index : reuse_index;
  assign slot_ok     = match_any | free_valid | reuse_ok;

  // Keep a miss entry for every first beat from C1 to C3
  assign entries_in_flight = {1'b0, c2_valid & c2_first} + {1'b0, c3_first};
  assign entry_ok          = free_entries > {2'd0, entries_in_flight};

  // Count the slots that a first beat can take, free or idle. Four is enough, because stage I never
  // counts more than three first beats ahead of a new one. The count lags C1 by a cycle, so the first
  // beat that C1 took last cycle is handed to stage I as still in flight.
  logic [NUM_SLOTS-1:0] takeable;
  logic [SLOT_BITS:0]   takeable_count;

  always_comb begin
    takeable_count = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      takeable[s]    = !active[s] | eligible[s];
      takeable_count = takeable_count + {{SLOT_BITS{1'b0}}, takeable[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_room <= '0;
    end else if (takeable_count > (SLOT_BITS+1)'(4)) begin
      slot_room <= 3'd4;
    end else begin
      slot_room <= takeable_count[2:0];
    end
  end

  assign slots_in_flight = c2_valid & c2_first;

  // Decide whether C1 goes ahead
  assign is_write  = stage_valid & !stage_invalidation;
  assign is_first  = !open_valid;
  assign stall     = tlb_busy | clearing | (is_write & is_first & !(slot_ok & line_available & entry_ok));
  assign fire      = stage_valid & !stall;

  assign first_fire        = fire & is_write & is_first;
  assign bind_fire         = first_fire & !match_any;
  assign invalidation_fire = fire & stage_invalidation;
  assign stage_advance     = fire;

  assign link_onehot = first_fire ? (match_any ? match : bind_onehot) : '0;
  assign bump_onehot = bind_fire ? bind_onehot : (invalidation_fire ? match : '0);
  assign bump        = bind_fire | (invalidation_fire & match_any);

  // Increment every epoch ahead of the match, which then only selects
  logic [NUM_SLOTS-1:0][EPOCH_BITS-1:0] epoch_up;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      epoch_up[s] = epoch[s] + 1'b1;
    end
  end

  // Read the fields of the slot that C1 uses
  always_comb begin
    epoch_selected    = '0;
    epoch_matched     = '0;
    tail_selected     = '0;
    nonempty_selected = 1'b0;
    pop_last_selected = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (match[s] | (!match_any & bind_onehot[s])) begin
        epoch_selected    = epoch_selected | epoch_up[s];
        epoch_matched     = epoch_matched | epoch[s];
        tail_selected     = tail_selected | tail[s];
        nonempty_selected = nonempty_selected | nonempty[s];
        pop_last_selected = pop_last_selected | (pop_onehot[s] & pop_last);
      end
    end
  end

  // Epochs live in registers, so a binding or an invalidation increments the epoch in its own C1 cycle
  // and the beat behind it compares with the new value; u_ctx keeps a copy, written a cycle later
  assign epoch_new     = epoch_selected;
  assign slot_selected = match_any ? match_index : bind_index;

  // Form both counts ahead of the link, which only selects
  logic [NUM_SLOTS-1:0][COUNT_BITS-1:0] count_up;
  logic [NUM_SLOTS-1:0][COUNT_BITS-1:0] count_down;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      count_up[s]   = count[s] + 1'b1;
      count_down[s] = count[s] - 1'b1;
    end
  end

  // Slot table updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= '0;
      teardown   <= '0;
      epoch      <= '0;
      head       <= '0;
      tail       <= '0;
      nonempty   <= '0;
      head_ready <= '0;
      count      <= '0;
      linked     <= '0;
    end else begin
      linked <= link_onehot;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (bind_fire & bind_onehot[s]) begin
          active[s] <= 1'b1;
        end

        if (invalidation_fire & match[s] & held[s]) begin
          teardown[s] <= 1'b1;
        end else if (done_onehot[s]) begin
          teardown[s] <= 1'b0;
        end

        if (bump_onehot[s]) begin
          epoch[s] <= epoch_up[s];
        end

        if (link_onehot[s]) begin
          tail[s] <= beat_line;
        end

        // Link and pop in one cycle: the head takes the new line when the popped one was the last
        if (link_onehot[s] & (!nonempty[s] | (pop_onehot[s] & pop_last))) begin
          head[s] <= beat_line;
        end else if (pop_onehot[s] & !pop_last) begin
          head[s] <= pop_next_line;
        end

        nonempty[s] <= link_onehot[s] | (nonempty[s] & !(pop_onehot[s] & pop_last));

        if (pop_onehot[s]) begin
          head_ready[s] <= !pop_last & pop_next_ready;
        end else if (link_onehot[s] & !nonempty[s]) begin
          head_ready[s] <= 1'b0;
        end else if (pick_onehot[s]) begin
          head_ready[s] <= 1'b0;
        end else if (set_onehot[s]) begin
          head_ready[s] <= 1'b1;
        end

        // Count the link a cycle late, off the C1 loop
        if (linked[s] & !leave_onehot[s]) begin
          count[s] <= count_up[s];
        end else if (!linked[s] & leave_onehot[s]) begin
          count[s] <= count_down[s];
        end
      end
    end
  end

  assign head_line = head;

  // Load a slot's PASID only when it is bound
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_pasid
    logic                  pasid_clk;
    logic [PASID_BITS-1:0] pasid_q;

    wou_clock_gate u_pasid_gate (
      .clk         (clk),
      .enable      (bind_fire & bind_onehot[s]),
      .test_enable (scan_en),
      .gated_clk   (pasid_clk)
    );

    always_ff @(posedge pasid_clk) begin
      pasid_q <= stage_pasid;
    end

    assign pasid[s] = pasid_q;
  end

  // Rank the slots by last use, 0 for the most recent. A link moves its slot to rank 0 and every slot
  // ranked ahead of it one place back, so the ranks stay distinct however long a slot stays idle. The
  // update takes the registered link, which keeps it off the C1 loop.
  logic [SLOT_BITS-1:0] rank_linked;

  always_comb begin
    rank_linked = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (linked[s]) begin
        rank_linked = rank_linked | rank[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        rank[s] <= SLOT_BITS'(s);
      end
    end else if (|linked) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (linked[s]) begin
          rank[s] <= '0;
        end else if (rank[s] < rank_linked) begin
          rank[s] <= rank[s] + 1'b1;
        end
      end
    end
  end

  // Pick the eligible slot of highest rank in three registered rounds of four
  // Only the groups that hold slots are registered; the padding reads as empty.
  localparam int GROUPS1 = (NUM_SLOTS + 3) / 4;
  localparam int GROUPS2 = (GROUPS1 + 3) / 4;

  logic [NUM_SLOTS-1:0]              round0_valid_q;
  logic [NUM_SLOTS-1:0][SLOT_BITS-1:0] round0_rank_q;
  logic [GROUPS1-1:0]                round1_valid_q;
  logic [GROUPS1-1:0][SLOT_BITS-1:0] round1_rank_q;
  logic [GROUPS1-1:0][1:0]           round1_index_q;
  logic [GROUPS2-1:0]                round2_valid_q;
  logic [GROUPS2-1:0][SLOT_BITS-1:0] round2_rank_q;
  logic [GROUPS2-1:0][3:0]           round2_index_q;

  logic [PADDED-1:0]                 round0_valid;
  logic [PADDED-1:0][SLOT_BITS-1:0]  round0_rank;
  logic [15:0]                       round1_valid;
  logic [15:0][SLOT_BITS-1:0]        round1_rank;
  logic [15:0][1:0]                  round1_index;
  logic [3:0]                        round2_valid;
  logic [3:0][SLOT_BITS-1:0]         round2_rank;
  logic [3:0][3:0]                   round2_index;

  // Pad each round to whole groups of four
  always_comb begin
    round0_valid = '0;
    round0_rank  = '0;
    round1_valid = '0;
    round1_rank  = '0;
    round1_index = '0;
    round2_valid = '0;
    round2_rank  = '0;
    round2_index = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      round0_valid[s] = round0_valid_q[s];
      round0_rank[s]  = round0_rank_q[s];
    end
    for (int g = 0; g < GROUPS1; g++) begin
      round1_valid[g] = round1_valid_q[g];
      round1_rank[g]  = round1_rank_q[g];
      round1_index[g] = round1_index_q[g];
    end
    for (int g = 0; g < GROUPS2; g++) begin
      round2_valid[g] = round2_valid_q[g];
      round2_rank[g]  = round2_rank_q[g];
      round2_index[g] = round2_index_q[g];
    end
  end

  // C1 checks the candidate again, so the rounds may run a few cycles behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round0_valid_q <= '0;
      round0_rank_q  <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        round0_valid_q[s] <= eligible[s];
        round0_rank_q[s]  <= rank[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round1_valid_q <= '0;
      round2_valid_q <= '0;
      reuse_valid    <= 1'b0;
    end else begin
      // Keep only the index within each group; the group number supplies the rest
      for (int g = 0; g < GROUPS1; g++) begin
        logic                 best_valid;
        logic [SLOT_BITS-1:0] best_rank;
        logic [1:0]           best_index;
        best_valid = 1'b0;
        best_rank  = '0;
        best_index = '0;
        for (int k = 0; k < 4; k++) begin
          if (round0_valid[4*g+k] & (!best_valid | (round0_rank[4*g+k] > best_rank))) begin
            best_valid = 1'b1;
            best_rank  = round0_rank[4*g+k];
            best_index = 2'(k);
          end
        end
        round1_valid_q[g] <= best_valid;
        round1_rank_q[g]  <= best_rank;
        round1_index_q[g] <= best_index;
      end

      for (int g = 0; g < GROUPS2; g++) begin
        logic                 best_valid;
        logic [SLOT_BITS-1:0] best_rank;
        logic [3:0]           best_index;
        best_valid = 1'b0;
        best_rank  = '0;
        best_index = '0;
        for (int k = 0; k < 4; k++) begin
          if (round1_valid[4*g+k] & (!best_valid | (round1_rank[4*g+k] > best_rank))) begin
            best_valid = 1'b1;
            best_rank  = round1_rank[4*g+k];
            best_index = {2'(k), round1_index[4*g+k]};
          end
        end
        round2_valid_q[g] <= best_valid;
        round2_rank_q[g]  <= best_rank;
        round2_index_q[g] <= best_index;
      end

      begin
        logic                 best_valid;
        logic [SLOT_BITS-1:0] best_rank;
        logic [SLOT_BITS-1:0] best_index;
        best_valid = 1'b0;
        best_rank  = '0;
        best_index = '0;
        for (int k = 0; k < 4; k++) begin
          if (round2_valid[k] & (!best_valid | (round2_rank[k] > best_rank))) begin
            best_valid = 1'b1;
            best_rank  = round2_rank[k];
            best_index = {2'(k), round2_index[k]};
          end
        end
        reuse_valid <= best_valid;
        reuse_index <= best_index;
      end
    end
  end

  // Precompute the free slot, masked with the slot that this cycle binds
  logic [NUM_SLOTS-1:0] free_all;
  logic [NUM_SLOTS-1:0] free_first;
  logic [NUM_SLOTS-1:0] free_second;
  logic [SLOT_BITS-1:0] free_first_index;
  logic [SLOT_BITS-1:0] free_second_index;
  logic                 took_free;

  always_comb begin
    logic seen_first;
    logic seen_second;
    free_all    = ~active;
    seen_first  = 1'b0;
    seen_second = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      free_first[s]  = free_all[s] & !seen_first;
      free_second[s] = free_all[s] & !free_onehot[s] & !seen_second;
      seen_first     = seen_first | free_all[s];
      seen_second    = seen_second | (free_all[s] & !free_onehot[s]);
    end
  end

  // Encode both before the late choice
  always_comb begin
    free_first_index  = '0;
    free_second_index = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (free_first[s]) begin
        free_first_index = free_first_index | SLOT_BITS'(s);
      end
      if (free_second[s]) begin
        free_second_index = free_second_index | SLOT_BITS'(s);
      end
    end
  end

  assign took_free = bind_fire & free_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid  <= 1'b0;
      free_onehot <= '0;
      free_index  <= '0;
    end else begin
      free_valid  <= took_free ? (|free_second) : (|free_first);
      free_onehot <= took_free ? free_second : free_first;
      free_index  <= took_free ? free_second_index : free_first_index;
    end
  end

  // Classify the beat against the open write
  always_comb begin
    if (is_first) begin
      beat_half  = stage_last & stage_addr[5];
      beat_line  = line_candidate;
      beat_error = !stage_last & stage_addr[5];
    end else begin
      beat_half  = 1'b1;
      beat_line  = open_line;
      beat_error = !stage_addr[5] | !stage_last | (stage_pasid != open_pasid) | (stage_addr[63:6] != open_addr);
    end
  end

  assign beat_store        = is_write & (!is_first | line_available);
  assign beat_take_line    = first_fire;
  assign beat_new_head     = first_fire & (!nonempty_selected | pop_last_selected);
  assign link_valid        = first_fire & nonempty_selected & !pop_last_selected;
  assign link_previous     = tail_selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (fire & is_write) begin
      open_valid <= is_first & !stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (first_fire) begin
      open_line  <= line_candidate;
      open_slot  <= slot_selected;
      open_pasid <= stage_pasid;
      open_addr  <= stage_addr[63:6];
    end
  end

  // Epoch and PASID tag memory, written a cycle after C1 from registers, so that no macro pin waits on
  // the match. The reset sweep owns it first, then the write of a binding or invalidation, and a
  // walker request's read waits for both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (clearing & (sweep_count != '1)) begin
      sweep_count <= sweep_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_pending <= 1'b0;
    end else begin
      ctx_pending <= bump;
    end
  end

  always_ff @(posedge clk) begin
    if (bump) begin
      ctx_pending_slot <= slot_selected;
      ctx_pending_word <= {stage_pasid, epoch_new};
    end
  end

  assign tag_read_ready = !clearing & !ctx_pending;
  assign tag_read_pasid = ctx_read_data[27:8];

  assign ctx_enable     = clearing | ctx_pending | tag_read_valid;
  assign ctx_write      = clearing | ctx_pending;
  assign ctx_address    = clearing ? sweep_count : (ctx_pending ? ctx_pending_slot : tag_read_slot);
  assign ctx_write_data = clearing ? 28'd0 : ctx_pending_word;

  wou_sram_1rw_64x28 u_ctx (
    .clk        (clk),
    .enable     (ctx_enable),
    .write      (ctx_write),
    .address    (ctx_address),
    .write_data (ctx_write_data),
    .read_data  (ctx_read_data)
  );

  // C2 record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid            <= 1'b0;
      c2_first            <= 1'b0;
      c2_last             <= 1'b0;
      c2_bind             <= 1'b0;
    end else begin
      c2_valid            <= fire & is_write;
      c2_first            <= first_fire;
      c2_last             <= fire & is_write & (stage_last | !is_first);
      c2_bind             <= bind_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire & is_write) begin
      c2_slot  <= is_first ? slot_selected : open_slot;
      c2_line  <= beat_line;
      c2_half  <= beat_half;
      c2_addr  <= stage_addr;
      c2_pasid <= stage_pasid;
    end
    // Take the slot's epoch register, or the new epoch on a binding
    if (first_fire) begin
      c2_epoch <= match_any ? epoch_matched : epoch_new;
    end
  end

  // Register the epoch increment for the miss entries and domain bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_change_valid <= 1'b0;
      epoch_change_slot  <= '0;
      wrap_flush         <= 1'b0;
    end else begin
      epoch_change_valid <= bump;
      epoch_change_slot  <= slot_selected;
      wrap_flush         <= bump & (epoch_new == '1);
    end
  end

  // Hand the invalidation to the teardown engine with the slot's tail and held count. A line counts
  // against its slot until its last flit is sent or it is retired, not until it is popped.
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      held[s] = linked[s] | (leave_onehot[s] ? (count[s] != COUNT_BITS'(1)) : (count[s] != '0));
    end
  end

  assign held_now = |(held & match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      teardown_start <= 1'b0;
    end else begin
      teardown_start <= invalidation_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (invalidation_fire) begin
      teardown_matched <= match_any;
      teardown_slot    <= match_index;
      teardown_tail    <= tail_selected;
      teardown_pasid   <= stage_pasid;
      teardown_held    <= held_now;
    end
  end


  // Events for the counters, and the bound slot count a cycle after the binding
  logic bound_more;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write      <= 1'b0;
      event_beat_error <= 1'b0;
      bound_more       <= 1'b0;
      bound_slots      <= '0;
    end else begin
      event_write      <= first_fire;
      event_beat_error <= fire & is_write & beat_error;
      bound_more       <= took_free;
      if (bound_more) begin
        bound_slots <= bound_slots + 1'b1;
      end
    end
  end

  // Slot read-out for the registers
  always_comb begin
    slot_state = 2'd0;
    slot_lines = '0;
    slot_pasid = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (slot_index == SLOT_BITS'(s)) begin
        slot_state = active[s] ? (teardown[s] ? 2'd2 : 2'd1) : 2'd0;
        slot_lines = count[s];
        slot_pasid = active[s] ? pasid[s] : '0;
      end
    end
  end

  // The memory copy of the epoch agrees with the register that it was read beside
  logic                  tag_checked;
  logic [EPOCH_BITS-1:0] tag_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_checked <= 1'b0;
    end else begin
      tag_checked <= tag_read_valid & tag_read_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_read_valid) begin
      tag_epoch <= epoch[tag_read_slot];
    end
  end

  // Invariants of the slot table
  always_ff @(posedge clk) begin
    if (rst_n && reset_released) begin
      assert (!(tag_checked && (ctx_read_data[EPOCH_BITS-1:0] != tag_epoch)));
      assert ($onehot0(match));
      assert ($onehot0(linked));
      assert (!(bind_fire && !free_valid && !reuse_ok));
      assert (!(is_write && is_first && (takeable == '0)));
      assert ((link_onehot & pop_onehot & ~nonempty) == '0);
    end
  end

endmodule
