// Reset and the free searches

module reset_search_check (
  input wire         core_clk,
  input wire         core_rst_n,
  input wire         scan_en,
  input wire         core_reset_q,
  input wire         stage1,
  input wire         stage2,
  input wire [63:0]  active,
  input wire [63:0]  free_onehot,
  input wire [127:0] free,
  input wire [3:0]   tag_valid,
  input wire [1279:0] pasid,
  input wire          bind_fire,
  input wire [63:0]   bind_onehot
);

// Leave the body out for read_slang, which takes the bind
// The RTL's own assertions use SVA that read_slang can't take, so the design is read
// without assertions and this body is read apart, with its properties.
`ifndef BIND_ONLY

  reg         armed;
  reg         armed_q;
  reg         cleaned;
  reg [63:0]  active_before;
  reg [127:0] free_before;

  initial armed = 1'b0;
  initial armed_q = 1'b0;
  initial cleaned = 1'b0;

  // Arm on the first assertion of core_rst_n, and judge the edges after the next one
  // The start state is free, so it stands for any power-up state. An edge in the same step
  // as the assertion may still act on that state, and it is not judged.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b1;
    end else begin
      armed <= armed;
    end
  end

  always @(posedge core_clk) begin
    armed_q       <= armed;
    active_before <= active;
    free_before   <= free;
    if (armed && !core_reset_q) begin
      cleaned <= 1'b1;
    end
  end

  wire [127:0] free_set     = free & ~free_before;
  wire [127:0] free_cleared = ~free & free_before;

  // Assume scan_en low, as in function
  // SCAN_FREE leaves it free, to show that the assumption is applied.
`ifndef SCAN_FREE
  always @* begin
    assume (!scan_en);
  end
`endif

`ifndef WITNESS
`ifndef PASID
  // Synchronizer states after arming
  // Both stages are low until the next edge. After it the second stage is never high alone,
  // and the register behind it is never high while the first stage alone is.
  always @* begin
    if (armed) begin
      sync_order: assert (!(stage2 && !stage1));
      sync_release: assert (!(stage1 && !stage2 && core_reset_q));
      if (!armed_q) begin
        sync_armed: assert (!stage1 && !stage2);
      end
      if (stage2 && !core_reset_q) begin
        slots_reset: assert (active == 64'd0);
        lines_reset: assert (free == {128{1'b1}});
      end
    end
  end

  // Free slot after the first reset
  always @* begin
    if (armed_q && core_reset_q) begin
      cleaned_first: assert (cleaned);
    end
    if (cleaned) begin
      free_slot_single: assert ($onehot0(free_onehot));
    end
  end
`endif
`endif

`ifdef PASID
  // Sample each slot's PASID and gate enable at every edge
  // A register on core_clk takes the values of the step before the edge, which are the ones
  // that the gate's latch holds while the clock is high.
  reg          sampled;
  reg [1279:0] pasid_before;
  reg [63:0]   loading;
  wire [1279:0] loaded_bits;

  initial sampled = 1'b0;

  always @(posedge core_clk) begin
    sampled      <= 1'b1;
    pasid_before <= pasid;
    loading      <= bind_onehot & {64{bind_fire}};
  end

  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
      assign loaded_bits[slot*20 +: 20] = {20{loading[slot]}};
    end
  endgenerate

  // Change a PASID only at an edge that binds its slot
  always @* begin
    if (sampled) begin
      pasid_hold: assert (((pasid ^ pasid_before) & ~loaded_bits) == 1280'd0);
    end
  end
`endif

`ifdef ACTIVE
  // Several slots only under reset
  always @* begin
    if (armed_q && !$onehot0(active ^ active_before)) begin
      slots_under_reset: assert (!core_reset_q);
    end
  end
`endif

`ifdef LINES
  // One line taken, and several freed only under reset
  always @* begin
    if (armed_q) begin
      one_line_taken: assert ($onehot0(free_cleared));
    end
    if (armed_q && !$onehot0(free_set)) begin
      lines_under_reset: assert (!core_reset_q);
    end
  end
`endif

`ifdef WITNESS
  // Read every tag as invalid
  // The witness bench answers every walk with a fault, so no fill is written after the sweep.
  always @* begin
    assume (tag_valid == 4'd0);
  end

  // Refute two lines changing in one edge outside reset
  // Its counterexample is the trace of such an edge.
  always @* begin
    if (armed_q && core_reset_q) begin
      two_lines: assert ($onehot0(free ^ free_before));
    end
  end
`endif
`endif
endmodule

`ifdef BIND_ONLY
bind wou reset_search_check u_reset_search_check (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .scan_en       (scan_en),
  .core_reset_q  (core_reset_q),
  .stage1        (u_core_reset_sync.stage1),
  .stage2        (u_core_reset_sync.stage2),
  .active        (u_context.active),
  .free_onehot   (u_context.free_onehot),
  .free          (u_buffer.free),
  .tag_valid     ({u_tlb.tag_data[3][63], u_tlb.tag_data[2][63], u_tlb.tag_data[1][63], u_tlb.tag_data[0][63]}),
  .pasid         (u_context.pasid),
  .bind_fire     (u_context.bind_fire),
  .bind_onehot   (u_context.bind_onehot)
);
`endif
