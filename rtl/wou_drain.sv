// Drain to the mesh
module wou_drain
  import wou_pkg::*;
#(
  parameter int NUM_SLOTS = 64
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   reset_released,
  input  logic                                   scan_en,

  // Slot heads
  input  logic [NUM_SLOTS-1:0]                   head_ready,
  input  logic [NUM_SLOTS-1:0][LINE_BITS-1:0]    head_line,
  output logic [NUM_SLOTS-1:0]                   pick_onehot,

  // Pop of the picked head, the cycle after the pick
  output logic                                   pop_valid,
  output logic [SLOT_BITS-1:0]                   pop_slot,
  output logic [LINE_BITS-1:0]                   pop_line,

  // Buffer reads
  output logic [NUM_LINES-1:0]                   drain_line,
  input  logic [1:0]                             drain_halves,
  input  logic                                   drain_faulted,
  output logic                                   read_valid,
  output logic [LINE_BITS-1:0]                   read_line,
  input  logic [255:0]                           read_low,
  input  logic [255:0]                           read_high,
  input  logic [63:0]                            read_head0,
  input  logic [63:0]                            read_head1,

  // Miss entries
  input  logic [NUM_MISSES-1:0][PPN_BITS-1:0]    entry_ppn,
  input  logic [NUM_MISSES-1:0][PASID_BITS-1:0]  entry_pasid,
  input  logic [NUM_MISSES-1:0][VPN_BITS-1:0]    entry_vpn,

  // Mesh
  output logic                                   mesh_valid,
  output logic                                   mesh_last,
  output logic [51:0]                            mesh_addr,
  output logic [31:0]                            mesh_be,
  output logic [255:0]                           mesh_data,
  input  logic                                   mesh_credit,

  // Lines that have left
  output logic                                   leave_valid,
  output logic [LINE_BITS-1:0]                   leave_line,
  output logic [SLOT_BITS-1:0]                   leave_slot,
  output logic                                   leave_entry_valid,
  output logic [ENTRY_BITS-1:0]                  leave_entry,

  output logic                                   event_flit,
  output logic                                   event_fault,
  output logic [PASID_BITS-1:0]                  event_fault_pasid,
  output logic [57:0]                            event_fault_line,
  output logic [4:0]                             credits
);

  // Picked line
  logic                        picked_valid;
  logic                        picked_new;
  logic                        picked_step;
  logic [SLOT_BITS-1:0]        picked_slot;
  logic [LINE_BITS-1:0]        picked_line;
  logic [NUM_LINES-1:0]        picked_onehot;
  logic [NUM_SLOTS-1:0]        above_last;

  // Read in flight
  logic                        flight_valid;
  logic                        flight_retire;
  logic                        flight_half;
  logic                        flight_last;
  logic [SLOT_BITS-1:0]        flight_slot;
  logic [LINE_BITS-1:0]        flight_line;

  logic                        credit_in;
  logic                        mesh_valid_q;
  logic                        retire;
  logic                        half;
  logic                        last_half;
  logic                        issue;
  logic                        flit_issue;
  logic                        done;
  logic                        available;
  logic [NUM_SLOTS-1:0]        upper;
  logic [NUM_SLOTS-1:0]        upper_first;
  logic [NUM_SLOTS-1:0]        any_first;
  logic [NUM_SLOTS-1:0]        choice;
  logic                        choice_valid;
  logic [SLOT_BITS-1:0]        choice_index;
  logic [LINE_BITS-1:0]        choice_line;
  logic [NUM_SLOTS-1:0]        choice_above;

  // Send the picked line half by half, or retire it when faulted
  assign drain_line = picked_onehot;
  assign retire     = picked_valid & drain_faulted;
  assign half       = picked_step | !drain_halves[0];
  assign last_half  = picked_step | (drain_halves != 2'b11);
  assign issue      = picked_valid & (credits != '0);
  assign flit_issue = issue & !retire;
  assign done       = issue & (retire | last_half);
  assign available  = !picked_valid | done;

  // Round robin over the ready heads, starting after the last pick
  assign upper = head_ready & above_last;

  always_comb begin
    logic seen_upper;
    logic seen_any;
    seen_upper = 1'b0;
    seen_any   = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      upper_first[s] = upper[s] & !seen_upper;
      any_first[s]   = head_ready[s] & !seen_any;
      seen_upper     = seen_upper | upper[s];
      seen_any       = seen_any | head_ready[s];
    end
  end

  assign choice       = (|upper) ? upper_first : any_first;
  assign choice_valid = available & (|head_ready);
  assign pick_onehot  = choice_valid ? choice : '0;

  always_comb begin
    logic seen;
    choice_index = '0;
    choice_line  = '0;
    seen         = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      choice_above[s] = seen;
      if (choice[s]) begin
        choice_index = choice_index | SLOT_BITS'(s);
        choice_line  = choice_line | head_line[s];
      end
      seen = seen | choice[s];
    end
  end

  // Pick register (C4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      picked_new   <= 1'b0;
      picked_step  <= 1'b0;
      above_last   <= '0;
    end else begin
      picked_new <= choice_valid;
      if (choice_valid) begin
        picked_valid <= 1'b1;
        picked_step  <= 1'b0;
        above_last   <= choice_above;
      end else if (done) begin
        picked_valid <= 1'b0;
        picked_step  <= 1'b0;
      end else if (issue) begin
        picked_step <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      picked_slot <= choice_index;
      picked_line <= choice_line;
      for (int l = 0; l < NUM_LINES; l++) begin
        picked_onehot[l] <= (choice_line == LINE_BITS'(l));
      end
    end
  end

  assign pop_valid = picked_new;
  assign pop_slot  = picked_slot;
  assign pop_line  = picked_line;

  // Read both halves and both headers at the first step (C5); the memories hold them for the second flit,
  // so the read enables wait on no line lookup. A faulted line waits for a credit like any other.
  assign read_valid = issue & !picked_step;
  assign read_line  = picked_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid  <= 1'b0;
      flight_retire <= 1'b0;
      flight_half   <= 1'b0;
      flight_last   <= 1'b0;
    end else begin
      flight_valid <= issue;
      if (issue) begin
        flight_retire <= retire;
        flight_half   <= half;
        flight_last   <= done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight_slot   <= picked_slot;
      flight_line   <= picked_line;
    end
  end

  // Assemble the flit from the memory outputs (C6)
  logic                    head_hit;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [PPN_BITS-1:0]     flit_ppn;
  logic                    flit_load;
  logic                    flit_clk;

  assign head_hit   = read_head0[HEAD_HIT];
  assign head_entry = read_head0[HEAD_ENTRY_LSB +: ENTRY_BITS];
  assign flit_ppn   = head_hit ? read_head0[HEAD_PPN_LSB +: PPN_BITS] : entry_ppn[head_entry];
  assign flit_load  = flight_valid & !flight_retire;

  wou_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_load),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    mesh_addr <= {flit_ppn, read_head0[11:6], flight_half, 5'd0};
    mesh_be   <= flight_half ? read_head1[63:32] : read_head1[31:0];
    mesh_data <= flight_half ? read_high : read_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_valid_q <= 1'b0;
      mesh_last    <= 1'b0;
    end else begin
      mesh_valid_q <= flit_load;
      mesh_last    <= flit_load & flight_last;
    end
  end

  assign mesh_valid = mesh_valid_q;
  assign event_flit = mesh_valid_q;

  // Report the line as left with its last flit or its retirement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_valid <= 1'b0;
      event_fault <= 1'b0;
    end else begin
      leave_valid <= flight_valid & flight_last;
      event_fault <= flight_valid & flight_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid & flight_last) begin
      leave_line        <= flight_line;
      leave_slot        <= flight_slot;
      leave_entry_valid <= !head_hit;
      leave_entry       <= head_entry;
    end
    if (flight_valid & flight_retire) begin
      event_fault_pasid <= entry_pasid[head_entry];
      event_fault_line  <= {entry_vpn[head_entry], read_head0[11:6]};
    end
  end

  // Count mesh credits, dropping one returned at the maximum
  logic [5:0] credit_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= mesh_credit;
    end
  end

  assign credit_sum = {1'b0, credits} + {5'd0, credit_in} - {5'd0, flit_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(MESH_CREDITS);
    end else if (credit_sum > 6'(MESH_CREDITS)) begin
      credits <= 5'(MESH_CREDITS);
    end else begin
      credits <= credit_sum[4:0];
    end
  end

  // A flit is issued only with a credit, and a faulted line never reaches the mesh
  always_ff @(posedge clk) begin
    if (rst_n && reset_released) begin
      assert (!(flit_issue && credits == '0));
      assert ($onehot0(pick_onehot));
    end
  end

endmodule
