// Write ordering unit
module wou
  import wou_pkg::*;
#(
  parameter int NUM_SLOTS = 48
) (
  // West edge, transaction layer
  input  logic          tl_valid,
  output logic          tl_ready,
  input  logic          tl_last,
  input  logic [19:0]   tl_pasid,
  input  logic [63:0]   tl_addr,
  input  logic [31:0]   tl_be,
  input  logic [255:0]  tl_data,

  // East edge, mesh
  output logic          mesh_valid,
  output logic          mesh_last,
  output logic [51:0]   mesh_addr,
  output logic [31:0]   mesh_be,
  output logic [255:0]  mesh_data,
  input  logic          mesh_credit,

  // North edge, walker
  output logic          wlk_req_valid,
  input  logic          wlk_req_ready,
  output logic [2:0]    wlk_req_tag,
  output logic [19:0]   wlk_req_pasid,
  output logic [51:0]   wlk_req_vpn,
  output logic [15:0]   wlk_req_did,
  output logic          wlk_req_did_valid,
  input  logic          wlk_rsp_valid,
  output logic          wlk_rsp_ready,
  input  logic [2:0]    wlk_rsp_tag,
  input  logic [39:0]   wlk_rsp_ppn,
  input  logic [15:0]   wlk_rsp_did,
  input  logic          wlk_rsp_fault,

  // North edge, invalidations
  input  logic          inv_req_valid,
  output logic          inv_req_ready,
  input  logic [19:0]   inv_req_pasid,
  output logic          inv_ack_valid,
  input  logic          inv_ack_ready,
  output logic [19:0]   inv_ack_pasid,

  // South edge, register port
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // Clocks, resets and test
  input  logic          core_clk,
  input  logic          reg_clk,
  input  logic          core_rst_n,
  input  logic          reg_rst_n,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // Resets
  logic core_reset_n;
  logic core_reset_q;
  logic reg_reset_n;

  wou_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  wou_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_reset_n)
  );

  // Feed the wide synchronous reset from one more register, so the synchronizer drives only the port gates.
  // This register keeps its start value until the first edge, so the unit assertions also wait for the
  // synchronizer output, which core_rst_n clears at once.
  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset_n;
  end

  // Drop ready and valid outputs as soon as reset is asserted
  logic tl_ready_q;
  logic inv_req_ready_q;
  logic inv_ack_valid_q;
  logic mesh_valid_q;
  logic wlk_req_valid_q;
  logic wlk_rsp_ready_q;

  assign tl_ready      = tl_ready_q & core_reset_n;
  assign inv_req_ready = inv_req_ready_q & core_reset_n;
  assign inv_ack_valid = inv_ack_valid_q & core_reset_n;
  assign mesh_valid    = mesh_valid_q & core_reset_n;
  assign wlk_req_valid = wlk_req_valid_q & core_reset_n;
  assign wlk_rsp_ready = wlk_rsp_ready_q & core_reset_n;

  // The chains are stitched in the flow
  assign scan_out = 16'd0;

  // Stage I
  logic                                   stage_valid;
  logic                                   stage_invalidation;
  logic                                   stage_last;
  logic [PASID_BITS-1:0]                  stage_pasid;
  logic [63:0]                            stage_addr;
  logic [31:0]                            stage_be;
  logic [255:0]                           stage_data;
  logic                                   stage_advance;
  logic                                   invalidation_busy;
  logic                                   invalidation_done;
  logic [2:0]                             slot_room;
  logic                                   slots_in_flight;
  logic [1:0]                             entries_in_flight;

  // C1 to the buffer
  logic                                   beat_store;
  logic                                   beat_take_line;
  logic                                   beat_half;
  logic [LINE_BITS-1:0]                   beat_line;
  logic                                   beat_new_head;
  logic                                   link_valid;
  logic [LINE_BITS-1:0]                   link_previous;
  logic                                   line_available;
  logic [LINE_BITS-1:0]                   line_candidate;
  logic [7:0]                             free_lines;

  // C2 and C3 records
  logic                                   c2_valid;
  logic                                   c2_first;
  logic                                   c2_half;
  logic                                   c2_last;
  logic                                   c2_bind;
  logic [SLOT_BITS-1:0]                   c2_slot;
  logic [LINE_BITS-1:0]                   c2_line;
  logic [63:0]                            c2_addr;
  logic [PASID_BITS-1:0]                  c2_pasid;
  logic [EPOCH_BITS-1:0]                  c2_epoch;
  logic                                   c3_valid;
  logic                                   c3_first;
  logic                                   c3_last;
  logic [SLOT_BITS-1:0]                   c3_slot;
  logic [LINE_BITS-1:0]                   c3_line;
  logic [63:0]                            c3_addr;
  logic [PASID_BITS-1:0]                  c3_pasid;
  logic [EPOCH_BITS-1:0]                  c3_epoch;
  logic                                   c3_hit;
  logic [PPN_BITS-1:0]                    c3_ppn;
  logic [ENTRY_BITS-1:0]                  c3_entry;
  logic                                   c3_resolved;
  logic                                   c3_fault;
  logic                                   c3_join;

  // Translation cache control
  logic                                   tlb_busy;
  logic                                   clearing;
  logic                                   sweeping;
  logic                                   flush_request;
  logic                                   wrap_flush;
  logic                                   fill_valid;
  logic [VPN_BITS-1:0]                    fill_vpn;
  logic [7:0]                             fill_pasid;
  logic [SLOT_BITS-1:0]                   fill_slot;
  logic [EPOCH_BITS-1:0]                  fill_epoch;
  logic [PPN_BITS-1:0]                    fill_ppn;

  // PASID tag reads
  logic                                   tag_read_valid;
  logic [SLOT_BITS-1:0]                   tag_read_slot;
  logic                                   tag_read_ready;
  logic [PASID_BITS-1:0]                  tag_read_pasid;

  // Epochs, miss entries and responses
  logic                                   epoch_change_valid;
  logic [SLOT_BITS-1:0]                   epoch_change_slot;
  logic [ENTRY_BITS:0]                    free_entries;
  logic [NUM_SLOTS-1:0]                   slot_has_entry;
  logic                                   response_valid;
  logic [ENTRY_BITS-1:0]                  response_entry;
  logic                                   response_fault;
  logic [SLOT_BITS-1:0]                   response_slot;
  logic [NUM_MISSES-1:0][PPN_BITS-1:0]    entry_ppn;
  logic [NUM_MISSES-1:0][PASID_BITS-1:0]  entry_pasid;
  logic [NUM_MISSES-1:0][VPN_BITS-1:0]    entry_vpn;

  // Teardown
  logic                                   teardown_start;
  logic                                   teardown_matched;
  logic                                   teardown_held;
  logic [SLOT_BITS-1:0]                   teardown_slot;
  logic [LINE_BITS-1:0]                   teardown_tail;
  logic [PASID_BITS-1:0]                  teardown_pasid;
  logic                                   teardown_done;
  logic [SLOT_BITS-1:0]                   teardown_done_slot;

  // Drain
  logic [NUM_SLOTS-1:0]                   head_ready;
  logic [NUM_SLOTS-1:0][LINE_BITS-1:0]    head_line;
  logic [NUM_SLOTS-1:0]                   pick_onehot;
  logic                                   pop_valid;
  logic [SLOT_BITS-1:0]                   pop_slot;
  logic [LINE_BITS-1:0]                   pop_line;
  logic                                   pop_last;
  logic [LINE_BITS-1:0]                   pop_next_line;
  logic                                   pop_next_ready;
  logic                                   ready_set_c3;
  logic [SLOT_BITS-1:0]                   ready_set_c3_slot;
  logic                                   ready_set_response;
  logic [SLOT_BITS-1:0]                   ready_set_response_slot;
  logic                                   ready_set_join;
  logic [SLOT_BITS-1:0]                   ready_set_join_slot;
  logic [NUM_LINES-1:0]                   drain_line;
  logic [1:0]                             drain_halves;
  logic                                   drain_faulted;
  logic                                   read_valid;
  logic [LINE_BITS-1:0]                   read_line;
  logic [255:0]                           read_low;
  logic [255:0]                           read_high;
  logic [63:0]                            read_head0;
  logic [63:0]                            read_head1;
  logic                                   leave_valid;
  logic [LINE_BITS-1:0]                   leave_line;
  logic [SLOT_BITS-1:0]                   leave_slot;
  logic                                   leave_entry_valid;
  logic [ENTRY_BITS-1:0]                  leave_entry;
  logic [4:0]                             credits;

  // Registers
  logic                                   event_write;
  logic                                   event_flit;
  logic                                   event_miss;
  logic                                   event_walk;
  logic                                   event_fault;
  logic                                   event_inv_ack;
  logic                                   event_beat_error;
  logic [PASID_BITS-1:0]                  event_fault_pasid;
  logic [57:0]                            event_fault_line;
  logic [6:0]                             bound_slots;
  logic [5:0]                             slot_index;
  logic [1:0]                             slot_state;
  logic [7:0]                             slot_lines;
  logic [PASID_BITS-1:0]                  slot_pasid;

  wou_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_reset_q),
    .reset_released     (core_reset_n),
    .tl_valid           (tl_valid),
    .tl_ready           (tl_ready_q),
    .tl_last            (tl_last),
    .tl_pasid           (tl_pasid),
    .tl_addr            (tl_addr),
    .tl_be              (tl_be),
    .tl_data            (tl_data),
    .inv_req_valid      (inv_req_valid),
    .inv_req_ready      (inv_req_ready_q),
    .inv_req_pasid      (inv_req_pasid),
    .hold_writes        (sweeping),
    .free_lines         (free_lines),
    .free_entries       (free_entries),
    .entries_in_flight  (entries_in_flight),
    .slot_room          (slot_room),
    .slots_in_flight    (slots_in_flight),
    .hold_invalidations (clearing),
    .invalidation_done  (invalidation_done),
    .invalidation_busy  (invalidation_busy),
    .stage_valid        (stage_valid),
    .stage_invalidation (stage_invalidation),
    .stage_last         (stage_last),
    .stage_pasid        (stage_pasid),
    .stage_addr         (stage_addr),
    .stage_be           (stage_be),
    .stage_data         (stage_data),
    .stage_advance      (stage_advance)
  );

  wou_context #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_context (
    .clk                     (core_clk),
    .rst_n                   (core_reset_q),
    .reset_released          (core_reset_n),
    .scan_en                 (scan_en),
    .stage_valid             (stage_valid),
    .stage_invalidation      (stage_invalidation),
    .stage_last              (stage_last),
    .stage_pasid             (stage_pasid),
    .stage_addr              (stage_addr),
    .stage_advance           (stage_advance),
    .slot_room               (slot_room),
    .slots_in_flight         (slots_in_flight),
    .entries_in_flight       (entries_in_flight),
    .tlb_busy                (tlb_busy),
    .clearing                (clearing),
    .line_available          (line_available),
    .line_candidate          (line_candidate),
    .free_entries            (free_entries),
    .c3_first                (c3_first),
    .beat_store              (beat_store),
    .beat_take_line          (beat_take_line),
    .beat_half               (beat_half),
    .beat_line               (beat_line),
    .beat_new_head           (beat_new_head),
    .link_valid              (link_valid),
    .link_previous           (link_previous),
    .c2_valid                (c2_valid),
    .c2_first                (c2_first),
    .c2_half                 (c2_half),
    .c2_last                 (c2_last),
    .c2_bind                 (c2_bind),
    .c2_slot                 (c2_slot),
    .c2_line                 (c2_line),
    .c2_addr                 (c2_addr),
    .c2_pasid                (c2_pasid),
    .c2_epoch                (c2_epoch),
    .tag_read_valid          (tag_read_valid),
    .tag_read_slot           (tag_read_slot),
    .tag_read_ready          (tag_read_ready),
    .tag_read_pasid          (tag_read_pasid),
    .epoch_change_valid      (epoch_change_valid),
    .epoch_change_slot       (epoch_change_slot),
    .wrap_flush              (wrap_flush),
    .teardown_start          (teardown_start),
    .teardown_matched        (teardown_matched),
    .teardown_held           (teardown_held),
    .teardown_slot           (teardown_slot),
    .teardown_tail           (teardown_tail),
    .teardown_pasid          (teardown_pasid),
    .teardown_done           (teardown_done),
    .teardown_done_slot      (teardown_done_slot),
    .head_ready              (head_ready),
    .head_line               (head_line),
    .pick_onehot             (pick_onehot),
    .pop_valid               (pop_valid),
    .pop_slot                (pop_slot),
    .pop_last                (pop_last),
    .pop_next_line           (pop_next_line),
    .pop_next_ready          (pop_next_ready),
    .ready_set_c3            (ready_set_c3),
    .ready_set_c3_slot       (ready_set_c3_slot),
    .ready_set_response      (ready_set_response),
    .ready_set_response_slot (ready_set_response_slot),
    .ready_set_join          (ready_set_join),
    .ready_set_join_slot     (ready_set_join_slot),
    .leave_valid             (leave_valid),
    .leave_slot              (leave_slot),
    .slot_has_entry          (slot_has_entry),
    .event_write             (event_write),
    .event_beat_error        (event_beat_error),
    .bound_slots             (bound_slots),
    .slot_index              (slot_index),
    .slot_state              (slot_state),
    .slot_lines              (slot_lines),
    .slot_pasid              (slot_pasid)
  );

  wou_tlb u_tlb (
    .clk           (core_clk),
    .rst_n         (core_reset_q),
    .lookup_valid  (stage_valid & !stage_invalidation),
    .scan_en       (scan_en),
    .lookup_page   (stage_addr[19:12]),
    .lookup_pasid  (stage_pasid[7:0]),
    .busy          (tlb_busy),
    .flush_request (flush_request),
    .wrap_flush    (wrap_flush),
    .clearing      (clearing),
    .sweeping      (sweeping),
    .fill_valid    (fill_valid),
    .fill_vpn      (fill_vpn),
    .fill_pasid    (fill_pasid),
    .fill_slot     (fill_slot),
    .fill_epoch    (fill_epoch),
    .fill_ppn      (fill_ppn),
    .c2_valid      (c2_valid),
    .c2_first      (c2_first),
    .c2_last       (c2_last),
    .c2_bind       (c2_bind),
    .c2_slot       (c2_slot),
    .c2_line       (c2_line),
    .c2_addr       (c2_addr),
    .c2_pasid      (c2_pasid),
    .c2_epoch      (c2_epoch),
    .c3_valid      (c3_valid),
    .c3_first      (c3_first),
    .c3_last       (c3_last),
    .c3_slot       (c3_slot),
    .c3_line       (c3_line),
    .c3_addr       (c3_addr),
    .c3_pasid      (c3_pasid),
    .c3_epoch      (c3_epoch),
    .c3_hit        (c3_hit),
    .c3_ppn        (c3_ppn)
  );

  wou_miss #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_miss (
    .clk                (core_clk),
    .rst_n              (core_reset_q),
    .reset_released     (core_reset_n),
    .scan_en            (scan_en),
    .clearing           (clearing),
    .c3_valid           (c3_valid),
    .c3_first           (c3_first),
    .c3_hit             (c3_hit),
    .c3_slot            (c3_slot),
    .c3_epoch           (c3_epoch),
    .c3_pasid           (c3_pasid),
    .c3_vpn             (c3_addr[63:12]),
    .c3_entry           (c3_entry),
    .c3_resolved        (c3_resolved),
    .c3_fault           (c3_fault),
    .c3_join            (c3_join),
    .epoch_change_valid (epoch_change_valid),
    .epoch_change_slot  (epoch_change_slot),
    .leave_valid        (leave_valid),
    .leave_entry_valid  (leave_entry_valid),
    .leave_entry        (leave_entry),
    .response_valid     (response_valid),
    .response_entry     (response_entry),
    .response_fault     (response_fault),
    .response_slot      (response_slot),
    .fill_valid         (fill_valid),
    .fill_vpn           (fill_vpn),
    .fill_pasid         (fill_pasid),
    .fill_slot          (fill_slot),
    .fill_epoch         (fill_epoch),
    .fill_ppn           (fill_ppn),
    .tag_read_valid     (tag_read_valid),
    .tag_read_slot      (tag_read_slot),
    .tag_read_ready     (tag_read_ready),
    .tag_read_pasid     (tag_read_pasid),
    .wlk_req_valid      (wlk_req_valid_q),
    .wlk_req_ready      (wlk_req_ready),
    .wlk_req_tag        (wlk_req_tag),
    .wlk_req_pasid      (wlk_req_pasid),
    .wlk_req_vpn        (wlk_req_vpn),
    .wlk_req_did        (wlk_req_did),
    .wlk_req_did_valid  (wlk_req_did_valid),
    .wlk_rsp_valid      (wlk_rsp_valid),
    .wlk_rsp_ready      (wlk_rsp_ready_q),
    .wlk_rsp_tag        (wlk_rsp_tag),
    .wlk_rsp_ppn        (wlk_rsp_ppn),
    .wlk_rsp_did        (wlk_rsp_did),
    .wlk_rsp_fault      (wlk_rsp_fault),
    .entry_ppn          (entry_ppn),
    .entry_pasid        (entry_pasid),
    .entry_vpn          (entry_vpn),
    .free_entries       (free_entries),
    .slot_has_entry     (slot_has_entry),
    .event_miss         (event_miss),
    .event_walk         (event_walk)
  );

  wou_buffer u_buffer (
    .clk                     (core_clk),
    .rst_n                   (core_reset_q),
    .reset_released          (core_reset_n),
    .beat_store              (beat_store),
    .beat_take_line          (beat_take_line),
    .beat_half               (beat_half),
    .beat_line               (beat_line),
    .beat_new_head           (beat_new_head),
    .beat_be                 (stage_be),
    .beat_data               (stage_data),
    .link_valid              (link_valid),
    .link_previous           (link_previous),
    .line_available          (line_available),
    .line_candidate          (line_candidate),
    .free_lines              (free_lines),
    .c2_valid                (c2_valid),
    .c2_first                (c2_first),
    .c2_half                 (c2_half),
    .c2_line                 (c2_line),
    .c3_valid                (c3_valid),
    .c3_first                (c3_first),
    .c3_last                 (c3_last),
    .c3_slot                 (c3_slot),
    .c3_line                 (c3_line),
    .c3_offset               (c3_addr[11:0]),
    .c3_hit                  (c3_hit),
    .c3_ppn                  (c3_ppn),
    .c3_entry                (c3_entry),
    .c3_resolved             (c3_resolved),
    .c3_fault                (c3_fault),
    .c3_join                 (c3_join),
    .response_valid          (response_valid),
    .response_entry          (response_entry),
    .response_fault          (response_fault),
    .response_slot           (response_slot),
    .ready_set_c3            (ready_set_c3),
    .ready_set_c3_slot       (ready_set_c3_slot),
    .ready_set_response      (ready_set_response),
    .ready_set_response_slot (ready_set_response_slot),
    .ready_set_join          (ready_set_join),
    .ready_set_join_slot     (ready_set_join_slot),
    .pop_valid               (pop_valid),
    .pop_line                (pop_line),
    .pop_last                (pop_last),
    .pop_next_line           (pop_next_line),
    .pop_next_ready          (pop_next_ready),
    .drain_line              (drain_line),
    .drain_halves            (drain_halves),
    .drain_faulted           (drain_faulted),
    .read_valid              (read_valid),
    .read_line               (read_line),
    .read_low                (read_low),
    .read_high               (read_high),
    .read_head0              (read_head0),
    .read_head1              (read_head1),
    .leave_valid             (leave_valid),
    .leave_line              (leave_line)
  );

  wou_drain #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_drain (
    .clk               (core_clk),
    .rst_n             (core_reset_q),
    .reset_released    (core_reset_n),
    .scan_en           (scan_en),
    .head_ready        (head_ready),
    .head_line         (head_line),
    .pick_onehot       (pick_onehot),
    .pop_valid         (pop_valid),
    .pop_slot          (pop_slot),
    .pop_line          (pop_line),
    .drain_line        (drain_line),
    .drain_halves      (drain_halves),
    .drain_faulted     (drain_faulted),
    .read_valid        (read_valid),
    .read_line         (read_line),
    .read_low          (read_low),
    .read_high         (read_high),
    .read_head0        (read_head0),
    .read_head1        (read_head1),
    .entry_ppn         (entry_ppn),
    .entry_pasid       (entry_pasid),
    .entry_vpn         (entry_vpn),
    .mesh_valid        (mesh_valid_q),
    .mesh_last         (mesh_last),
    .mesh_addr         (mesh_addr),
    .mesh_be           (mesh_be),
    .mesh_data         (mesh_data),
    .mesh_credit       (mesh_credit),
    .leave_valid       (leave_valid),
    .leave_line        (leave_line),
    .leave_slot        (leave_slot),
    .leave_entry_valid (leave_entry_valid),
    .leave_entry       (leave_entry),
    .event_flit        (event_flit),
    .event_fault       (event_fault),
    .event_fault_pasid (event_fault_pasid),
    .event_fault_line  (event_fault_line),
    .credits           (credits)
  );

  wou_teardown u_teardown (
    .clk           (core_clk),
    .rst_n         (core_reset_q),
    .reset_released (core_reset_n),
    .start         (teardown_start),
    .start_matched (teardown_matched),
    .start_held    (teardown_held),
    .start_slot    (teardown_slot),
    .start_tail    (teardown_tail),
    .start_pasid   (teardown_pasid),
    .leave_valid   (leave_valid),
    .leave_line    (leave_line),
    .inv_ack_valid (inv_ack_valid_q),
    .inv_ack_ready (inv_ack_ready),
    .inv_ack_pasid (inv_ack_pasid),
    .done          (invalidation_done),
    .done_teardown (teardown_done),
    .done_slot     (teardown_done_slot),
    .event_inv_ack (event_inv_ack)
  );

  wou_regs #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_regs (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_reset_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_q),
    .core_released      (core_reset_n),
    .flush_request      (flush_request),
    .status_ready       (!clearing),
    .status_sweep       (sweeping),
    .status_inv_busy    (invalidation_busy),
    .status_free_lines  (free_lines),
    .status_bound_slots (bound_slots),
    .status_credits     (credits),
    .event_write        (event_write),
    .event_flit         (event_flit),
    .event_miss         (event_miss),
    .event_walk         (event_walk),
    .event_fault        (event_fault),
    .event_inv_ack      (event_inv_ack),
    .event_beat_error   (event_beat_error),
    .event_fault_pasid  (event_fault_pasid),
    .event_fault_line   (event_fault_line),
    .slot_index         (slot_index),
    .slot_state         (slot_state),
    .slot_lines         (slot_lines),
    .slot_pasid         (slot_pasid)
  );

endmodule
