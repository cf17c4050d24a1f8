// Miss entries and walker port
module wou_miss
  import wou_pkg::*;
#(
  parameter int NUM_SLOTS = 64
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   reset_released,
  input  logic                                   scan_en,
  input  logic                                   clearing,

  // C3 record
  input  logic                                   c3_valid,
  input  logic                                   c3_first,
  input  logic                                   c3_hit,
  input  logic [SLOT_BITS-1:0]                   c3_slot,
  input  logic [EPOCH_BITS-1:0]                  c3_epoch,
  input  logic [PASID_BITS-1:0]                  c3_pasid,
  input  logic [VPN_BITS-1:0]                    c3_vpn,
  output logic [ENTRY_BITS-1:0]                  c3_entry,
  output logic                                   c3_resolved,
  output logic                                   c3_fault,
  output logic                                   c3_join,

  // Epoch increments
  input  logic                                   epoch_change_valid,
  input  logic [SLOT_BITS-1:0]                   epoch_change_slot,

  // Lines that leave
  input  logic                                   leave_valid,
  input  logic                                   leave_entry_valid,
  input  logic [ENTRY_BITS-1:0]                  leave_entry,

  // Response to the waiting lines
  output logic                                   response_valid,
  output logic [ENTRY_BITS-1:0]                  response_entry,
  output logic                                   response_fault,
  output logic [SLOT_BITS-1:0]                   response_slot,

  // Fill of the translation cache
  output logic                                   fill_valid,
  output logic [VPN_BITS-1:0]                    fill_vpn,
  output logic [7:0]                             fill_pasid,
  output logic [SLOT_BITS-1:0]                   fill_slot,
  output logic [EPOCH_BITS-1:0]                  fill_epoch,
  output logic [PPN_BITS-1:0]                    fill_ppn,

  // PASID tag of a slot
  output logic                                   tag_read_valid,
  output logic [SLOT_BITS-1:0]                   tag_read_slot,
  input  logic                                   tag_read_ready,
  input  logic [PASID_BITS-1:0]                  tag_read_pasid,

  // Walker
  output logic                                   wlk_req_valid,
  input  logic                                   wlk_req_ready,
  output logic [2:0]                             wlk_req_tag,
  output logic [19:0]                            wlk_req_pasid,
  output logic [51:0]                            wlk_req_vpn,
  output logic [15:0]                            wlk_req_did,
  output logic                                   wlk_req_did_valid,
  input  logic                                   wlk_rsp_valid,
  output logic                                   wlk_rsp_ready,
  input  logic [2:0]                             wlk_rsp_tag,
  input  logic [39:0]                            wlk_rsp_ppn,
  input  logic [15:0]                            wlk_rsp_did,
  input  logic                                   wlk_rsp_fault,

  // Entry fields for the drain
  output logic [NUM_MISSES-1:0][PPN_BITS-1:0]    entry_ppn,
  output logic [NUM_MISSES-1:0][PASID_BITS-1:0]  entry_pasid,
  output logic [NUM_MISSES-1:0][VPN_BITS-1:0]    entry_vpn,
  output logic [ENTRY_BITS:0]                    free_entries,
  output logic [NUM_SLOTS-1:0]                   slot_has_entry,

  output logic                                   event_miss,
  output logic                                   event_walk
);

  // Entry state
  logic [NUM_MISSES-1:0]                   valid;
  logic [NUM_MISSES-1:0]                   need_request;
  logic [NUM_MISSES-1:0]                   requested;
  logic [NUM_MISSES-1:0]                   responded;
  logic [NUM_MISSES-1:0]                   fault;
  logic [NUM_MISSES-1:0]                   stale;
  logic [NUM_MISSES-1:0][SLOT_BITS-1:0]    slot;
  logic [NUM_MISSES-1:0][EPOCH_BITS-1:0]   epoch;
  logic [NUM_MISSES-1:0][7:0]              lines;

  // C3 decisions
  logic                                    miss;
  logic [NUM_MISSES-1:0]                   join_match;
  logic                                    join_found;
  logic [NUM_MISSES-1:0]                   allocate_onehot;
  logic [NUM_MISSES-1:0]                   add_onehot;
  logic [NUM_MISSES-1:0]                   leave_onehot;
  logic [NUM_MISSES-1:0]                   respond_onehot;
  logic [NUM_MISSES-1:0]                   change_hits;
  logic                                    c3_stale;

  // Response register
  logic                                    response_full;
  logic [ENTRY_BITS-1:0]                   response_tag;
  logic [PPN_BITS-1:0]                     response_ppn;
  logic [DID_BITS-1:0]                     response_did;
  logic                                    response_fault_bit;
  logic                                    response_known;
  logic                                    response_stale;
  logic                                    wlk_rsp_ready_q;

  // Domain memory and request
  logic [NUM_SLOTS-1:0]                    domain_valid;
  logic                                    domain_pending;
  logic [SLOT_BITS-1:0]                    domain_slot;
  logic [DID_BITS-1:0]                     domain_did;
  logic                                    domain_drop;
  logic                                    domain_write;
  logic [SLOT_BITS-1:0]                    domain_sweep;
  logic                                    domain_enable;
  logic                                    domain_write_enable;
  logic [SLOT_BITS-1:0]                    domain_address;
  logic [20:0]                             domain_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]                             domain_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                    request_reading;
  logic                                    request_valid;
  logic                                    request_start;
  logic [ENTRY_BITS-1:0]                   request_entry;
  logic [ENTRY_BITS-1:0]                   request_choice;
  logic                                    request_any;
  logic                                    request_taken;

  // Mark entries of a slot whose epoch moved on
  always_comb begin
    for (int e = 0; e < NUM_MISSES; e++) begin
      change_hits[e] = epoch_change_valid & (slot[e] == epoch_change_slot);
    end
  end

  assign c3_stale = epoch_change_valid & (epoch_change_slot == c3_slot);

  // Join an entry of the same slot, epoch and page, or take a free one
  assign miss = c3_valid & c3_first & !c3_hit;

  always_comb begin
    for (int e = 0; e < NUM_MISSES; e++) begin
      join_match[e] = valid[e]
                    & (slot[e] == c3_slot)
                    & (epoch[e] == c3_epoch)
                    & (entry_vpn[e] == c3_vpn);
    end
  end

  assign join_found = |join_match;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < NUM_MISSES; e++) begin
      allocate_onehot[e] = miss & !join_found & !valid[e] & !seen;
      seen               = seen | !valid[e];
    end
  end

  assign c3_join    = miss & join_found;
  assign add_onehot = miss ? (join_found ? join_match : allocate_onehot) : '0;

  always_comb begin
    c3_entry = '0;
    for (int e = 0; e < NUM_MISSES; e++) begin
      if (add_onehot[e]) begin
        c3_entry = c3_entry | ENTRY_BITS'(e);
      end
    end
  end

  // A join in the response's own cycle takes the response's result
  assign c3_resolved = |(add_onehot & (responded | respond_onehot));
  assign c3_fault    = |(add_onehot & ((responded & fault) | (respond_onehot & {NUM_MISSES{response_fault_bit}})));

  // Count free entries for the stage I budget
  always_comb begin
    free_entries = '0;
    for (int e = 0; e < NUM_MISSES; e++) begin
      free_entries = free_entries + {3'd0, !valid[e]};
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_MISSES; e++) begin
      leave_onehot[e] = leave_valid & leave_entry_valid & (leave_entry == ENTRY_BITS'(e));
    end
  end

  // Take a response into the edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_full <= 1'b0;
    end else begin
      response_full <= wlk_rsp_valid & wlk_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (wlk_rsp_valid & wlk_rsp_ready) begin
      response_tag       <= wlk_rsp_tag;
      response_ppn       <= wlk_rsp_ppn;
      response_did       <= wlk_rsp_did;
      response_fault_bit <= wlk_rsp_fault;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wlk_rsp_ready_q <= 1'b0;
    end else begin
      wlk_rsp_ready_q <= !clearing;
    end
  end

  assign wlk_rsp_ready = wlk_rsp_ready_q;

  // Ignore a response whose tag has no walk outstanding
  always_comb begin
    for (int e = 0; e < NUM_MISSES; e++) begin
      respond_onehot[e] = response_full & valid[e] & requested[e] & (response_tag == ENTRY_BITS'(e));
    end
  end

  assign response_known = |respond_onehot;
  assign response_stale = |(respond_onehot & (stale | change_hits));

  assign response_valid = response_known;
  assign response_entry = response_tag;
  assign response_fault = response_fault_bit;

  always_comb begin
    response_slot = '0;
    for (int e = 0; e < NUM_MISSES; e++) begin
      if (respond_onehot[e]) begin
        response_slot = slot[e];
      end
    end
  end

  // Count a line on its entry a cycle after C3; the join of this cycle alone holds the entry meanwhile
  logic [NUM_MISSES-1:0] added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added <= '0;
    end else begin
      added <= add_onehot;
    end
  end

  // Entry updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid        <= '0;
      need_request <= '0;
      requested    <= '0;
      responded    <= '0;
      fault        <= '0;
      stale        <= '0;
      lines        <= '0;
    end else begin
      for (int e = 0; e < NUM_MISSES; e++) begin
        logic [7:0] lines_next;
        lines_next = lines[e] + {7'd0, added[e]} - {7'd0, leave_onehot[e]};
        lines[e] <= lines_next;

        if (allocate_onehot[e]) begin
          valid[e]        <= 1'b1;
          need_request[e] <= 1'b1;
          requested[e]    <= 1'b0;
          responded[e]    <= 1'b0;
          fault[e]        <= 1'b0;
          stale[e]        <= c3_stale;
        end else begin
          if (change_hits[e]) begin
            stale[e] <= 1'b1;
          end
          if (request_taken & (request_entry == ENTRY_BITS'(e))) begin
            need_request[e] <= 1'b0;
            requested[e]    <= 1'b1;
          end
          if (respond_onehot[e]) begin
            requested[e] <= 1'b0;
            responded[e] <= 1'b1;
            fault[e]     <= response_fault_bit;
          end
          // Free a responded entry when its last line has left
          if (valid[e] & responded[e] & (lines_next == '0) & !add_onehot[e]) begin
            valid[e]     <= 1'b0;
            responded[e] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar e = 0; e < NUM_MISSES; e++) begin : g_entry
    logic                  key_clk;
    logic                  page_clk;
    logic [SLOT_BITS-1:0]  slot_q;
    logic [EPOCH_BITS-1:0] epoch_q;
    logic [PASID_BITS-1:0] pasid_q;
    logic [VPN_BITS-1:0]   vpn_q;
    logic [PPN_BITS-1:0]   ppn_q;

    wou_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (allocate_onehot[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      slot_q  <= c3_slot;
      epoch_q <= c3_epoch;
      pasid_q <= c3_pasid;
      vpn_q   <= c3_vpn;
    end

    assign slot[e]        = slot_q;
    assign epoch[e]       = epoch_q;
    assign entry_pasid[e] = pasid_q;
    assign entry_vpn[e]   = vpn_q;

    wou_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (respond_onehot[e]),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk) begin
      ppn_q <= response_ppn;
    end

    assign entry_ppn[e] = ppn_q;
  end

  // Flag slots that own an entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_has_entry <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        logic owned;
        owned = 1'b0;
        for (int e = 0; e < NUM_MISSES; e++) begin
          owned = owned | (valid[e] & (slot[e] == SLOT_BITS'(s)));
        end
        slot_has_entry[s] <= owned;
      end
    end
  end

  // Fill and record the domain only while the epoch is unchanged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid     <= 1'b0;
      domain_pending <= 1'b0;
    end else begin
      fill_valid     <= response_known & !response_fault_bit & !response_stale;
      domain_pending <= response_known & !response_fault_bit & !response_stale;
    end
  end

  always_ff @(posedge clk) begin
    if (response_known) begin
      fill_ppn    <= response_ppn;
      fill_slot   <= response_slot;
      domain_slot <= response_slot;
      domain_did  <= response_did;
      for (int e = 0; e < NUM_MISSES; e++) begin
        if (respond_onehot[e]) begin
          fill_vpn   <= entry_vpn[e];
          fill_pasid <= entry_pasid[e][7:0];
          fill_epoch <= epoch[e];
        end
      end
    end
  end

  // Drop a pending domain write when its slot's epoch moves on
  assign domain_drop  = domain_pending & epoch_change_valid & (epoch_change_slot == domain_slot);
  assign domain_write = domain_pending & !domain_drop & !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      domain_valid <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (epoch_change_valid & (epoch_change_slot == SLOT_BITS'(s))) begin
          domain_valid[s] <= 1'b0;
        end else if (domain_write & (domain_slot == SLOT_BITS'(s))) begin
          domain_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      domain_sweep <= '0;
    end else if (clearing & (domain_sweep != '1)) begin
      domain_sweep <= domain_sweep + 1'b1;
    end
  end

  // Choose the next entry to walk
  always_comb begin
    request_any    = 1'b0;
    request_choice = '0;
    for (int e = NUM_MISSES - 1; e >= 0; e--) begin
      if (need_request[e]) begin
        request_any    = 1'b1;
        request_choice = ENTRY_BITS'(e);
      end
    end
  end

  // The domain memory serves the sweep, then a response's write, and a request's read waits
  assign request_start  = request_any & !request_reading & !request_valid & !clearing & !domain_pending & tag_read_ready;
  assign tag_read_valid = request_start;
  assign tag_read_slot  = slot[request_choice];

  assign domain_enable       = clearing | domain_write | request_start;
  assign domain_write_enable = clearing | domain_write;
  assign domain_address      = clearing ? domain_sweep : (domain_write ? domain_slot : slot[request_choice]);
  assign domain_write_data   = clearing ? 21'd0 : {4'd0, 1'b1, domain_did};

  wou_sram_1rw_64x21 u_domain (
    .clk        (clk),
    .enable     (domain_enable),
    .write      (domain_write_enable),
    .address    (domain_address),
    .write_data (domain_write_data),
    .read_data  (domain_read_data)
  );

  // Walker request register
  assign request_taken = request_valid & wlk_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_reading <= 1'b0;
      request_valid   <= 1'b0;
      request_entry   <= '0;
    end else begin
      request_reading <= request_start;
      if (request_start) begin
        request_entry <= request_choice;
      end
      if (request_reading) begin
        request_valid <= 1'b1;
      end else if (request_taken) begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_reading) begin
      wlk_req_tag       <= request_entry;
      wlk_req_pasid     <= tag_read_pasid;
      wlk_req_vpn       <= entry_vpn[request_entry];
      wlk_req_did       <= domain_read_data[DID_BITS-1:0];
      wlk_req_did_valid <= domain_valid[slot[request_entry]]
                         & domain_read_data[DID_BITS]
                         & !(epoch_change_valid & (epoch_change_slot == slot[request_entry]));
    end
  end

  assign wlk_req_valid = request_valid;

  // Events for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_miss <= 1'b0;
      event_walk <= 1'b0;
    end else begin
      event_miss <= miss;
      event_walk <= request_taken;
    end
  end

  // Every miss finds an entry, because stage I keeps one for each first beat in flight
  always_ff @(posedge clk) begin
    if (rst_n && reset_released) begin
      assert (!(miss && !join_found && (allocate_onehot == '0)));
      assert ($onehot0(join_match));
      assert (!(request_reading && (tag_read_pasid != entry_pasid[request_entry])));
    end
  end

endmodule
