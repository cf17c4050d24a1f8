// Slot line counts

// Read the checker with read_slang, and the properties apart with read_verilog and PROPERTIES
// The RTL's own assertions use SVA that read_slang can't take, so the design is read without them.
`ifndef PROPERTIES

module slot_count_check (
  input logic          core_clk,
  input logic          scan_en,
  input logic          core_reset_q,

  // Slot table
  input logic [63:0]   active,
  input logic [1279:0] pasid,
  input logic [511:0]  count,
  input logic [63:0]   linked,
  input logic [63:0]   nonempty,
  input logic [447:0]  head,
  input logic [447:0]  tail,
  input logic [63:0]   head_ready,
  input logic          free_valid,
  input logic [63:0]   free_onehot,
  input logic [5:0]    free_index,
  input logic          open_valid,
  input logic [6:0]    open_line,
  input logic [5:0]    open_slot,
  input logic          first_fire,
  input logic [5:0]    slot_selected,
  input logic [63:0]   link_onehot,
  input logic [63:0]   match,
  input logic [6:0]    beat_line,
  input logic [63:0]   leave_onehot,
  input logic          c2_valid,
  input logic          c2_first,
  input logic          c2_last,
  input logic [5:0]    c2_slot,
  input logic [6:0]    c2_line,

  // Translation cache record
  input logic          c3_valid,
  input logic          c3_first,
  input logic          c3_last,
  input logic [5:0]    c3_slot,
  input logic [6:0]    c3_line,

  // Buffer lines
  input logic [127:0]  free,
  input logic [895:0]  previous,
  input logic [127:0]  previous_valid,
  input logic [127:0]  is_head,
  input logic [127:0]  complete,
  input logic [127:0]  resolved,
  input logic [127:0]  waiting,
  input logic [383:0]  waiting_entry,
  input logic [127:0]  response_hits,
  input logic [5:0]    response_late_slot,
  input logic          join_valid,
  input logic [6:0]    join_line,
  input logic [5:0]    join_slot,
  input logic          pending_valid,
  input logic [6:0]    pending_previous,
  input logic [6:0]    pending_line,
  input logic          candidate_valid,
  input logic [127:0]  candidate_onehot,
  input logic [6:0]    line_candidate,

  // Miss entries
  input logic [7:0]    entry_valid,
  input logic [7:0]    entry_responded,
  input logic [47:0]   entry_slot,
  input logic [63:0]   entry_epoch,
  input logic [415:0]  entry_vpn,
  input logic [3:0]    free_entries,

  // Drain
  input logic          picked_valid,
  input logic          picked_new,
  input logic [5:0]    picked_slot,
  input logic [6:0]    picked_line,
  input logic          flight_valid,
  input logic          flight_last,
  input logic [5:0]    flight_slot,
  input logic [6:0]    flight_line,
  input logic          leave_valid,
  input logic [6:0]    leave_line,
  input logic [5:0]    leave_slot
);

  // Record the slot that takes each line
  // The owner is a model variable of this check alone, read only for lines in use, so it needs no reset.
  logic [127:0][5:0] owner;
  logic              armed;

  initial armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_q) begin
      armed <= 1'b1;
    end
    for (int line = 0; line < 128; line++) begin
      if (core_reset_q && first_fire && (beat_line == 7'(line))) begin
        owner[line] <= slot_selected;
      end
    end
  end

  // Select a line's owner and a slot's head or tail with a decoded index
  // An indexed part-select of these arrays brings a multiplier into the solver's problem.
  function automatic logic [5:0] owner_of(input logic [127:0][5:0] owners, input logic [6:0] line);
    owner_of = '0;
    for (int index = 0; index < 128; index++) begin
      owner_of |= {6{line == 7'(index)}} & owners[index];
    end
  endfunction

  function automatic logic [6:0] line_of(input logic [447:0] lines, input logic [5:0] slot);
    line_of = '0;
    for (int index = 0; index < 64; index++) begin
      line_of |= {7{slot == 6'(index)}} & lines[index*7 +: 7];
    end
  endfunction

  // Line facts
  logic [127:0]        in_use;
  logic [127:0]        drained;
  logic [127:0]        in_list;
  logic [127:0][127:0] points;
  logic [127:0][63:0]  owned_by;
  logic [127:0]        pointed;
  logic [127:0]        shared_target;
  logic [127:0]        has_successor;
  logic [127:0]        is_slot_tail;

  always_comb begin
    in_use  = ~free;
    drained = '0;
    if (picked_valid && !picked_new) drained[picked_line] = 1'b1;
    if (flight_valid && flight_last) drained[flight_line] = 1'b1;
    if (leave_valid) drained[leave_line] = 1'b1;
    in_list = in_use & ~drained;
  end

  // Decode each line's previous pointer and owner once, for every check below
  // Each decode is split in a high and a low part, which keeps the logic small.
  always_comb begin
    for (int line = 0; line < 128; line++) begin
      logic [7:0]  target_high;
      logic [15:0] target_low;
      logic [7:0]  owner_high;
      logic [7:0]  owner_low;
      target_high = 8'd1 << previous[line*7 + 4 +: 3];
      target_low  = 16'd1 << previous[line*7 +: 4];
      owner_high  = 8'd1 << owner[line][5:3];
      owner_low   = 8'd1 << owner[line][2:0];
      for (int target = 0; target < 128; target++) begin
        points[line][target] = previous_valid[line] && target_high[target / 16] && target_low[target % 16];
      end
      for (int slot = 0; slot < 64; slot++) begin
        owned_by[line][slot] = owner_high[slot / 8] && owner_low[slot % 8];
      end
    end
  end

  // Collect the lines that some line points to, and those that two lines point to
  always_comb begin
    pointed       = '0;
    shared_target = '0;
    for (int line = 0; line < 128; line++) begin
      shared_target |= pointed & points[line];
      pointed       |= points[line];
    end
    has_successor = pointed;
    if (pending_valid) has_successor[pending_previous] = 1'b1;
  end

  // Per-line checks
  logic [127:0] bad_free_line;
  logic [127:0] bad_follower;
  logic [127:0] bad_head_line;
  logic [127:0] bad_link;
  logic [127:0] bad_chain;
  logic [127:0] bad_waiting;
  logic [127:0] bad_response;

  // Per-slot checks
  logic        bad_pasid;
  logic [63:0] bad_head;
  logic [63:0] bad_tail;
  logic [63:0] bad_ready;
  logic [5:0]  chosen;
  logic [5:0]  other_choice;
  logic        bad_count;
  logic        bad_limit;
  logic        bad_increment;

  // Check the heads and tails of the slots line by line
  logic [127:0] is_slot_head;

  always_comb begin
    is_slot_head = '0;
    is_slot_tail = '0;
    bad_head     = '0;
    bad_tail     = '0;
    for (int slot = 0; slot < 64; slot++) begin
      logic [7:0]  head_high;
      logic [15:0] head_low;
      logic [7:0]  tail_high;
      logic [15:0] tail_low;
      head_high = 8'd1 << head[slot*7 + 4 +: 3];
      head_low  = 16'd1 << head[slot*7 +: 4];
      tail_high = 8'd1 << tail[slot*7 + 4 +: 3];
      tail_low  = 16'd1 << tail[slot*7 +: 4];
      for (int line = 0; line < 128; line++) begin
        logic first;
        logic last;
        first = nonempty[slot] && head_high[line / 16] && head_low[line % 16];
        last  = nonempty[slot] && tail_high[line / 16] && tail_low[line % 16];
        is_slot_head[line] |= first && owned_by[line][slot];
        is_slot_tail[line] |= last;
        bad_head[slot] |= first && !(in_use[line] && owned_by[line][slot] && is_head[line] && !previous_valid[line]);
        bad_tail[slot] |= last && !(in_use[line] && owned_by[line][slot] && !has_successor[line]);
      end
    end
  end

  // Check that a line and the line that it points to have one owner
  // Each pair of lines compares its owners once.
  always_comb begin
    bad_follower = '0;
    for (int line = 0; line < 128; line++) begin
      for (int target = line + 1; target < 128; target++) begin
        logic differ;
        differ = owner[target] != owner[line];
        bad_follower[line]   |= points[line][target] && (differ || !in_list[target]);
        bad_follower[target] |= points[target][line] && (differ || !in_list[line]);
      end
      bad_follower[line] |= points[line][line];
    end
  end

  always_comb begin
    for (int line = 0; line < 128; line++) begin
      logic [5:0] here;
      logic [2:0] entry;
      here  = owner[line];
      entry = waiting_entry[line*3 +: 3];
      bad_free_line[line] = free[line] && (previous_valid[line] || is_head[line] || complete[line]
                          || resolved[line] || waiting[line] || response_hits[line]);
      bad_head_line[line] = is_head[line] && !(in_use[line] && is_slot_head[line]);
      bad_link[line]      = previous_valid[line] && !(in_list[line] && !is_head[line]
                          && (previous[line*7 +: 7] != 7'(line)));
      bad_chain[line]     = in_list[line] && !is_slot_tail[line] && !has_successor[line];
      bad_waiting[line]   = waiting[line] && !(in_use[line] && !resolved[line] && entry_valid[entry]
                          && (entry_slot[entry*6 +: 6] == here)
                          && (!entry_responded[entry] || response_hits[line] || (join_valid && (join_line == 7'(line)))));
      bad_response[line]  = response_hits[line] && !(in_use[line] && (here == response_late_slot));
    end
  end

  // Count the lines of each slot in a tree of adders
  function automatic logic [8:0] lines_of(input logic [127:0] bits);
    logic [63:0][1:0] pairs;
    logic [31:0][2:0] fours;
    logic [15:0][3:0] eights;
    logic [7:0][4:0]  sixteens;
    logic [3:0][5:0]  thirty_twos;
    for (int i = 0; i < 64; i++) pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    for (int i = 0; i < 32; i++) fours[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    for (int i = 0; i < 16; i++) eights[i] = 4'(fours[2*i]) + 4'(fours[2*i+1]);
    for (int i = 0; i < 8; i++) sixteens[i] = 5'(eights[2*i]) + 5'(eights[2*i+1]);
    for (int i = 0; i < 4; i++) thirty_twos[i] = 6'(sixteens[2*i]) + 6'(sixteens[2*i+1]);
    return 9'(7'(thirty_twos[0]) + 7'(thirty_twos[1])) + 9'(7'(thirty_twos[2]) + 7'(thirty_twos[3]));
  endfunction

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      bad_ready[slot] = head_ready[slot] && !(nonempty[slot] && complete[head[slot*7 +: 7]]
                      && resolved[head[slot*7 +: 7]]);
    end
  end

  // Compare the PASIDs of a chosen pair of slots
  // The pair is free in the proof, so a pass holds for every pair. Each PASID is selected
  // with a decoded slot rather than an indexed part-select, which keeps a multiplier out of
  // the solver's problem.
  always_comb begin
    logic [19:0] chosen_pasid;
    logic [19:0] other_pasid;
    chosen_pasid = '0;
    other_pasid  = '0;
    for (int slot = 0; slot < 64; slot++) begin
      chosen_pasid |= {20{chosen == 6'(slot)}} & pasid[slot*20 +: 20];
      other_pasid  |= {20{other_choice == 6'(slot)}} & pasid[slot*20 +: 20];
    end
    bad_pasid = (chosen != other_choice) && active[chosen] && active[other_choice]
              && (chosen_pasid == other_pasid);
  end

  // Count the lines of the chosen slot
  // The slot is a free constant of the proof, so a pass holds for every slot.
  logic [127:0] held;
  logic [7:0]   value;

  always_comb begin
    for (int line = 0; line < 128; line++) begin
      held[line] = in_use[line] && (owner[line] == chosen);
    end
    value = '0;
    for (int slot = 0; slot < 64; slot++) begin
      value |= {8{chosen == 6'(slot)}} & count[slot*8 +: 8];
    end
    bad_count     = ({1'b0, value} + 9'(linked[chosen])) != lines_of(held);
    bad_limit     = value > 8'd128;
    bad_increment = core_reset_q && linked[chosen] && !leave_onehot[chosen] && value[7];
  end

  // Per-entry checks
  logic [7:0] bad_key;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      logic repeated;
      repeated = 1'b0;
      for (int other = entry + 1; other < 8; other++) begin
        repeated |= entry_valid[other] && (entry_slot[other*6 +: 6] == entry_slot[entry*6 +: 6])
                 && (entry_epoch[other*8 +: 8] == entry_epoch[entry*8 +: 8])
                 && (entry_vpn[other*52 +: 52] == entry_vpn[entry*52 +: 52]);
      end
      bad_key[entry] = entry_valid[entry] && repeated;
    end
  end

  // Checks of single registers
  logic bad_free_slot;
  logic bad_match;
  logic bad_linked;
  logic bad_link_slot;
  logic bad_candidate;
  logic bad_pending;
  logic bad_picked;
  logic bad_flight;
  logic bad_leave;
  logic bad_beat;
  logic bad_entries;

  // Find a second match and a second link bit by bit
  // Yices 2.7.0 misjudges x & (x - 1) on a 64-bit vector that is a concatenation of single
  // bits, such as match, in either direction, so that form must not be used here.
  always_comb begin
    logic match_seen;
    logic linked_seen;
    match_seen  = 1'b0;
    linked_seen = 1'b0;
    bad_match   = 1'b0;
    bad_linked  = 1'b0;
    for (int slot = 0; slot < 64; slot++) begin
      bad_match   |= match_seen && match[slot];
      bad_linked  |= linked_seen && linked[slot];
      match_seen  |= match[slot];
      linked_seen |= linked[slot];
    end
  end

  always_comb begin
    bad_free_slot = free_valid ? !((free_onehot == (64'd1 << free_index)) && !active[free_index])
                               : (free_onehot != '0);
    bad_link_slot = core_reset_q && first_fire && (link_onehot != (64'd1 << slot_selected));
    bad_candidate = candidate_valid ? !(free[line_candidate] && (candidate_onehot == (128'd1 << line_candidate)))
                                    : (candidate_onehot != '0);

    bad_pending = pending_valid && !(in_use[pending_line] && in_use[pending_previous]
                && (pending_line != pending_previous) && (owner_of(owner, pending_line) == owner_of(owner, pending_previous))
                && !previous_valid[pending_line] && !is_head[pending_line] && !drained[pending_line]
                && !drained[pending_previous] && nonempty[owner_of(owner, pending_line)] && !pointed[pending_previous]);

    bad_picked = picked_new && !(picked_valid && !head_ready[picked_slot]);
    if (picked_valid) begin
      bad_picked |= !(in_use[picked_line] && (owner_of(owner, picked_line) == picked_slot)
                    && complete[picked_line] && resolved[picked_line]);
      if (picked_new) begin
        bad_picked |= !(nonempty[picked_slot] && (line_of(head, picked_slot) == picked_line));
      end else begin
        bad_picked |= is_head[picked_line] || has_successor[picked_line]
                    || (nonempty[picked_slot] && (line_of(tail, picked_slot) == picked_line));
      end
    end

    bad_flight = 1'b0;
    if (flight_valid && !flight_last) begin
      bad_flight |= !(picked_valid && !picked_new && (flight_line == picked_line) && (flight_slot == picked_slot));
    end
    if (flight_valid && flight_last) begin
      bad_flight |= !(in_use[flight_line] && (owner_of(owner, flight_line) == flight_slot)
                    && complete[flight_line] && resolved[flight_line]
                    && !is_head[flight_line] && !has_successor[flight_line]
                    && !(nonempty[flight_slot] && (line_of(tail, flight_slot) == flight_line))
                    && !(picked_valid && (picked_line == flight_line)));
    end

    bad_leave = leave_valid && !(in_use[leave_line] && (owner_of(owner, leave_line) == leave_slot)
              && complete[leave_line] && resolved[leave_line]
              && !is_head[leave_line] && !has_successor[leave_line]
              && !(nonempty[leave_slot] && (line_of(tail, leave_slot) == leave_line))
              && !(picked_valid && (picked_line == leave_line))
              && !(flight_valid && flight_last && (flight_line == leave_line)));

    bad_beat = (c2_first && !c2_valid) || (c3_first && !c3_valid);
    if (open_valid) begin
      bad_beat |= !(in_use[open_line] && (owner_of(owner, open_line) == open_slot) && !complete[open_line]);
    end
    if (c2_valid) begin
      bad_beat |= !(in_use[c2_line] && (owner_of(owner, c2_line) == c2_slot) && !complete[c2_line]);
      bad_beat |= c2_first && (resolved[c2_line] || waiting[c2_line] || response_hits[c2_line]);
    end
    if (c3_valid) begin
      bad_beat |= !(in_use[c3_line] && (owner_of(owner, c3_line) == c3_slot) && !complete[c3_line]);
      bad_beat |= c3_first && (resolved[c3_line] || waiting[c3_line] || response_hits[c3_line]);
    end
    bad_beat |= c2_valid && c3_valid && (c2_line == c3_line) && !(c3_first && !c3_last && !c2_first && c2_last);
    bad_beat |= open_valid && c2_valid && (c2_line == open_line) && !(c2_first && !c2_last);
    bad_beat |= open_valid && c3_valid && (c3_line == open_line) && !(c3_first && !c3_last);
    bad_beat |= join_valid && ((c2_valid && c2_first && (c2_line == join_line))
                            || (c3_valid && c3_first && (c3_line == join_line)));
    if (join_valid) begin
      bad_beat |= !(in_use[join_line] && (owner_of(owner, join_line) == join_slot) && waiting[join_line]
                    && !resolved[join_line]);
    end

    bad_entries = {1'b0, free_entries} < (5'(c2_valid && c2_first) + 5'(c3_first));
  end

  slot_count_assert u_slot_count_assert (.*);

endmodule

// Its body is read apart, with the properties
module slot_count_assert (
`include "slot_count_flags.svh"
);
endmodule

bind wou slot_count_check u_slot_count_check (
  .core_clk           (core_clk),
  .scan_en            (scan_en),
  .core_reset_q       (core_reset_q),
  .active             (u_context.active),
  .pasid              (u_context.pasid),
  .count              (u_context.count),
  .linked             (u_context.linked),
  .nonempty           (u_context.nonempty),
  .head               (u_context.head),
  .tail               (u_context.tail),
  .head_ready         (u_context.head_ready),
  .free_valid         (u_context.free_valid),
  .free_onehot        (u_context.free_onehot),
  .free_index         (u_context.free_index),
  .open_valid         (u_context.open_valid),
  .open_line          (u_context.open_line),
  .open_slot          (u_context.open_slot),
  .first_fire         (u_context.first_fire),
  .slot_selected      (u_context.slot_selected),
  .link_onehot        (u_context.link_onehot),
  .match              (u_context.match),
  .beat_line          (u_context.beat_line),
  .leave_onehot       (u_context.leave_onehot),
  .c2_valid           (u_context.c2_valid),
  .c2_first           (u_context.c2_first),
  .c2_last            (u_context.c2_last),
  .c2_slot            (u_context.c2_slot),
  .c2_line            (u_context.c2_line),
  .c3_valid           (u_tlb.c3_valid),
  .c3_first           (u_tlb.c3_first),
  .c3_last            (u_tlb.c3_last),
  .c3_slot            (u_tlb.c3_slot),
  .c3_line            (u_tlb.c3_line),
  .free               (u_buffer.free),
  .previous           (u_buffer.previous),
  .previous_valid     (u_buffer.previous_valid),
  .is_head            (u_buffer.is_head),
  .complete           (u_buffer.complete),
  .resolved           (u_buffer.resolved),
  .waiting            (u_buffer.waiting),
  .waiting_entry      (u_buffer.waiting_entry),
  .response_hits      (u_buffer.response_hits),
  .response_late_slot (u_buffer.response_late_slot),
  .join_valid         (u_buffer.join_valid),
  .join_line          (u_buffer.join_line),
  .join_slot          (u_buffer.join_slot),
  .pending_valid      (u_buffer.pending_valid),
  .pending_previous   (u_buffer.pending_previous),
  .pending_line       (u_buffer.pending_line),
  .candidate_valid    (u_buffer.candidate_valid),
  .candidate_onehot   (u_buffer.candidate_onehot),
  .line_candidate     (u_buffer.line_candidate),
  .entry_valid        (u_miss.valid),
  .entry_responded    (u_miss.responded),
  .entry_slot         (u_miss.slot),
  .entry_epoch        (u_miss.epoch),
  .entry_vpn          (u_miss.entry_vpn),
  .free_entries       (u_miss.free_entries),
  .picked_valid       (u_drain.picked_valid),
  .picked_new         (u_drain.picked_new),
  .picked_slot        (u_drain.picked_slot),
  .picked_line        (u_drain.picked_line),
  .flight_valid       (u_drain.flight_valid),
  .flight_last        (u_drain.flight_last),
  .flight_slot        (u_drain.flight_slot),
  .flight_line        (u_drain.flight_line),
  .leave_valid        (u_drain.leave_valid),
  .leave_line         (u_drain.leave_line),
  .leave_slot         (u_drain.leave_slot)
);

`else

module slot_count_assert (
`include "slot_count_flags.svh"
);

  // Assume scan_en low, as in function
  always @* begin
    assume (!scan_en);
  end

  // Choose the slot whose lines are counted, and a second slot for the PASIDs, any slots
  (* anyconst *) reg [5:0] slot_choice;
  (* anyconst *) reg [5:0] second_choice;

  assign chosen       = slot_choice;
  assign other_choice = second_choice;

`ifdef BINDINGS
  // Bound slots hold distinct PASIDs, so one slot at most matches a PASID
  always @* begin
    if (armed) begin
      pasid:      assert (!bad_pasid);
      free_slot:  assert (!bad_free_slot);
    end
  end
`else
  // Take from the bindings proof that one slot at most matches
  always @* begin
    if (armed) begin
      assume (!bad_match);
    end
  end

  // Lines and their links
  always @* begin
    if (armed) begin
      free_line:  assert (bad_free_line == 128'd0);
      follower:   assert (bad_follower == 128'd0);
      successors: assert (shared_target == 128'd0);
      head_line:  assert (bad_head_line == 128'd0);
      link:       assert (bad_link == 128'd0);
      chain:      assert (bad_chain == 128'd0);
      waiting:    assert (bad_waiting == 128'd0);
      response:   assert (bad_response == 128'd0);
    end
  end

  // Slots and miss entries
  always @* begin
    if (armed) begin
      head:       assert (bad_head == 64'd0);
      tail:       assert (bad_tail == 64'd0);
      ready:      assert (bad_ready == 64'd0);
      count:      assert (!bad_count);
      key:        assert (bad_key == 8'd0);
      free_slot:  assert (!bad_free_slot);
      linked:     assert (!bad_linked);
      link_slot:  assert (!bad_link_slot);
      candidate:  assert (!bad_candidate);
      pending:    assert (!bad_pending);
      picked:     assert (!bad_picked);
      flight:     assert (!bad_flight);
      leave:      assert (!bad_leave);
      beat:       assert (!bad_beat);
      entries:    assert (!bad_entries);
    end
  end

  // The two facts that mutant 99 needs: no count above 128, and no increment of a count of 128
  always @* begin
    if (armed) begin
      limit:      assert (!bad_limit);
      increment:  assert (!bad_increment);
    end
  end
`endif

endmodule

`endif
