// Control outputs after reset, four-state
`timescale 1ns/1ps

module wou_xcheck_tb;

  logic         core_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         tl_valid;
  logic         tl_ready;
  logic         tl_last;
  logic [19:0]  tl_pasid;
  logic [63:0]  tl_addr;
  logic [31:0]  tl_be;
  logic [255:0] tl_data;
  logic         mesh_valid;
  logic         mesh_last;
  logic [51:0]  mesh_addr;
  logic [31:0]  mesh_be;
  logic [255:0] mesh_data;
  logic         mesh_credit;
  logic         wlk_req_valid;
  logic         wlk_req_ready;
  logic [2:0]   wlk_req_tag;
  logic [19:0]  wlk_req_pasid;
  logic [51:0]  wlk_req_vpn;
  logic [15:0]  wlk_req_did;
  logic         wlk_req_did_valid;
  logic         wlk_rsp_valid;
  logic         wlk_rsp_ready;
  logic [2:0]   wlk_rsp_tag;
  logic [39:0]  wlk_rsp_ppn;
  logic [15:0]  wlk_rsp_did;
  logic         wlk_rsp_fault;
  logic         inv_req_valid;
  logic         inv_req_ready;
  logic [19:0]  inv_req_pasid;
  logic         inv_ack_valid;
  logic         inv_ack_ready;
  logic [19:0]  inv_ack_pasid;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  wou dut (.*);

  string  which;
  int     failures;
  int     checks;
  bit     check_core;
  bit     check_reg;

  initial begin
    core_clk = 1'b0;
    #0.37;
    forever begin
      #0.5555;
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.93;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  // Check the control outputs of each domain that has been reset
  always @(posedge core_clk) begin
    if (check_core) begin
      checks++;
      if ((^{tl_ready, mesh_valid, mesh_last, wlk_req_valid, wlk_rsp_ready, inv_req_ready, inv_ack_valid}) === 1'bx) begin
        failures++;
        $error("%0t: core control output unknown: tl_ready %b mesh_valid %b mesh_last %b wlk_req_valid %b wlk_rsp_ready %b inv_req_ready %b inv_ack_valid %b",
               $time, tl_ready, mesh_valid, mesh_last, wlk_req_valid, wlk_rsp_ready, inv_req_ready, inv_ack_valid);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (check_reg) begin
      checks++;
      if ((^reg_ack) === 1'bx) begin
        failures++;
        $error("%0t: reg_ack unknown (%b)", $time, reg_ack);
      end
    end
  end

  initial begin
    failures = 0;
    checks = 0;
    check_core = 1'b0;
    check_reg = 1'b0;
    if (!$value$plusargs("reset=%s", which)) begin
      which = "both";
    end
    $display("four-state reset check, reset %s", which);

    // Hold every input at a known value
    tl_valid = 1'b0;
    tl_last = 1'b0;
    tl_pasid = '0;
    tl_addr = '0;
    tl_be = '0;
    tl_data = '0;
    mesh_credit = 1'b0;
    wlk_req_ready = 1'b0;
    wlk_rsp_valid = 1'b0;
    wlk_rsp_tag = '0;
    wlk_rsp_ppn = '0;
    wlk_rsp_did = '0;
    wlk_rsp_fault = 1'b0;
    inv_req_valid = 1'b0;
    inv_req_pasid = '0;
    inv_ack_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #3;

    // Assert the chosen resets at their minimum length
    if (which == "reg") begin
      core_rst_n = 1'b0;
      #(4 * 1.111 + 0.2);
      check_core = 1'b1;
      core_rst_n = 1'b1;
      #(60 * 1.111);
      reg_rst_n = 1'b0;
      #(4 * 5.0);
      check_reg = 1'b1;
      reg_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      if (which == "both") begin
        reg_rst_n = 1'b0;
      end
      #(4 * 1.111 + 0.2);
      check_core = 1'b1;
      if (which == "core") begin
        core_rst_n = 1'b1;
      end
      #(4 * 5.0 - 4 * 1.111);
      check_reg = which == "both";
      core_rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end

    // Stay idle through the reset sweep and beyond
    #(400 * 1.111);
    $display("%0d checks, %0d with an unknown control output", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
