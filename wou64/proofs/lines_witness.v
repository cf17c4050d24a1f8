// Witness bench for two lines in one edge

module lines_witness;

  localparam integer RELEASE = 3;
  localparam integer START   = 258;

  reg        clock;
  reg [9:0]  cycle;

  initial clock = 1'b0;
  initial cycle = 10'd0;

  // Toggle the clock at every step, and count its cycles
  always @($global_clock) begin
    clock <= !clock;
  end

  always @(posedge clock) begin
    if (cycle != 10'h3ff) begin
      cycle <= cycle + 10'd1;
    end
  end

  // Hold both resets for the first cycles, then leave the ports free once the sweep is near its end
  wire reset_n = (cycle >= RELEASE);
  wire live    = (cycle >= START);

  (* anyseq *) reg         tl_valid;
  (* anyseq *) reg         tl_last;
  (* anyseq *) reg [19:0]  tl_pasid;
  (* anyseq *) reg [63:0]  tl_addr;
  (* anyseq *) reg         wlk_req_ready;
  (* anyseq *) reg         wlk_rsp_valid;
  (* anyseq *) reg [2:0]   wlk_rsp_tag;
  (* anyseq *) reg         mesh_credit;

  // Answer every walk with a fault, so that no fill is written
  wou u_wou (
    .tl_valid      (live & tl_valid),
    .tl_ready      (),
    .tl_last       (live & tl_last),
    .tl_pasid      (live ? tl_pasid : 20'd0),
    .tl_addr       (live ? tl_addr : 64'd0),
    .tl_be         (32'hffff_ffff),
    .tl_data       (256'd0),
    .mesh_valid    (),
    .mesh_last     (),
    .mesh_addr     (),
    .mesh_be       (),
    .mesh_data     (),
    .mesh_credit   (live & mesh_credit),
    .wlk_req_valid (),
    .wlk_req_ready (live & wlk_req_ready),
    .wlk_req_tag   (),
    .wlk_req_pasid (),
    .wlk_req_vpn   (),
    .wlk_req_did   (),
    .wlk_req_did_valid (),
    .wlk_rsp_valid (live & wlk_rsp_valid),
    .wlk_rsp_ready (),
    .wlk_rsp_tag   (live ? wlk_rsp_tag : 3'd0),
    .wlk_rsp_ppn   (40'd0),
    .wlk_rsp_did   (16'd0),
    .wlk_rsp_fault (1'b1),
    .inv_req_valid (1'b0),
    .inv_req_ready (),
    .inv_req_pasid (20'd0),
    .inv_ack_valid (),
    .inv_ack_ready (1'b1),
    .inv_ack_pasid (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .core_clk      (clock),
    .reg_clk       (clock),
    .core_rst_n    (reset_n),
    .reg_rst_n     (reset_n),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

endmodule
