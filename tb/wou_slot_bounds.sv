// Slot index bounds
`timescale 1ns/1ps

// Flag a slot index that reaches the slot count in a cycle in which it is used
module wou_slot_bound #(
  parameter string NAME      = "",
  parameter int    COUNT     = 1,
  parameter int    NUM_SLOTS = 48
) (
  input logic                  clk,
  input logic                  running,
  input logic [COUNT-1:0]      used,
  input logic [COUNT-1:0][5:0] index
);

  // Take a wrong bound from the command line only to see the check fail
  int unsigned limit;

  initial begin
    limit = NUM_SLOTS;
    void'($value$plusargs("slot_bound=%d", limit));
  end

  always @(posedge clk) begin
    if (running === 1'b1) begin
      for (int i = 0; i < COUNT; i++) begin
        if (used[i] === 1'b1 && 32'(index[i]) >= limit) begin
          $error("slot bound: %s[%0d] is %0d while in use, with %0d slots", NAME, i, index[i], limit);
        end
      end
    end
  end

endmodule

// Every 6-bit slot index of the design is checked against the design's own NUM_SLOTS, in the cycles in
// which the valid or enable named beside it lets the index act. A register that holds no request keeps
// whatever it last loaded, so it is not checked then. The units reset on core_reset_q, and nothing is
// checked while it is low.

// Check the free candidate while free_valid offers it to C1
bind wou wou_slot_bound #(.NAME("u_context.free_index"), .NUM_SLOTS(NUM_SLOTS)) u_bound_free_index (
  .clk(core_clk), .running(core_reset_q), .used(u_context.free_valid), .index(u_context.free_index));

// Check the reuse candidate while reuse_valid, the only time C1 compares it with the eligible slots
bind wou wou_slot_bound #(.NAME("u_context.reuse_index"), .NUM_SLOTS(NUM_SLOTS)) u_bound_reuse_index (
  .clk(core_clk), .running(core_reset_q), .used(u_context.reuse_valid), .index(u_context.reuse_index));

// Check the encoded match while match_any, because with no match it reads 0 and names no slot
bind wou wou_slot_bound #(.NAME("u_context.match_index"), .NUM_SLOTS(NUM_SLOTS)) u_bound_match_index (
  .clk(core_clk), .running(core_reset_q), .used(u_context.match_any), .index(u_context.match_index));

// Check the binding slot in the cycle of bind_fire
bind wou wou_slot_bound #(.NAME("u_context.bind_index"), .NUM_SLOTS(NUM_SLOTS)) u_bound_bind_index (
  .clk(core_clk), .running(core_reset_q), .used(u_context.bind_fire), .index(u_context.bind_index));

// Check the C1 slot on first_fire, which loads C2, and on bump, which loads the epoch change and u_ctx copy
bind wou wou_slot_bound #(.NAME("u_context.slot_selected"), .NUM_SLOTS(NUM_SLOTS)) u_bound_slot_selected (
  .clk(core_clk), .running(core_reset_q), .used(u_context.first_fire | u_context.bump),
  .index(u_context.slot_selected));

// Check the open write's slot while open_valid, since only a second beat takes it
bind wou wou_slot_bound #(.NAME("u_context.open_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_open_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_context.open_valid), .index(u_context.open_slot));

// Check the C2 and C3 records while their valid bits are set
bind wou wou_slot_bound #(.NAME("u_context.c2_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_c2_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_context.c2_valid), .index(u_context.c2_slot));

bind wou wou_slot_bound #(.NAME("u_tlb.c3_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_c3_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_tlb.c3_valid), .index(u_tlb.c3_slot));

// Check the u_ctx copy write while ctx_pending
bind wou wou_slot_bound #(.NAME("u_context.ctx_pending_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_ctx_pending_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_context.ctx_pending), .index(u_context.ctx_pending_slot));

// Check the u_ctx and u_domain addresses on an access outside clearing, because the reset sweep walks all
// 64 words of both memories and so passes 47 by design
bind wou wou_slot_bound #(.NAME("u_context.ctx_address"), .NUM_SLOTS(NUM_SLOTS)) u_bound_ctx_address (
  .clk(core_clk), .running(core_reset_q), .used(u_context.ctx_enable & !u_context.clearing),
  .index(u_context.ctx_address));

bind wou wou_slot_bound #(.NAME("u_miss.domain_address"), .NUM_SLOTS(NUM_SLOTS)) u_bound_domain_address (
  .clk(core_clk), .running(core_reset_q), .used(u_miss.domain_enable & !u_miss.clearing),
  .index(u_miss.domain_address));

// Check the epoch change while epoch_change_valid
bind wou wou_slot_bound #(.NAME("u_context.epoch_change_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_epoch_change_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_context.epoch_change_valid),
  .index(u_context.epoch_change_slot));

// Check the teardown slot only when the invalidation matched, since an unmatched one carries an unread index
bind wou wou_slot_bound #(.NAME("u_context.teardown_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_teardown_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_context.teardown_start & u_context.teardown_matched),
  .index(u_context.teardown_slot));

// Check the slot that leaves teardown on done_teardown, the handshake that clears its state
bind wou wou_slot_bound #(.NAME("u_teardown.done_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_done_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_teardown.done_teardown), .index(u_teardown.done_slot));

// Check a SLOT[s] read as it is taken, on selecting with slot_hit, because an address above the table
// reads 0 and selects no slot
bind wou wou_slot_bound #(.NAME("u_regs.slot_index"), .NUM_SLOTS(NUM_SLOTS)) u_bound_slot_index (
  .clk(core_clk), .running(core_reset_q), .used(u_regs.selecting & u_regs.slot_hit), .index(u_regs.slot_index));

// Check each miss entry's slot while the entry is valid
bind wou wou_slot_bound #(.NAME("u_miss.slot"), .COUNT(NUM_MISSES), .NUM_SLOTS(NUM_SLOTS)) u_bound_entry_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_miss.valid), .index(u_miss.slot));

// Check the response, fill, domain write and PASID tag read by their own valid bits
bind wou wou_slot_bound #(.NAME("u_miss.response_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_response_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_miss.response_valid), .index(u_miss.response_slot));

bind wou wou_slot_bound #(.NAME("u_miss.fill_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_fill_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_miss.fill_valid), .index(u_miss.fill_slot));

bind wou wou_slot_bound #(.NAME("u_miss.domain_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_domain_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_miss.domain_pending), .index(u_miss.domain_slot));

bind wou wou_slot_bound #(.NAME("u_miss.tag_read_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_tag_read_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_miss.tag_read_valid), .index(u_miss.tag_read_slot));

// Check the buffer's head-ready marks: the join slot on join_valid, and the response slot in the cycle
// after the response, when response_hits wakes its lines. The C3 mark takes c3_slot, checked above.
bind wou wou_slot_bound #(.NAME("u_buffer.join_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_join_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_buffer.join_valid), .index(u_buffer.join_slot));

bind wou wou_slot_bound #(.NAME("u_buffer.response_late_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_response_late_slot (
  .clk(core_clk), .running(core_reset_q), .used(|u_buffer.response_hits), .index(u_buffer.response_late_slot));

// Check the drain's pick, picked line, flit in flight and leave by their valid bits
bind wou wou_slot_bound #(.NAME("u_drain.choice_index"), .NUM_SLOTS(NUM_SLOTS)) u_bound_choice_index (
  .clk(core_clk), .running(core_reset_q), .used(u_drain.choice_valid), .index(u_drain.choice_index));

bind wou wou_slot_bound #(.NAME("u_drain.picked_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_picked_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_drain.picked_valid), .index(u_drain.picked_slot));

bind wou wou_slot_bound #(.NAME("u_drain.flight_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_flight_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_drain.flight_valid), .index(u_drain.flight_slot));

bind wou wou_slot_bound #(.NAME("u_drain.leave_slot"), .NUM_SLOTS(NUM_SLOTS)) u_bound_leave_slot (
  .clk(core_clk), .running(core_reset_q), .used(u_drain.leave_valid), .index(u_drain.leave_slot));
