// Write ordering unit testbench
`timescale 1ns/1ps

`define TB_FAIL(message) begin tb_errors++; $error message; end

module wou_tb;

  localparam int          NUM_SLOTS    = 48;
  localparam int          NUM_LINES    = 128;
  localparam int          MESH_CREDITS = 16;
  localparam int          SWEEP_CYCLES = 256;
  localparam bit [31:0]   ID_VALUE     = 32'h574F_0001;

  localparam bit [15:0] ADDR_ID            = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL       = 16'h0004;
  localparam bit [15:0] ADDR_STATUS        = 16'h0008;
  localparam bit [15:0] ADDR_CREDITS       = 16'h000C;
  localparam bit [15:0] ADDR_WRITES        = 16'h0010;
  localparam bit [15:0] ADDR_FLITS         = 16'h0014;
  localparam bit [15:0] ADDR_MISSES        = 16'h0018;
  localparam bit [15:0] ADDR_WALKS         = 16'h001C;
  localparam bit [15:0] ADDR_FAULTS        = 16'h0020;
  localparam bit [15:0] ADDR_INVALIDATIONS = 16'h0024;
  localparam bit [15:0] ADDR_BEAT_ERRORS   = 16'h0028;
  localparam bit [15:0] ADDR_FAULT_PASID   = 16'h002C;
  localparam bit [15:0] ADDR_FAULT_ADDR_LO = 16'h0030;
  localparam bit [15:0] ADDR_FAULT_ADDR_HI = 16'h0034;
  localparam bit [15:0] ADDR_SLOT          = 16'h0100;

  // Clocks and resets
  real    core_period;
  real    core_high;
  real    core_low;
  int     half_ps;
  logic   core_clk;
  logic   reg_clk;
  logic   core_rst_n;
  logic   reg_rst_n;

  // West edge
  logic         tl_valid;
  logic         tl_ready;
  logic         tl_last;
  logic [19:0]  tl_pasid;
  logic [63:0]  tl_addr;
  logic [31:0]  tl_be;
  logic [255:0] tl_data;

  // East edge
  logic         mesh_valid;
  logic         mesh_last;
  logic [51:0]  mesh_addr;
  logic [31:0]  mesh_be;
  logic [255:0] mesh_data;
  logic         mesh_credit;

  // North edge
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

  // South edge
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  wou dut (
    .core_clk          (core_clk),
    .reg_clk           (reg_clk),
    .core_rst_n        (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .tl_valid          (tl_valid),
    .tl_ready          (tl_ready),
    .tl_last           (tl_last),
    .tl_pasid          (tl_pasid),
    .tl_addr           (tl_addr),
    .tl_be             (tl_be),
    .tl_data           (tl_data),
    .mesh_valid        (mesh_valid),
    .mesh_last         (mesh_last),
    .mesh_addr         (mesh_addr),
    .mesh_be           (mesh_be),
    .mesh_data         (mesh_data),
    .mesh_credit       (mesh_credit),
    .wlk_req_valid     (wlk_req_valid),
    .wlk_req_ready     (wlk_req_ready),
    .wlk_req_tag       (wlk_req_tag),
    .wlk_req_pasid     (wlk_req_pasid),
    .wlk_req_vpn       (wlk_req_vpn),
    .wlk_req_did       (wlk_req_did),
    .wlk_req_did_valid (wlk_req_did_valid),
    .wlk_rsp_valid     (wlk_rsp_valid),
    .wlk_rsp_ready     (wlk_rsp_ready),
    .wlk_rsp_tag       (wlk_rsp_tag),
    .wlk_rsp_ppn       (wlk_rsp_ppn),
    .wlk_rsp_did       (wlk_rsp_did),
    .wlk_rsp_fault     (wlk_rsp_fault),
    .inv_req_valid     (inv_req_valid),
    .inv_req_ready     (inv_req_ready),
    .inv_req_pasid     (inv_req_pasid),
    .inv_ack_valid     (inv_ack_valid),
    .inv_ack_ready     (inv_ack_ready),
    .inv_ack_pasid     (inv_ack_pasid),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  wou_ref_model #(.MESH_CREDITS(MESH_CREDITS)) model (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .tl_valid          (tl_valid),
    .tl_ready          (tl_ready),
    .tl_last           (tl_last),
    .tl_pasid          (tl_pasid),
    .tl_addr           (tl_addr),
    .tl_be             (tl_be),
    .tl_data           (tl_data),
    .mesh_valid        (mesh_valid),
    .mesh_last         (mesh_last),
    .mesh_addr         (mesh_addr),
    .mesh_be           (mesh_be),
    .mesh_data         (mesh_data),
    .mesh_credit       (mesh_credit),
    .wlk_req_valid     (wlk_req_valid),
    .wlk_req_ready     (wlk_req_ready),
    .wlk_req_tag       (wlk_req_tag),
    .wlk_req_pasid     (wlk_req_pasid),
    .wlk_req_vpn       (wlk_req_vpn),
    .wlk_req_did       (wlk_req_did),
    .wlk_req_did_valid (wlk_req_did_valid),
    .wlk_rsp_valid     (wlk_rsp_valid),
    .wlk_rsp_ready     (wlk_rsp_ready),
    .wlk_rsp_tag       (wlk_rsp_tag),
    .wlk_rsp_did       (wlk_rsp_did),
    .wlk_rsp_fault     (wlk_rsp_fault),
    .inv_req_valid     (inv_req_valid),
    .inv_req_ready     (inv_req_ready),
    .inv_req_pasid     (inv_req_pasid),
    .inv_ack_valid     (inv_ack_valid),
    .inv_ack_ready     (inv_ack_ready),
    .inv_ack_pasid     (inv_ack_pasid)
  );

  // Run state
  string        test_name;
  int unsigned  seed;
  int unsigned  tb_errors;
  longint       cycle;
  longint       core_release_cycle;
  bit           core_ready_seen;

  function automatic int unsigned total_errors();
    return tb_errors + model.errors;
  endfunction

  function automatic int unsigned rand_range(input int unsigned low, input int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit [255:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [51:0] random_page();
    return {$urandom, $urandom};
  endfunction

  // Clocks at unrelated phases
  initial begin
    core_period = 1.111;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    reg_clk = 1'b0;
    half_ps = core_period * 500.0;
    core_high = half_ps / 1000.0;
    core_low = core_period - core_high;
    #0.37;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  initial begin
    #1.93;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Step to just after a core edge, once the agents have settled
  task automatic core_tick(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
    #0.01;
  endtask

  // Print every transfer when asked
  bit trace;

  always @(posedge core_clk) begin
    if (trace && core_rst_n) begin
      if (tl_valid && tl_ready) begin
        $display("[%0t] beat   pasid %05x addr %016x last %0d be %08x", $time, tl_pasid, tl_addr, tl_last, tl_be);
      end
      if (mesh_valid) begin
        $display("[%0t] flit   addr %013x last %0d be %08x", $time, mesh_addr, mesh_last, mesh_be);
      end
      if (wlk_req_valid && wlk_req_ready) begin
        $display("[%0t] walk   tag %0d pasid %05x vpn %013x did %04x valid %0d", $time, wlk_req_tag, wlk_req_pasid,
                 wlk_req_vpn, wlk_req_did, wlk_req_did_valid);
      end
      if (wlk_rsp_valid && wlk_rsp_ready) begin
        $display("[%0t] answer tag %0d ppn %010x did %04x fault %0d", $time, wlk_rsp_tag, wlk_rsp_ppn, wlk_rsp_did, wlk_rsp_fault);
      end
      if (inv_req_valid && inv_req_ready) begin
        $display("[%0t] inv    pasid %05x", $time, inv_req_pasid);
      end
      if (inv_ack_valid && inv_ack_ready) begin
        $display("[%0t] ack    pasid %05x", $time, inv_ack_pasid);
      end
    end
  end

  // Transaction layer
  typedef struct {
    bit         last;
    bit [19:0]  pasid;
    bit [63:0]  addr;
    bit [31:0]  be;
    bit [255:0] data;
    int         gap;
  } beat_t;

  typedef struct {
    bit [19:0] pasid;
    bit [51:0] page;
    bit [5:0]  line;
    int        beats;
    bit        half;
    int        gap;
    bit        full_be;
    int        broken;
  } write_request_t;

  write_request_t write_requests [$];

  beat_t        tl_queue [$];
  bit           tl_taken;
  int           tl_wait;
  bit           tl_waiting;
  longint       tl_last_taken_cycle;
  longint       beat_cycles [$];
  bit           log_beats;

  always @(posedge core_clk) begin
    if (tl_valid && tl_ready && core_rst_n) begin
      tl_taken = 1'b1;
      tl_last_taken_cycle = cycle;
      if (log_beats) begin
        beat_cycles.push_back(cycle);
      end
    end
  end

  always @(negedge core_rst_n) begin
    write_requests.delete();
    tl_queue.delete();
    tl_taken = 1'b0;
    tl_waiting = 1'b0;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      tl_valid <= 1'b0;
      tl_taken = 1'b0;
    end else begin
      if (tl_taken) begin
        void'(tl_queue.pop_front());
        tl_taken = 1'b0;
        tl_waiting = 1'b0;
      end
      expand_requests();
      if (tl_queue.size() > 0) begin
        if (!tl_waiting) begin
          tl_wait = tl_queue[0].gap;
          tl_waiting = 1'b1;
        end
        if (tl_wait > 0) begin
          tl_wait = tl_wait - 1;
          tl_valid <= 1'b0;
        end else begin
          tl_valid <= 1'b1;
          tl_last <= tl_queue[0].last;
          tl_pasid <= tl_queue[0].pasid;
          tl_addr <= tl_queue[0].addr;
          tl_be <= tl_queue[0].be;
          tl_data <= tl_queue[0].data;
        end
      end else begin
        tl_valid <= 1'b0;
        tl_last <= 1'($urandom);
        tl_pasid <= 20'($urandom);
        tl_addr <= {$urandom, $urandom};
        tl_be <= $urandom;
      end
    end
  end

  // Turn the queued writes into beats, breaking the beat rules where asked
  function automatic void expand_requests();
    while (write_requests.size() > 0) begin
      write_request_t request;
      beat_t beat;
      request = write_requests.pop_front();
      beat.pasid = request.pasid;
      beat.gap = request.gap;
      beat.be = request.full_be ? 32'hffff_ffff : $urandom;
      beat.data = random_data();
      beat.last = request.beats == 1;
      beat.addr = {request.page, request.line, request.beats == 1 ? request.half : request.broken == 0, 5'($urandom)};
      tl_queue.push_back(beat);
      if (request.beats == 2) begin
        beat.gap = 0;
        beat.last = 1'b1;
        beat.be = request.full_be ? 32'hffff_ffff : $urandom;
        beat.data = random_data();
        beat.addr = {request.page, request.line, request.broken != 1, 5'($urandom)};
        if (request.broken == 2) begin
          beat.pasid = request.pasid ^ 20'h00401;
        end
        if (request.broken == 3) begin
          beat.addr[63:6] = beat.addr[63:6] ^ 58'h1;
        end
        if (request.broken == 4) begin
          beat.last = 1'b0;
        end
        tl_queue.push_back(beat);
      end
    end
  endfunction

  // Queue one write, lower half first when it has two beats
  function automatic void send_write(input bit [19:0] pasid, input bit [51:0] page, input bit [5:0] line,
                                     input int beats, input bit half, input int gap, input bit full_be);
    write_requests.push_back('{pasid: pasid, page: page, line: line, beats: beats, half: half,
                               gap: gap, full_be: full_be, broken: -1});
  endfunction

  function automatic void send_random_write(input bit [19:0] pasid, input bit [51:0] page, input int gap);
    int       beats;
    bit       half;
    bit [5:0] line;
    bit       full_be;
    beats = 1 + ($urandom & 1);
    half = 1'($urandom);
    line = 6'($urandom);
    full_be = ($urandom & 3) == 0;
    send_write(pasid, page, line, beats, half, gap, full_be);
  endfunction

  // Queue a two-beat write that breaks the beat rules in one of five ways
  function automatic void send_broken_write(input bit [19:0] pasid, input bit [51:0] page, input int kind);
    bit [5:0] line;
    line = 6'($urandom);
    write_requests.push_back('{pasid: pasid, page: page, line: line, beats: 2, half: 1'b0,
                               gap: 0, full_be: 1'b0, broken: kind});
  endfunction

  function automatic int tl_pending();
    return write_requests.size() + tl_queue.size() + (tl_valid ? 1 : 0);
  endfunction

  task automatic wait_tl_idle(input int limit);
    int waited;
    waited = 0;
    while (tl_pending() > 0 && waited < limit) begin
      core_tick(1);
      waited++;
    end
    if (waited >= limit) begin
      `TB_FAIL(("west edge: %0d beats still not taken after %0d cycles", tl_pending(), limit))
    end
  endtask

  // Walker
  typedef struct {
    bit [2:0]  tag;
    bit [19:0] pasid;
    bit [51:0] vpn;
    bit [39:0] ppn;
    bit [15:0] did;
    bit        fault;
    longint    due;
    bit        held;
  } walk_t;

  typedef struct {
    bit [2:0]  tag;
    bit [19:0] pasid;
    bit [51:0] vpn;
    bit [15:0] did;
    bit        did_valid;
    longint    cycle;
  } request_t;

  walk_t        walker_list [$];
  request_t     request_log [$];
  int           walker_min;
  int           walker_max;
  int           walker_ready_percent;
  bit           walker_hold;
  bit           walker_bogus;
  bit           walker_offering;
  bit           walker_offering_bogus;
  int           walker_offer_index;
  bit [2:0]     walker_offer_tag;

  always @(negedge core_rst_n) begin
    walker_list.delete();
    walker_offering = 1'b0;
    walker_offering_bogus = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (wlk_rsp_valid && wlk_rsp_ready) begin
        if (!walker_offering_bogus) begin
          foreach (walker_list[i]) begin
            if (walker_list[i].tag == wlk_rsp_tag) begin
              walker_list.delete(i);
              break;
            end
          end
        end
        walker_offering = 1'b0;
        walker_offering_bogus = 1'b0;
      end
      if (wlk_req_valid && wlk_req_ready) begin
        walk_t walk;
        walk.tag = wlk_req_tag;
        walk.pasid = wlk_req_pasid;
        walk.vpn = wlk_req_vpn;
        model.walk_result(wlk_req_pasid, wlk_req_vpn, walk.ppn, walk.did, walk.fault);
        walk.due = cycle + rand_range(walker_min, walker_max);
        walk.held = walker_hold;
        walker_list.push_back(walk);
        request_log.push_back('{tag: wlk_req_tag, pasid: wlk_req_pasid, vpn: wlk_req_vpn,
                                did: wlk_req_did, did_valid: wlk_req_did_valid, cycle: cycle});
      end
    end
  end

  int walks_peak;

  always @(posedge core_clk) begin
    if (walker_list.size() > walks_peak) begin
      walks_peak = walker_list.size();
    end
  end

  function automatic bit tag_outstanding(input bit [2:0] tag);
    foreach (walker_list[i]) begin
      if (walker_list[i].tag == tag) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      wlk_req_ready <= 1'b0;
      wlk_rsp_valid <= 1'b0;
      walker_offering = 1'b0;
      walker_offering_bogus = 1'b0;
    end else begin
      if (!walker_offering) begin
        int candidates [$];
        candidates.delete();
        foreach (walker_list[i]) begin
          if (!walker_list[i].held && walker_list[i].due <= cycle) begin
            candidates.push_back(i);
          end
        end
        if (walker_bogus && ($urandom % 50) == 0 && walker_list.size() < 8) begin
          bit [2:0] tag;
          tag = 3'($urandom);
          while (tag_outstanding(tag)) begin
            tag = tag + 3'd1;
          end
          walker_offering = 1'b1;
          walker_offering_bogus = 1'b1;
          wlk_rsp_valid <= 1'b1;
          wlk_rsp_tag <= tag;
          wlk_rsp_ppn <= {$urandom, $urandom};
          wlk_rsp_did <= $urandom;
          wlk_rsp_fault <= $urandom;
        end else if (candidates.size() > 0) begin
          walk_t walk;
          walk = walker_list[candidates[$urandom % candidates.size()]];
          walker_offering = 1'b1;
          wlk_rsp_valid <= 1'b1;
          wlk_rsp_tag <= walk.tag;
          wlk_rsp_ppn <= walk.ppn;
          wlk_rsp_did <= walk.did;
          wlk_rsp_fault <= walk.fault;
        end else begin
          wlk_rsp_valid <= 1'b0;
          wlk_rsp_tag <= $urandom;
          wlk_rsp_ppn <= {$urandom, $urandom};
          wlk_rsp_did <= $urandom;
          wlk_rsp_fault <= $urandom;
        end
      end
      // Hold requests off while a made-up response is offered, so its tag stays free
      if (walker_offering_bogus) begin
        wlk_req_ready <= 1'b0;
      end else begin
        wlk_req_ready <= ($urandom % 100) < walker_ready_percent;
      end
    end
  end

  function automatic void walker_release_all();
    foreach (walker_list[i]) begin
      walker_list[i].held = 1'b0;
      walker_list[i].due = cycle;
    end
  endfunction

  // Release the response of one page so that it is offered in the next cycle
  function automatic void walker_release_page(input bit [19:0] pasid, input bit [51:0] vpn);
    foreach (walker_list[i]) begin
      if (walker_list[i].pasid == pasid && walker_list[i].vpn == vpn) begin
        walker_list[i].held = 1'b0;
        walker_list[i].due = cycle;
      end
    end
  endfunction

  function automatic bit walk_waiting(input bit [19:0] pasid, input bit [51:0] vpn);
    foreach (walker_list[i]) begin
      if (walker_list[i].pasid == pasid && walker_list[i].vpn == vpn) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_walk(input bit [19:0] pasid, input bit [51:0] vpn, input int limit);
    int waited;
    waited = 0;
    while (!walk_waiting(pasid, vpn) && waited < limit) begin
      core_tick(1);
      waited++;
    end
    if (waited >= limit) begin
      `TB_FAIL(("no walk for PASID 0x%05x page 0x%013x within %0d cycles", pasid, vpn, limit))
    end
  endtask

  function automatic void walker_setup(input int low, input int high, input int ready_percent);
    walker_min = low;
    walker_max = high;
    walker_ready_percent = ready_percent;
  endfunction

  // Mesh
  longint       credit_due [$];
  int           mesh_min;
  int           mesh_max;
  bit           mesh_frozen;
  int           extra_credits;
  longint       flit_cycles [$];
  bit           log_flits;
  longint       flits_seen;
  longint       mesh_quiet;
  int           credit_pulses;
  bit           mesh_flood;

  always @(negedge core_rst_n) begin
    credit_due.delete();
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (mesh_valid) begin
        credit_due.push_back(cycle + rand_range(mesh_min, mesh_max));
        flits_seen <= flits_seen + 1;
        mesh_quiet <= 0;
        if (log_flits) begin
          flit_cycles.push_back(cycle);
        end
      end else if (!mesh_credit) begin
        mesh_quiet <= mesh_quiet + 1;
      end else begin
        mesh_quiet <= 0;
      end
    end
  end

  always @(negedge core_clk) begin
    mesh_credit <= 1'b0;
    if (core_rst_n) begin
      if (credit_pulses > 0) begin
        credit_pulses = credit_pulses - 1;
        mesh_credit <= 1'b1;
      end else if (mesh_flood) begin
        mesh_credit <= 1'b1;
      end else if (!mesh_frozen && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        mesh_credit <= 1'b1;
      end else if (extra_credits > 0 && credit_due.size() == 0 && model.credits_out == 0 && mesh_quiet > 8) begin
        // Return a credit beyond the counter only while the block holds every credit
        extra_credits = extra_credits - 1;
        mesh_credit <= 1'b1;
      end
    end
  end

  // Kept at module level, because a thread forked from a task sees a copy of the task's variables
  bit           toggling;

  function automatic void mesh_setup(input int low, input int high);
    mesh_min = low;
    mesh_max = high;
  endfunction

  // Invalidation source
  typedef struct {
    bit [19:0] pasid;
    int        gap;
  } invalidation_t;

  invalidation_t inv_queue [$];
  bit           inv_taken;
  int           inv_wait;
  bit           inv_waiting;
  int           inv_ack_percent;
  longint       inv_acks;

  always @(negedge core_rst_n) begin
    inv_queue.delete();
    inv_taken = 1'b0;
    inv_waiting = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (inv_req_valid && inv_req_ready) begin
        inv_taken = 1'b1;
      end
      if (inv_ack_valid && inv_ack_ready) begin
        inv_acks = inv_acks + 1;
      end
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      inv_req_valid <= 1'b0;
      inv_ack_ready <= 1'b0;
      inv_taken = 1'b0;
    end else begin
      inv_ack_ready <= ($urandom % 100) < inv_ack_percent;
      if (inv_taken) begin
        void'(inv_queue.pop_front());
        inv_taken = 1'b0;
        inv_waiting = 1'b0;
      end
      if (inv_queue.size() > 0) begin
        if (!inv_waiting) begin
          inv_wait = inv_queue[0].gap;
          inv_waiting = 1'b1;
        end
        if (inv_wait > 0) begin
          inv_wait = inv_wait - 1;
          inv_req_valid <= 1'b0;
        end else begin
          inv_req_valid <= 1'b1;
          inv_req_pasid <= inv_queue[0].pasid;
        end
      end else begin
        inv_req_valid <= 1'b0;
        inv_req_pasid <= 20'($urandom);
      end
    end
  end

  function automatic void send_invalidation(input bit [19:0] pasid, input int gap);
    inv_queue.push_back('{pasid: pasid, gap: gap});
  endfunction

  task automatic wait_invalidations(input int limit);
    int waited;
    waited = 0;
    while ((inv_queue.size() > 0 || inv_req_valid || model.inv_busy) && waited < limit) begin
      core_tick(1);
      waited++;
    end
    if (waited >= limit) begin
      `TB_FAIL(("invalidations not complete after %0d cycles", limit))
      recover();
    end
  endtask

  // Reset the core domain after a hang, so that the later steps of a failed run still report
  task automatic recover();
    $display("[%0t] resetting the core domain to go on after the failure", $time);
    core_reset(8);
    wait_core_ready();
  endtask

  // Register host
  bit           reg_ack_last;

  // Check the acknowledge rules on every edge
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_ack) begin
        `TB_FAIL(("reg_ack high during reg_rst_n"))
      end
      reg_ack_last <= 1'b0;
    end else begin
      if (reg_ack && reg_ack_last) begin
        `TB_FAIL(("reg_ack high for more than one cycle"))
      end
      if (reg_ack && !reg_req) begin
        `TB_FAIL(("reg_ack with no access requested"))
      end
      if (!reg_ack && reg_rdata != 32'h0) begin
        `TB_FAIL(("reg_rdata 0x%08x while reg_ack is low", reg_rdata))
      end
      if (reg_ack && reg_we && reg_rdata != 32'h0) begin
        `TB_FAIL(("reg_rdata 0x%08x on a write acknowledgement", reg_rdata))
      end
      reg_ack_last <= reg_ack;
    end
  end

  // Serve register accesses from one process, so that the access sequence exists once
  bit           host_go;
  bit           host_write;
  bit [15:0]    host_address;
  bit [31:0]    host_wdata;
  bit [31:0]    host_rdata;
  bit           host_done;
  int           host_cycles;

  initial begin
    int waited;
    host_go = 1'b0;
    forever begin
      wait (host_go);
      host_done = 1'b0;
      host_rdata = 32'h0;
      @(negedge reg_clk);
      if (reg_rst_n) begin
        reg_req <= 1'b1;
        reg_we <= host_write;
        reg_addr <= host_address;
        reg_wdata <= host_wdata;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (!reg_rst_n) begin
            break;
          end
          if (reg_ack) begin
            host_done = 1'b1;
            host_rdata = reg_rdata;
            host_cycles = waited + 1;
            break;
          end
          waited++;
          if (waited > 2000) begin
            `TB_FAIL(("register access to 0x%04x not acknowledged after %0d reg_clk cycles", host_address, waited))
            break;
          end
        end
        @(negedge reg_clk);
        reg_req <= 1'b0;
        reg_we <= 1'($urandom);
        reg_addr <= 16'($urandom);
        reg_wdata <= $urandom;
        @(negedge reg_clk);
      end
      host_go = 1'b0;
    end
  end

  // Run one access, with done low when a register reset abandoned it
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit done);
    wait (!host_go);
    host_write = write;
    host_address = address;
    host_wdata = data;
    host_go = 1'b1;
    wait (!host_go);
    read_data = host_rdata;
    done = host_done;
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
    bit done;
    reg_access(1'b0, address, 32'h0, value, done);
    if (!done) begin
      `TB_FAIL(("read of 0x%04x abandoned", address))
    end
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit done;
    reg_access(1'b1, address, value, unused, done);
    if (!done) begin
      `TB_FAIL(("write of 0x%04x abandoned", address))
    end
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected,
                            input bit [31:0] mask, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      `TB_FAIL(("register %s (0x%04x) reads 0x%08x, expected 0x%08x under mask 0x%08x",
                name, address, value, expected, mask))
    end
  endtask

  // Resets

  // Check the ready and valid outputs just after a reset falls
  always @(negedge core_rst_n) begin
    #0.02;
    if (tl_ready || mesh_valid || wlk_req_valid || wlk_rsp_ready || inv_req_ready || inv_ack_valid) begin
      `TB_FAIL(("core ready or valid output high %0t after core_rst_n fell", 0.02))
    end
  end

  always @(negedge reg_rst_n) begin
    #0.02;
    if (reg_ack) begin
      `TB_FAIL(("reg_ack high just after reg_rst_n fell"))
    end
  end

  always @(posedge core_rst_n) begin
    core_release_cycle = cycle;
    core_ready_seen = 1'b0;
  end

  // Check that the readies wait for the reset sweep
  always @(posedge core_clk) begin
    if (core_rst_n && !core_ready_seen) begin
      if (tl_ready || inv_req_ready || wlk_rsp_ready) begin
        core_ready_seen <= 1'b1;
        if (cycle - core_release_cycle < SWEEP_CYCLES - 6) begin
          `TB_FAIL(("ready rose %0d cycles after core_rst_n, before the %0d-cycle sweep could end",
                    cycle - core_release_cycle, SWEEP_CYCLES))
        end
      end else if (cycle - core_release_cycle > SWEEP_CYCLES + 200) begin
        core_ready_seen <= 1'b1;
        `TB_FAIL(("ready not high %0d cycles after core_rst_n", cycle - core_release_cycle))
      end
    end
  end

  task automatic core_reset(input real low_cycles);
    core_rst_n = 1'b0;
    #(low_cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input real low_cycles);
    reg_rst_n = 1'b0;
    #(low_cycles * 5.0);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!(core_rst_n && tl_ready) && waited < SWEEP_CYCLES + 400) begin
      core_tick(1);
      waited++;
    end
    core_tick(2);
  endtask

  // Drain and counters
  bit           drain_go;
  int           drain_limit;

  initial begin
    int waited;
    drain_go = 1'b0;
    forever begin
      wait (drain_go);
      mesh_frozen = 1'b0;
      walker_hold = 1'b0;
      walker_release_all();
      wait_tl_idle(drain_limit);
      waited = 0;
      while ((model.pending_writes() > 0 || model.inv_busy || inv_queue.size() > 0 || walker_list.size() > 0)
             && waited < drain_limit) begin
        core_tick(1);
        waited++;
      end
      core_tick(40);
      void'(model.lost_writes(1));
      if (waited >= drain_limit) begin
        `TB_FAIL(("drain not done after %0d cycles: %0d writes, %0d walks, invalidation busy %0d",
                  drain_limit, model.pending_writes(), walker_list.size(), model.inv_busy))
        recover();
      end
      drain_go = 1'b0;
    end
  end

  // Let every write leave and check that none was lost
  task automatic drain(input int limit);
    drain_limit = limit;
    drain_go = 1'b1;
    wait (!drain_go);
  endtask

  // Compare the counters with the model once the block is idle
  bit           counters_go;

  initial begin
    bit [31:0] value;
    bit [31:0] walks;
    counters_go = 1'b0;
    forever begin
      wait (counters_go);

      reg_expect(ADDR_WRITES, model.count_writes, 32'hffff_ffff, "WRITES");
      reg_expect(ADDR_FLITS, model.count_flits, 32'hffff_ffff, "FLITS");
      reg_read(ADDR_WALKS, walks);
      if (walks != model.count_walks) begin
        `TB_FAIL(("register WALKS reads %0d, %0d walks were taken", walks, model.count_walks))
      end
      reg_read(ADDR_MISSES, value);
      if (value < walks || value > model.count_writes) begin
        `TB_FAIL(("register MISSES reads %0d, outside %0d walks to %0d writes", value, walks, model.count_writes))
      end
      reg_expect(ADDR_FAULTS, model.count_faulted, 32'hffff_ffff, "FAULTS");
      reg_expect(ADDR_INVALIDATIONS, model.count_invalidations, 32'hffff_ffff, "INVALIDATIONS");
      reg_expect(ADDR_BEAT_ERRORS, model.count_beat_errors, 32'hffff_ffff, "BEAT_ERRORS");
      reg_read(ADDR_FAULT_PASID, value);
      if (value[31] != (model.count_faulted > 0)) begin
        `TB_FAIL(("FAULT_PASID valid bit %0d with %0d faulted writes", value[31], model.count_faulted))
      end
      reg_expect(ADDR_CREDITS, MESH_CREDITS, 32'h1f, "CREDITS");
      reg_expect(ADDR_STATUS, {9'h0, 7'h0, 8'(NUM_LINES), 5'h0, 3'b001}, 32'h0000_ff07, "STATUS");
      $display("[%0t] counters: %0d writes, %0d flits, %0d walks, %0d faults, %0d invalidations, %0d beat errors",
               $time, model.count_writes, model.count_flits, model.count_walks, model.count_faulted,
               model.count_invalidations, model.count_beat_errors);
      counters_go = 1'b0;
    end
  end

  task automatic check_counters();
    counters_go = 1'b1;
    wait (!counters_go);
  endtask


  // Port timing checks

  // Check that tl_ready holds from the falling edge, where the agents change the inputs, to the
  // sampling edge; a change there can only come from an input of the same cycle
  bit tl_ready_mid;
  bit tl_ready_mid_valid;

  always @(negedge core_clk) begin
    tl_ready_mid = tl_ready;
    tl_ready_mid_valid = core_rst_n;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && tl_ready_mid_valid && tl_ready !== tl_ready_mid) begin
      `TB_FAIL(("tl_ready changed from %0d to %0d within a cycle, after tl_valid went to %0d", tl_ready_mid, tl_ready, tl_valid))
    end
  end

  // Bound the acknowledgement of an invalidation that has no earlier write. C1 takes it in the cycle
  // after the handshake and inv_ack_valid rises two cycles later. Each cycle that it waits in stage I
  // adds one, and each such cycle shows at the ports as one of: tl_ready low (in the skid register
  // behind a held beat, or one cycle later for a flush), the fill of a walker response taken from the
  // cycle before the handshake on (two cycles after the response), or the wrap flush request of a
  // binding just ahead, which is followed by a fall of tl_ready.
  localparam int ACK_FILL_DELAY    = 2;
  localparam int ACK_FALL_CYCLES   = 1;

  // Take a shorter base from the command line only to see the check fail
  int           ack_base_cycles;

  initial begin
    ack_base_cycles = 3;
    void'($value$plusargs("ack_base=%d", ack_base_cycles));
  end

  bit           ack_timed;
  bit           ack_pending;
  longint       ack_request_cycle;
  int           ack_blocked;
  int           ack_falls;
  bit [19:0]    ack_pasid;
  longint       ack_rise_cycle;
  bit           ack_rise_seen;
  bit           ack_valid_before;
  bit           ack_ready_before;
  longint       response_cycles [$];

  // Largest figures of the run, for the report at its end
  int           ack_count;
  longint       ack_longest;
  longint       ack_longest_excess;
  int           ack_longest_parts [3];

  always @(negedge core_rst_n) begin
    ack_pending = 1'b0;
    ack_valid_before = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && wlk_rsp_valid && wlk_rsp_ready) begin
      response_cycles.push_back(cycle);
      while (response_cycles[0] < cycle - 4096) begin
        void'(response_cycles.pop_front());
      end
    end
  end

  // Count the responses whose fill can hold C1 before an acknowledgement that rises in cycle rise
  function automatic int ack_fills(input longint rise);
    int total;
    total = 0;
    foreach (response_cycles[i]) begin
      if (response_cycles[i] >= ack_request_cycle - 1
          && response_cycles[i] + ACK_FILL_DELAY <= rise - ack_base_cycles) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic longint ack_allowed(input longint rise);
    return ack_base_cycles + ack_blocked + ack_fills(rise) + ACK_FALL_CYCLES * ack_falls;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (inv_ack_valid && !ack_valid_before) begin
        ack_rise_cycle = cycle;
        ack_rise_seen = 1'b1;
        if (ack_pending && ack_timed) begin
          longint taken;
          taken = cycle - ack_request_cycle;
          ack_count++;
          if (taken > ack_longest) begin
            ack_longest = taken;
            ack_longest_parts = '{ack_blocked, ack_fills(cycle), ack_falls};
          end
          if (taken - ack_allowed(cycle) + ack_base_cycles > ack_longest_excess) begin
            ack_longest_excess = taken - ack_allowed(cycle) + ack_base_cycles;
          end
          if (taken > ack_allowed(cycle)) begin
            `TB_FAIL(("invalidation of PASID 0x%05x with no earlier write acknowledged %0d cycles after its handshake, allowed %0d: %0d with tl_ready low, %0d walker fills, %0d falls of tl_ready",
                      ack_pasid, taken, ack_allowed(cycle), ack_blocked, ack_fills(cycle), ack_falls))
          end
        end
        ack_pending = 1'b0;
      end
      ack_valid_before = inv_ack_valid && !inv_ack_ready;
      if (ack_pending) begin
        if (!tl_ready) begin
          ack_blocked++;
          if (ack_ready_before) begin
            ack_falls++;
          end
        end
        // Count every response so far; each waiting cycle is already allowed for by this edge
        if (ack_timed && cycle - ack_request_cycle > ack_allowed(cycle + ack_base_cycles + ACK_FILL_DELAY)) begin
          `TB_FAIL(("invalidation of PASID 0x%05x with no earlier write not acknowledged %0d cycles after its handshake",
                    ack_pasid, cycle - ack_request_cycle))
          ack_pending = 1'b0;
        end
      end
      ack_ready_before = tl_ready;
    end
  end

  // Decide at the falling edge, once the model has taken the invalidation; only faulted writes may be
  // left in its order then, and those are skipped because their retirement can't be seen
  bit ack_handshake;

  always @(posedge core_clk) begin
    ack_handshake = core_rst_n && inv_req_valid && inv_req_ready;
  end

  always @(negedge core_clk) begin
    if (core_rst_n && ack_handshake && !ack_pending) begin
      ack_handshake = 1'b0;
      ack_pending = 1'b1;
      ack_request_cycle = cycle - 1;
      ack_blocked = 0;
      ack_falls = 0;
      ack_pasid = inv_req_pasid;
      ack_timed = !model.inv_has_earlier;
    end
  end

  function automatic void ack_report();
    $display("[%0t] acknowledgements with no earlier write: %0d timed, longest %0d cycles (%0d with tl_ready low, %0d walker fills, %0d falls), largest figure less its allowances %0d (bound %0d)",
             $time, ack_count, ack_longest, ack_longest_parts[0], ack_longest_parts[1], ack_longest_parts[2],
             ack_longest_excess, ack_base_cycles);
  endfunction

  // Cycle of each write's last flit, by PASID, from the model's page owners
  longint last_flit_cycle [bit [19:0]];
  int     flit_count [bit [19:0]];
  longint left_cycles [bit [19:0]][$];

  always @(posedge core_clk) begin
    if (core_rst_n && mesh_valid && model.page_owner.exists(mesh_addr[51:12])) begin
      bit [95:0] key;
      key = model.page_owner[mesh_addr[51:12]];
      if (mesh_last) begin
        last_flit_cycle[key[95:76]] = cycle;
        left_cycles[key[95:76]].push_back(cycle);
        flit_count[key[95:76]] = flit_count.exists(key[95:76]) ? flit_count[key[95:76]] + 1 : 1;
      end
    end
  end


  // Shared test steps
  int unsigned pasid_count;

  // Give a PASID not used before in this run
  function automatic bit [19:0] fresh_pasid();
    pasid_count++;
    return 20'((pasid_count + 20'h00200) * 20'h9E3B5 + seed * 20'h3C1);
  endfunction

  task automatic wait_flits(input longint target, input int limit);
    int waited;
    waited = 0;
    while (flits_seen < target && waited < limit) begin
      core_tick(1);
      waited++;
    end
    if (waited >= limit) begin
      `TB_FAIL(("only %0d of %0d flits seen after %0d cycles", flits_seen, target, limit))
    end
  endtask

  task automatic wait_credits_home(input int limit);
    int waited;
    waited = 0;
    while (model.credits_out > 0 && waited < limit) begin
      core_tick(1);
      waited++;
    end
    if (waited >= limit) begin
      `TB_FAIL(("%0d mesh credits still out after %0d cycles", model.credits_out, limit))
    end
  endtask

  function automatic void phase(input string name);
    $display("[%0t] %s: %s (cycle %0d, %0d errors so far)", $time, test_name, name, cycle, total_errors());
  endfunction

  function automatic void phase_number(input string name, input int number);
    $display("[%0t] %s: %s %0d (cycle %0d, %0d errors so far)", $time, test_name, name, number, cycle, total_errors());
  endfunction

  // Freeze the mesh once a given number of credits is out
  task automatic freeze_after(input int credits_left, input bit [19:0] pasid, input bit [51:0] page);
    int sent;
    mesh_frozen = 1'b1;
    core_tick(10);
    sent = MESH_CREDITS - model.credits_out - credits_left;
    for (int i = 0; i < sent; i++) begin
      send_write(pasid, page, 6'(i), 1, 1'b0, 0, 1'b1);
    end
    wait_flits(flits_seen + sent, 2000);
    core_tick(5);
  endtask

  // Sustained hits, latency and throughput
  task automatic test_workload();
    bit [19:0] pasids [4];
    bit [51:0] pages [16];
    longint    latency;
    longint    worst;
    longint    first;
    longint    final_cycle;
    real       rate;
    int        writes;

    walker_setup(2, 6, 100);
    mesh_setup(2, 6);
    pasids = '{20'h00A01, 20'h01B02, 20'h12C03, 20'hF3D04};
    for (int i = 0; i < 16; i++) begin
      pages[i] = random_page();
    end

    phase("warm the pages");
    for (int i = 0; i < 16; i++) begin
      send_write(pasids[i % 4], pages[i], 6'(i), 2, 1'b0, 0, 1'b1);
    end
    drain(5000);

    phase("latency of single writes");
    worst = 0;
    log_beats = 1'b1;
    log_flits = 1'b1;
    for (int i = 0; i < 32; i++) begin
      beat_cycles.delete();
      flit_cycles.delete();
      send_write(pasids[i % 4], pages[i % 16], 6'($urandom), (i % 2) + 1, 1'($urandom), 0, 1'b1);
      drain(2000);
      if (beat_cycles.size() != flit_cycles.size()) begin
        `TB_FAIL(("latency write %0d: %0d beats but %0d flits", i, beat_cycles.size(), flit_cycles.size()))
      end else begin
        foreach (beat_cycles[b]) begin
          latency = flit_cycles[b] - beat_cycles[b] - 1;
          if (latency > worst) begin
            worst = latency;
          end
        end
      end
    end
    $display("[%0t] worst hit latency %0d cycles", $time, worst);

    phase("sustained two-beat hits");
    beat_cycles.delete();
    flit_cycles.delete();
    writes = 2400;
    for (int n = 0; n < writes; n++) begin
      send_write(pasids[n % 4], pages[n % 16], 6'(n), 2, 1'b0, 0, 1'b1);
    end
    drain(30000);
    log_beats = 1'b0;
    log_flits = 1'b0;
    if (flit_cycles.size() != 2 * writes) begin
      `TB_FAIL(("%0d flits seen for %0d two-beat writes", flit_cycles.size(), writes))
      rate = 0.0;
    end else begin
      first = flit_cycles[400];
      final_cycle = flit_cycles[2 * writes - 401];
      rate = 32.0 * (2 * writes - 800) / (final_cycle - first + 1);
    end
    $display("[%0t] steady window: flits 400 to %0d, %0d bytes", $time, 2 * writes - 401, 32 * (2 * writes - 800));
    $display("FIGURE hit_bytes_per_cycle %0.2f", rate);
    $display("FIGURE hit_latency_cycles %0d", worst);
    check_counters();
  endtask

  // One- and two-beat mixes over more PASIDs than slots
  task automatic test_mix();
    bit [19:0] pasids [96];
    bit [51:0] pages [96][2];
    int        index;
    bit [31:0] status;

    walker_setup(1, 40, 80);
    mesh_setup(1, 20);
    walker_bogus = 1'b1;
    inv_ack_percent = 70;
    for (int i = 0; i < 96; i++) begin
      pasids[i] = fresh_pasid();
      pages[i][0] = random_page();
      pages[i][1] = random_page();
    end

    for (int round = 0; round < 3; round++) begin
      phase_number("mixed writes", round);
      for (int n = 0; n < 500; n++) begin
        index = $urandom % 96;
        if (($urandom % 100) < 5) begin
          send_broken_write(pasids[index], pages[index][$urandom % 2], $urandom % 5);
        end else begin
          send_random_write(pasids[index], pages[index][$urandom % 2], ($urandom % 4 == 0) ? $urandom % 3 : 0);
        end
      end
      drain(60000);
    end

    phase("check counters");
    walker_bogus = 1'b0;
    core_tick(20);
    check_counters();
    reg_read(ADDR_STATUS, status);
    if (status[22:16] != NUM_SLOTS) begin
      `TB_FAIL(("STATUS shows %0d bound slots after %0d PASIDs, expected %0d", status[22:16], 96, NUM_SLOTS))
    end
  endtask

  // Misses, walker latency and faults
  task automatic test_miss();
    bit [19:0] pasid;
    bit [19:0] pasids [8];
    bit [51:0] page;
    bit [51:0] good [2];
    bit [51:0] bad [2];
    longint    start;
    bit [31:0] value;

    phase("more cold pages than miss entries, slow walker");
    walker_setup(100, 300, 100);
    for (int i = 0; i < 8; i++) begin
      pasids[i] = fresh_pasid();
    end
    walks_peak = 0;
    for (int i = 0; i < 24; i++) begin
      send_write(pasids[i % 8], random_page(), 6'($urandom), (i % 3 == 0) ? 2 : 1, 1'($urandom), 0, 1'b0);
    end
    drain(20000);
    if (walks_peak != 8) begin
      `TB_FAIL(("at most %0d walks were outstanding at once, with 8 miss entries and 24 cold pages", walks_peak))
    end

    // Put waiting lines at every depth of the buffer, half of them on faulting pages
    phase("misses at every buffer depth");
    walker_setup(20, 60, 100);
    page = random_page();
    for (int depth = 0; depth < NUM_LINES - 8; depth += 8) begin
      freeze_after(0, pasids[0], page);
      for (int i = 0; i < depth; i++) begin
        send_write(pasids[i % 4], page, 6'(i), 1, 1'b0, 0, 1'b0);
      end
      for (int i = 0; i < 8; i++) begin
        good[0] = random_page();
        if ((i + depth / 8) % 2 == 1) begin
          model.set_fault_page(pasids[4 + i / 2], good[0]);
        end
        send_write(pasids[4 + i / 2], good[0], 6'(i), 1 + i % 2, 1'b0, 0, 1'b0);
        send_write(pasids[4 + i / 2], good[0], 6'(i + 8), 1, 1'b1, 0, 1'b0);
      end
      wait_stalled(2000);
      drain(6000);
    end

    phase("faulting pages");
    walker_setup(5, 30, 100);
    reg_write(ADDR_CONTROL, 32'h2);
    model.clear_counters();
    pasid = fresh_pasid();
    good[0] = random_page();
    good[1] = random_page();
    bad[0] = random_page();
    bad[1] = random_page();
    model.set_fault_page(pasid, bad[0]);
    model.set_fault_page(pasid, bad[1]);
    send_write(pasid, good[0], 6'd1, 1, 1'b0, 0, 1'b0);
    send_write(pasid, bad[0], 6'd2, 1, 1'b1, 0, 1'b0);
    send_write(pasid, good[1], 6'd3, 2, 1'b0, 0, 1'b0);
    send_write(pasid, bad[0], 6'd4, 2, 1'b0, 0, 1'b0);
    send_write(pasid, bad[1], 6'd5, 1, 1'b0, 0, 1'b0);
    send_write(pasid, good[0], 6'd6, 2, 1'b0, 0, 1'b0);
    send_write(pasid, bad[1], 6'd7, 2, 1'b0, 3, 1'b0);
    send_write(pasid, good[1], 6'd8, 1, 1'b1, 0, 1'b0);
    drain(5000);
    reg_expect(ADDR_FAULTS, model.count_faulted, 32'hffff_ffff, "FAULTS");
    reg_expect(ADDR_FAULT_PASID, {1'b1, 11'h0, pasid}, 32'hffff_ffff, "FAULT_PASID");
    reg_expect(ADDR_FAULT_ADDR_LO, {model.first_fault_address[31:6], 6'd0}, 32'hffff_ffff, "FAULT_ADDR_LO");
    reg_expect(ADDR_FAULT_ADDR_HI, model.first_fault_address[63:32], 32'hffff_ffff, "FAULT_ADDR_HI");

    // Land the walker response in each cycle of a cold-page stream
    phase("walker response in each cycle of a cold-page stream");
    walker_setup(1, 4, 100);
    for (int offset = 0; offset < 16; offset++) begin
      pasid = pasids[offset % 8];
      page = random_page();
      walker_hold = 1'b1;
      log_beats = 1'b1;
      beat_cycles.delete();
      for (int i = 0; i < 12; i++) begin
        send_write(pasid, page, 6'(i), 1, 1'($urandom), 0, 1'b0);
      end
      while (beat_cycles.size() == 0) begin
        core_tick(1);
      end
      start = beat_cycles[0];
      while (cycle < start + offset || !walk_waiting(pasid, page)) begin
        core_tick(1);
      end
      walker_release_page(pasid, page);
      walker_hold = 1'b0;
      drain(4000);
    end
    log_beats = 1'b0;

    // Join the entry around its response with a second line
    phase("second line joins around the response");
    for (int offset = -3; offset < 8; offset++) begin
      pasid = pasids[(offset + 3) % 8];
      page = random_page();
      walker_hold = 1'b1;
      send_write(pasid, page, 6'd10, 2, 1'b0, 0, 1'b0);
      wait_walk(pasid, page, 200);
      if (offset < 0) begin
        send_write(pasid, page, 6'd11, 1, 1'b1, 0, 1'b0);
        core_tick(-offset);
        walker_release_page(pasid, page);
      end else begin
        walker_release_page(pasid, page);
        core_tick(offset);
        send_write(pasid, page, 6'd11, 1, 1'b1, 0, 1'b0);
      end
      walker_hold = 1'b0;
      drain(4000);
    end

    join_with_mesh_stopped();
    join_faulted_walk();
    every_line_on_one_walk();
    back_to_back_from_each_line();
    stream_into_hole();
    each_entry_last_free();
    domain_on_next_walk();
    join_beside_cold_head();

    phase("long and short walks out of order");
    walker_setup(1, 200, 70);
    for (int i = 0; i < 80; i++) begin
      send_random_write(pasids[$urandom % 8], {44'h0, 8'($urandom % 24)} ^ 52'hA_5A5A_5A5A_0000, $urandom % 3);
    end
    drain(30000);
    check_counters();

    cases_miss();
    check_counters();
  endtask

  // Invalidations racing writes
  task automatic test_invalidate();
    bit [19:0] pasid;
    bit [19:0] other;
    bit [51:0] page;
    bit [51:0] page_other;
    bit [51:0] fresh;
    int        marker;
    longint    acks;

    walker_setup(2, 10, 100);
    mesh_setup(2, 8);
    inv_ack_percent = 60;
    other = fresh_pasid();
    page_other = random_page();
    send_write(other, page_other, 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);

    phase("invalidation in each cycle around a write of its PASID");
    for (int binding = 0; binding < 2; binding++) begin
      pasid = fresh_pasid();
      page = random_page();
      send_write(pasid, page, 6'd0, 1, 1'b0, 0, 1'b0);
      drain(2000);
      for (int offset = -6; offset <= 6; offset++) begin
        if (binding == 1) begin
          pasid = fresh_pasid();
          page = random_page();
        end
        send_write(pasid, page, 6'(offset + 8), (offset % 2 == 0) ? 2 : 1, 1'b1, offset < 0 ? -offset : 0, 1'b0);
        send_write(pasid, page, 6'(offset + 20), 1, 1'b0, 0, 1'b0);
        send_invalidation(pasid, offset > 0 ? offset : 0);
        wait_invalidations(2000);
        drain(3000);
      end
    end

    phase("invalidation with the buffer full");
    for (int variant = 0; variant < 3; variant++) begin
      pasid = fresh_pasid();
      page = random_page();
      send_write(pasid, page, 6'd0, 1, 1'b0, 0, 1'b0);
      drain(2000);
      mesh_frozen = 1'b1;
      if (variant == 0) begin
        send_write(pasid, page, 6'd1, 2, 1'b0, 0, 1'b0);
      end
      for (int i = 0; i < 150; i++) begin
        send_write(other, page_other, 6'(i), 1, 1'b0, 0, 1'b0);
      end
      if (variant == 1) begin
        send_write(pasid, page, 6'd2, 1, 1'b0, 0, 1'b0);
      end
      core_tick(200);
      send_invalidation(pasid, 0);
      if (variant == 2) begin
        send_write(pasid, page, 6'd3, 1, 1'b0, 0, 1'b0);
      end
      core_tick(300);
      mesh_frozen = 1'b0;
      wait_invalidations(5000);
      drain(10000);
    end

    phase("invalidation between a walk response and the departure of its lines");
    pasid = fresh_pasid();
    page = random_page();
    freeze_after(0, other, page_other);
    send_write(pasid, page, 6'd5, 2, 1'b0, 0, 1'b0);
    wait_walk(pasid, page, 200);
    while (walk_waiting(pasid, page)) begin
      core_tick(1);
    end
    core_tick(10);
    send_invalidation(pasid, 0);
    send_write(pasid, page, 6'd6, 1, 1'b0, 2, 1'b0);
    send_write(pasid, page, 6'd7, 2, 1'b0, 0, 1'b0);
    core_tick(200);
    drain(5000);

    phase("response and invalidation in neighbouring cycles");
    pasid = fresh_pasid();
    send_write(pasid, random_page(), 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    for (int offset = -3; offset <= 5; offset++) begin
      page = random_page();
      fresh = random_page();
      walker_hold = 1'b1;
      send_write(pasid, page, 6'd1, 1, 1'b0, 0, 1'b0);
      wait_walk(pasid, page, 200);
      if (!request_log[$].did_valid) begin
        $display("[%0t] note: walk of PASID 0x%05x after a completed walk has wlk_req_did_valid low", $time, pasid);
      end
      if (offset <= 0) begin
        send_invalidation(pasid, 0);
        core_tick(-offset);
        walker_release_page(pasid, page);
      end else begin
        walker_release_page(pasid, page);
        core_tick(offset);
        send_invalidation(pasid, 0);
      end
      walker_hold = 1'b0;
      wait_invalidations(3000);
      drain(2000);
      marker = request_log.size();
      walker_hold = 1'b1;
      send_write(pasid, page, 6'd2, 1, 1'b0, 0, 1'b0);
      send_write(pasid, fresh, 6'd3, 1, 1'b0, 0, 1'b0);
      wait_walk(pasid, fresh, 300);
      for (int i = marker; i < request_log.size(); i++) begin
        if (request_log[i].pasid == pasid && request_log[i].did_valid) begin
          `TB_FAIL(("offset %0d: walk of PASID 0x%05x page 0x%013x after the invalidation has wlk_req_did_valid high (domain 0x%04x)",
                    offset, pasid, request_log[i].vpn, request_log[i].did))
        end
      end
      walker_hold = 1'b0;
      drain(2000);
    end

    phase("later writes do not delay the acknowledgement");
    pasid = fresh_pasid();
    page = random_page();
    send_write(pasid, page, 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    freeze_after(2, other, page_other);
    send_write(pasid, page, 6'd1, 1, 1'b0, 0, 1'b0);
    wait_tl_idle(200);
    send_invalidation(pasid, 0);
    while (inv_queue.size() > 0) begin
      core_tick(1);
    end
    for (int i = 0; i < 20; i++) begin
      send_write(pasid, page, 6'(i + 2), 2, 1'b0, 0, 1'b0);
    end
    acks = inv_acks;
    core_tick(500);
    if (inv_acks == acks) begin
      `TB_FAIL(("invalidation not acknowledged while only later writes of PASID 0x%05x wait", pasid))
    end
    drain(5000);

    phase("epoch wrap");
    pasid = fresh_pasid();
    page = random_page();
    send_write(pasid, page, 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    inv_ack_percent = 100;
    for (int i = 0; i < 260; i++) begin
      send_invalidation(pasid, 0);
    end
    wait_invalidations(40000);
    send_write(pasid, page, 6'd1, 1, 1'b0, 0, 1'b0);
    send_write(pasid, page, 6'd2, 2, 1'b0, 0, 1'b0);
    drain(3000);
    check_counters();

    wrap_flush_each_slot();
    check_counters();

    cases_invalidate();
    check_counters();

    ack_bound_cases();

    test_wrap_stale();
  endtask

  // Slot binding and reuse
  task automatic dump_slots();
    bit [31:0] value;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      reg_read(16'(ADDR_SLOT + 4 * s), value);
      $display("[%0t] SLOT[%0d] state %0d, %0d writes held, PASID 0x%05x", $time, s, value[31:30], value[27:20], value[19:0]);
    end
  endtask

  // Wait until the west edge has taken nothing for a while
  task automatic wait_stalled(input int limit);
    for (int i = 0; i < limit && tl_pending() > 0 && cycle - tl_last_taken_cycle < 200; i++) begin
      core_tick(1);
    end
  endtask

  // Find the slot of each PASID in the table
  task automatic map_slots(input bit [19:0] pasids [NUM_SLOTS], output int slot_of [NUM_SLOTS]);
    bit [31:0] value;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      slot_of[i] = -1;
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      reg_read(16'(ADDR_SLOT + 4 * s), value);
      for (int i = 0; i < NUM_SLOTS; i++) begin
        if (value[31:30] != 2'd0 && value[19:0] == pasids[i]) begin
          slot_of[i] = s;
        end
      end
    end
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (slot_of[i] < 0) begin
        `TB_FAIL(("PASID 0x%05x, one of the last %0d to write, holds no slot", pasids[i], NUM_SLOTS))
      end
    end
  endtask

  // Compare the writes held in every bound slot with the model
  task automatic check_slot_table();
    bit [31:0] value;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      reg_read(16'(ADDR_SLOT + 4 * s), value);
      if (value[31:30] != 2'd0 && value[27:20] != model.pending_of(value[19:0])) begin
        `TB_FAIL(("SLOT[%0d] of PASID 0x%05x shows %0d writes held, expected %0d",
                  s, value[19:0], value[27:20], model.pending_of(value[19:0])))
      end
    end
  endtask

  task automatic test_slots();
    bit [19:0] first;
    bit [19:0] second;
    bit [19:0] others [NUM_SLOTS - 1];
    bit [51:0] other_pages [NUM_SLOTS - 1];
    bit [51:0] page;
    bit [51:0] page_a;
    bit [19:0] newcomer;
    bit [19:0] pasid_a;
    bit [31:0] status;
    longint    start;
    int        held;
    int        bound_index [NUM_SLOTS - 1];
    int        bound_count;
    bit [31:0] slot_value;

    walker_setup(2, 10, 100);
    mesh_setup(1, 4);

    phase("two PASIDs alternating at full rate");
    first = fresh_pasid();
    second = fresh_pasid();
    page = random_page();
    send_write(first, page, 6'd0, 1, 1'b0, 0, 1'b0);
    send_write(second, page, 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    for (int n = 0; n < 400; n++) begin
      send_write(n % 2 ? second : first, page, 6'(n), (n % 7 == 3) ? 2 : 1, 1'($urandom), 0, 1'b0);
    end
    drain(5000);

    phase("rebound slot writes the old PASID's page");
    page = random_page();
    send_write(20'h00010, page, 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    for (int i = 0; i < 7; i++) begin
      send_invalidation(20'h00010, 0);
    end
    wait_invalidations(2000);
    send_write(20'h00010, page, 6'd1, 1, 1'b0, 0, 1'b0);
    send_write(20'h00010, page, 6'd2, 1, 1'b0, 0, 1'b0);
    drain(2000);
    for (int i = 0; i < NUM_SLOTS - 1; i++) begin
      others[i] = fresh_pasid();
      other_pages[i] = random_page();
      send_write(others[i], other_pages[i], 6'(i), 1, 1'b0, 0, 1'b0);
    end
    drain(10000);
    send_write(20'h00110, page, 6'd3, 1, 1'b0, 0, 1'b0);
    send_write(20'h00110, page, 6'd3, 1, 1'b1, 0, 1'b0);
    drain(2000);

    phase("write directly behind an invalidation");
    for (int gap = 0; gap < 4; gap++) begin
      send_write(20'h00110, page, 6'd4, 1, 1'b0, 0, 1'b0);
      drain(2000);
      send_invalidation(20'h00110, 0);
      send_write(20'h00110, page, 6'd5, 1, 1'b0, gap, 1'b0);
      send_write(20'h00110, page, 6'd6, 1, 1'b0, 0, 1'b0);
      drain(2000);
    end

    // Every slot holds a write except one whose last flit waits for a credit
    phase("slot held until its last flit leaves");
    pasid_a = others[0];
    page_a = other_pages[0];
    freeze_after(1, others[1], other_pages[1]);
    start = flits_seen;
    send_write(pasid_a, page_a, 6'd7, 2, 1'b0, 0, 1'b0);
    wait_flits(start + 1, 500);
    core_tick(5);
    for (int i = 1; i < NUM_SLOTS - 1; i++) begin
      send_write(others[i], other_pages[i], 6'd8, 1, 1'b0, 0, 1'b0);
    end
    send_write(20'h00110, page, 6'd8, 1, 1'b0, 0, 1'b0);
    wait_tl_idle(2000);
    newcomer = fresh_pasid();
    send_write(newcomer, random_page(), 6'd9, 1, 1'b0, 0, 1'b0);
    send_invalidation(pasid_a, 4);
    for (int i = 0; i < 300; i++) begin
      core_tick(1);
      if (tl_pending() == 0 && model.pending_of(pasid_a) > 0) begin
        `TB_FAIL(("PASID 0x%05x took a slot while the last flit of PASID 0x%05x was still to leave", newcomer, pasid_a))
        dump_slots();
        break;
      end
    end
    drain(10000);

    phase("every slot bound and one line free");
    // Write only PASIDs that still hold a slot and a translated page, so no
    // write rebinds or misses: a rebinding write would hold a miss entry
    // while the mesh is stopped, and a stall on entries is legal.
    bound_count = 0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      reg_read(16'(ADDR_SLOT + 4 * s), slot_value);
      for (int i = 0; i < NUM_SLOTS - 1; i++) begin
        if (slot_value[31:30] == 2'd1 && slot_value[19:0] == others[i]) begin
          bound_index[bound_count] = i;
          bound_count++;
        end
      end
    end
    $display("[%0t] %0d of the filler PASIDs hold a slot", $time, bound_count);
    if (bound_count < 32) begin
      `TB_FAIL(("only %0d filler PASIDs hold a slot", bound_count))
    end
    freeze_after(0, others[bound_index[0]], other_pages[bound_index[0]]);
    for (int i = 0; i < NUM_LINES - 1; i++) begin
      send_write(others[bound_index[i % bound_count]], other_pages[bound_index[i % bound_count]], 6'(i), 1,
                 1'b0, 0, 1'b0);
    end
    wait_stalled(4000);
    reg_read(ADDR_STATUS, status);
    held = model.pending_writes();
    $display("[%0t] %0d writes held, %0d not taken, STATUS free lines %0d, bound slots %0d", $time, held,
             tl_pending(), status[15:8], status[22:16]);
    if (status[15:8] + held != NUM_LINES && status[15:8] + held != NUM_LINES + 1) begin
      `TB_FAIL(("STATUS shows %0d free lines with %0d writes held", status[15:8], held))
    end
    if (tl_pending() > 0 && status[15:8] > 4) begin
      `TB_FAIL(("beat of PASID 0x%05x refused with %0d free lines, no walk outstanding and idle slots bound",
                tl_pasid, status[15:8]))
      dump_slots();
    end
    check_slot_table();
    send_write(others[5], other_pages[5], 6'd60, 1, 1'b0, 0, 1'b0);
    send_write(others[6], other_pages[6], 6'd61, 1, 1'b0, 0, 1'b0);
    send_write(fresh_pasid(), random_page(), 6'd62, 1, 1'b0, 0, 1'b0);
    core_tick(200);
    if (model.pending_writes() > NUM_LINES) begin
      `TB_FAIL(("%0d writes held with the mesh stopped, more than %0d lines", model.pending_writes(), NUM_LINES))
    end
    drain(10000);
    check_counters();

    last_slot_taken();
    check_counters();

    cases_slots();
    check_counters();
  endtask

  // Reset the core domain and bind every slot once with a write to a page of its own, so that each
  // slot's epoch is 1 and each page is cached
  task automatic bind_every_slot(output bit [19:0] pasids [NUM_SLOTS], output bit [51:0] pages [NUM_SLOTS]);
    core_reset(8);
    wait_core_ready();
    walker_setup(2, 6, 100);
    for (int i = 0; i < NUM_SLOTS; i++) begin
      pasids[i] = fresh_pasid();
      pages[i] = random_page();
      send_write(pasids[i], pages[i], 6'(i), 1, 1'b0, 0, 1'b0);
    end
    drain(10000);
  endtask

  // Leave exactly one slot idle behind a stopped mesh, and keep it so for a while. A new PASID must be
  // taken for it, and the next new PASID must wait, because no slot can be taken then.
  task automatic last_slot_taken();
    bit [19:0] pasids [NUM_SLOTS];
    bit [51:0] pages [NUM_SLOTS];
    bit [19:0] newcomer;
    int        waited;

    phase("the last slot taken with the mesh stopped");
    bind_every_slot(pasids, pages);

    // Hold a write in every slot but one
    freeze_after(0, pasids[0], pages[0]);
    for (int i = 1; i < NUM_SLOTS; i++) begin
      send_write(pasids[i], pages[i], 6'(i), 1, 1'b0, 0, 1'b0);
    end
    wait_tl_idle(2000);
    core_tick(20);

    newcomer = fresh_pasid();
    send_write(newcomer, random_page(), 6'd1, 1, 1'b0, 0, 1'b0);
    waited = 0;
    while (tl_pending() > 0 && waited < 200) begin
      core_tick(1);
      waited++;
    end
    if (tl_pending() > 0) begin
      `TB_FAIL(("PASID 0x%05x refused for 200 cycles with one slot idle", newcomer))
    end
    core_tick(20);

    newcomer = fresh_pasid();
    send_write(newcomer, random_page(), 6'd3, 1, 1'b0, 0, 1'b0);
    core_tick(200);
    if (tl_pending() == 0) begin
      `TB_FAIL(("PASID 0x%05x taken while every slot holds a write", newcomer))
    end
    drain(6000);
  endtask

  // Mesh credits
  task automatic test_credits();
    bit [19:0] pasids [4];
    bit [51:0] pages [4];
    longint    start;

    walker_setup(2, 10, 100);
    mesh_setup(1, 6);
    for (int i = 0; i < 4; i++) begin
      pasids[i] = fresh_pasid();
      pages[i] = random_page();
      send_write(pasids[i], pages[i], 6'd0, 1, 1'b0, 0, 1'b0);
    end
    drain(2000);

    for (int stretch = 0; stretch < 3; stretch++) begin
      phase_number("credits held back", stretch);
      wait_credits_home(1000);
      mesh_frozen = 1'b1;
      core_tick(20);
      start = flits_seen;
      for (int i = 0; i < 40; i++) begin
        send_random_write(pasids[i % 4], pages[i % 4], 0);
      end
      core_tick(300 + 200 * stretch);
      if (flits_seen - start != MESH_CREDITS) begin
        `TB_FAIL(("%0d flits sent while the mesh returned no credit, expected %0d", flits_seen - start, MESH_CREDITS))
      end
      reg_expect(ADDR_CREDITS, 0, 32'h1f, "CREDITS");
      mesh_setup(5, 60);
      drain(20000);
      mesh_setup(1, 6);
    end

    // Fill the buffer at one write a cycle while credits come back slowly
    phase("buffer filled behind slow credits");
    mesh_setup(40, 60);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 200; i++) begin
        send_write(pasids[i % 4], pages[i % 4], 6'(i), round == 2 ? 2 : 1, 1'(i), 0, 1'b0);
      end
      drain(20000);
    end
    mesh_setup(1, 6);

    phase("credits returned beyond the counter");
    core_tick(50);
    extra_credits = 24;
    for (int i = 0; i < 2000 && extra_credits > 0; i++) begin
      core_tick(1);
    end
    if (extra_credits > 0) begin
      `TB_FAIL(("%0d credits beyond the counter could not be returned", extra_credits))
    end
    core_tick(5);
    reg_expect(ADDR_CREDITS, MESH_CREDITS, 32'h1f, "CREDITS");
    mesh_frozen = 1'b1;
    start = flits_seen;
    for (int i = 0; i < 30; i++) begin
      send_write(pasids[i % 4], pages[i % 4], 6'(i), 1, 1'b0, 0, 1'b0);
    end
    core_tick(300);
    if (flits_seen - start != MESH_CREDITS) begin
      `TB_FAIL(("%0d flits sent after credits beyond the counter, expected %0d", flits_seen - start, MESH_CREDITS))
    end
    drain(5000);

    phase("credits stopped and started at random");
    toggling = 1'b1;
    fork
      begin
        while (toggling) begin
          core_tick(rand_range(5, 120));
          mesh_frozen = !mesh_frozen;
        end
        mesh_frozen = 1'b0;
      end
    join_none
    for (int i = 0; i < 600; i++) begin
      send_random_write(pasids[$urandom % 4], pages[$urandom % 4], $urandom % 2);
    end
    wait_tl_idle(40000);
    toggling = 1'b0;
    core_tick(200);
    drain(10000);

    credit_in_flit_cycle(pasids[0], pages[0]);
    check_counters();
  endtask

  // Register map
  task automatic test_registers();
    bit [19:0] recent [NUM_SLOTS];
    int        slot_of [NUM_SLOTS];
    bit [19:0] newcomer;
    longint    flush_seen;
    bit [19:0] pasids [5];
    bit [51:0] pages [5];
    bit [51:0] bad;
    int        misses;
    bit [31:0] value;
    bit [31:0] walks;
    bit [15:0] unlisted [10];
    int        found;
    int        held [bit [19:0]];

    walker_setup(2, 10, 100);
    mesh_setup(1, 6);

    phase("identity, reset values and unlisted addresses");
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
    $display("[%0t] a read takes %0d reg_clk cycles from reg_req to reg_ack", $time, host_cycles);
    reg_expect(16'h0003, ID_VALUE, 32'hffff_ffff, "ID at 0x0003");
    reg_write(ADDR_ID, 32'hffff_ffff);
    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    reg_expect(ADDR_CONTROL, 0, 32'hffff_ffff, "CONTROL");
    reg_expect(ADDR_STATUS, {9'h0, 7'd0, 8'(NUM_LINES), 5'h0, 3'b001}, 32'hffff_ffff, "STATUS");
    reg_expect(ADDR_CREDITS, MESH_CREDITS, 32'hffff_ffff, "CREDITS");
    for (bit [15:0] address = ADDR_WRITES; address <= ADDR_FAULT_ADDR_HI; address += 4) begin
      reg_expect(address, 0, 32'hffff_ffff, "counter or capture after reset");
    end
    unlisted = '{16'h0038, 16'h003C, 16'h0040, 16'h00FC, 16'h0200, 16'h0204, 16'h1000, 16'h4100, 16'h8000, 16'hFFFC};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], $urandom);
      reg_expect(unlisted[i], 0, 32'hffff_ffff, "unlisted address");
    end
    reg_write(ADDR_WRITES, 32'h1234_5678);
    reg_expect(ADDR_WRITES, 0, 32'hffff_ffff, "WRITES after a write");
    for (int s = 0; s < NUM_SLOTS; s++) begin
      reg_expect(16'(ADDR_SLOT + 4 * s), 0, 32'hcff0_0000, "SLOT after reset");
    end

    phase("counted traffic");
    for (int i = 0; i < 5; i++) begin
      pasids[i] = fresh_pasid();
      pages[i] = random_page();
    end
    bad = random_page();
    model.set_fault_page(pasids[4], bad);
    misses = 0;
    send_write(pasids[0], pages[0], 6'd1, 1, 1'b1, 0, 1'b0);
    misses++;
    drain(2000);
    send_write(pasids[0], pages[0], 6'd2, 2, 1'b0, 0, 1'b0);
    drain(2000);
    send_write(pasids[1], pages[1], 6'd3, 2, 1'b0, 0, 1'b0);
    misses++;
    drain(2000);
    send_write(pasids[2], pages[2], 6'd4, 1, 1'b0, 0, 1'b0);
    misses++;
    drain(2000);
    send_write(pasids[1], pages[1], 6'd5, 1, 1'b1, 0, 1'b0);
    drain(2000);
    send_write(pasids[4], bad, 6'd6, 1, 1'b1, 0, 1'b0);
    misses++;
    drain(2000);
    send_write(pasids[4], bad, 6'd7, 2, 1'b0, 0, 1'b0);
    misses++;
    drain(2000);
    send_write(pasids[3], pages[3], 6'd8, 1, 1'b0, 0, 1'b0);
    misses++;
    drain(2000);
    for (int kind = 0; kind < 5; kind++) begin
      send_broken_write(pasids[3], pages[3], kind);
      drain(2000);
    end
    // A fault response may or may not be kept in the cache, so the second faulting write may hit
    reg_read(ADDR_MISSES, value);
    if (value != misses && value != misses - 1) begin
      `TB_FAIL(("register MISSES reads %0d, expected %0d (or %0d if a fault stays cached)", value, misses, misses - 1))
    end
    reg_expect(ADDR_WALKS, model.count_walks, 32'hffff_ffff, "WALKS");
    reg_expect(ADDR_BEAT_ERRORS, 5, 32'hffff_ffff, "BEAT_ERRORS");
    reg_expect(ADDR_FAULT_PASID, {1'b1, 11'h0, pasids[4]}, 32'hffff_ffff, "FAULT_PASID");
    reg_expect(ADDR_FAULT_ADDR_LO, {model.first_fault_address[31:6], 6'd0}, 32'hffff_ffff, "FAULT_ADDR_LO");
    reg_expect(ADDR_FAULT_ADDR_HI, model.first_fault_address[63:32], 32'hffff_ffff, "FAULT_ADDR_HI");
    check_counters();

    phase("slot table");
    reg_expect(ADDR_STATUS, {9'h0, 7'd5, 8'(NUM_LINES), 5'h0, 3'b001}, 32'hffff_ffff, "STATUS with five slots bound");
    found = 0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      reg_read(16'(ADDR_SLOT + 4 * s), value);
      if (value[31:30] == 2'd1) begin
        found++;
        if (!(value[19:0] inside {pasids[0], pasids[1], pasids[2], pasids[3], pasids[4]})) begin
          `TB_FAIL(("SLOT[%0d] holds PASID 0x%05x, which never wrote", s, value[19:0]))
        end
        if (value[27:20] != 0) begin
          `TB_FAIL(("SLOT[%0d] shows %0d writes held with the block idle", s, value[27:20]))
        end
      end else if (value[31:30] != 2'd0) begin
        `TB_FAIL(("SLOT[%0d] in state %0d with the block idle", s, value[31:30]))
      end
    end
    if (found != 5) begin
      `TB_FAIL(("%0d active slots in the table, expected 5", found))
    end

    phase("writes held and teardown state");
    freeze_after(0, pasids[0], pages[0]);
    for (int i = 0; i < 3; i++) begin
      send_write(pasids[1], pages[1], 6'(i), 1, 1'b0, 0, 1'b0);
    end
    send_write(pasids[2], pages[2], 6'd9, 2, 1'b0, 0, 1'b0);
    send_write(pasids[2], pages[2], 6'd10, 1, 1'b0, 0, 1'b0);
    wait_tl_idle(500);
    core_tick(50);
    reg_expect(ADDR_CREDITS, 0, 32'h1f, "CREDITS with the mesh stopped");
    reg_read(ADDR_STATUS, value);
    if (value[15:8] != NUM_LINES - 5 && value[15:8] != NUM_LINES - 4) begin
      `TB_FAIL(("STATUS shows %0d free lines with 5 writes held", value[15:8]))
    end
    send_invalidation(pasids[1], 0);
    core_tick(40);
    reg_read(ADDR_STATUS, value);
    if (!value[2]) begin
      `TB_FAIL(("STATUS does not show the outstanding invalidation"))
    end
    found = 0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      reg_read(16'(ADDR_SLOT + 4 * s), value);
      if (value[31:30] != 2'd0 && value[19:0] == pasids[1]) begin
        found++;
        if (value[31:30] != 2'd2 || value[27:20] != 3) begin
          `TB_FAIL(("SLOT[%0d] of PASID 0x%05x: state %0d, %0d writes held; expected teardown with 3",
                    s, pasids[1], value[31:30], value[27:20]))
        end
      end
      if (value[31:30] != 2'd0 && value[19:0] == pasids[2] && value[27:20] != 2) begin
        `TB_FAIL(("SLOT[%0d] of PASID 0x%05x shows %0d writes held, expected 2", s, pasids[2], value[27:20]))
      end
    end
    if (found != 1) begin
      `TB_FAIL(("PASID 0x%05x found in %0d slots", pasids[1], found))
    end
    drain(5000);
    reg_expect(ADDR_STATUS, 0, 32'h0000_0006, "STATUS after the acknowledgement");

    phase("least recently used slot is taken");
    for (int i = 0; i < NUM_SLOTS; i++) begin
      recent[i] = fresh_pasid();
      send_write(recent[i], pages[0], 6'(i), 1, 1'b0, 0, 1'b0);
    end
    drain(10000);
    map_slots(recent, slot_of);

    // Age the other slots past 256 writes before the first rebinding
    for (int n = 0; n < 300; n++) begin
      send_write(recent[NUM_SLOTS - 1], pages[0], 6'(n), 1, 1'b0, 0, 1'b0);
    end
    drain(4000);
    for (int i = 0; i < NUM_SLOTS; i++) begin
      newcomer = fresh_pasid();
      send_write(newcomer, pages[0], 6'(i), 1, 1'b0, 0, 1'b0);
      drain(1000);
      if (slot_of[i] >= 0) begin
        reg_read(16'(ADDR_SLOT + 4 * slot_of[i]), value);
        if (value[19:0] != newcomer) begin
          `TB_FAIL(("new PASID %0d of %0d went elsewhere: SLOT[%0d] of the least recently used PASID 0x%05x holds 0x%05x",
                    i, NUM_SLOTS, slot_of[i], recent[i], value[19:0]))
        end
      end
      recent[i] = newcomer;
    end

    // Make each slot in turn the least recently used one, aged past 256 writes
    phase("each slot in turn least recently used");
    for (int j = 0; j < NUM_SLOTS; j++) begin
      for (int k = 0; k < NUM_SLOTS; k++) begin
        if (k != j) begin
          send_write(recent[k], pages[0], 6'(k), 1, 1'b0, 0, 1'b0);
        end
      end
      for (int n = 0; n < 260; n++) begin
        send_write(recent[(j + 1) % NUM_SLOTS], pages[0], 6'(n), 1, 1'b0, 0, 1'b0);
      end
      newcomer = fresh_pasid();
      send_write(newcomer, pages[0], 6'(j), 1, 1'b0, 0, 1'b0);
      drain(4000);
      if (slot_of[j] >= 0) begin
        reg_read(16'(ADDR_SLOT + 4 * slot_of[j]), value);
        if (value[19:0] != newcomer) begin
          `TB_FAIL(("SLOT[%0d] of the least recently used PASID 0x%05x holds 0x%05x, expected the new PASID 0x%05x",
                    slot_of[j], recent[j], value[19:0], newcomer))
        end
      end
      recent[j] = newcomer;
    end

    least_recent_past_age_limit(recent);

    phase("one PASID holding every line");
    for (int i = 0; i < NUM_SLOTS; i++) begin
      recent[i] = fresh_pasid();
      send_write(recent[i], pages[0], 6'(i), 1, 1'b0, 0, 1'b0);
    end
    drain(10000);
    map_slots(recent, slot_of);
    for (int i = 0; i < NUM_SLOTS; i++) begin
      freeze_after(0, recent[(i + 1) % NUM_SLOTS], pages[0]);
      for (int n = 0; n < NUM_LINES + 2; n++) begin
        send_write(recent[i], pages[0], 6'(n), 1, 1'b0, 0, 1'b0);
      end
      wait_stalled(2000);
      if (slot_of[i] >= 0) begin
        reg_read(16'(ADDR_SLOT + 4 * slot_of[i]), value);
        if (value[27:20] != model.pending_of(recent[i]) || value[19:0] != recent[i]) begin
          `TB_FAIL(("SLOT[%0d] shows PASID 0x%05x with %0d writes held, expected 0x%05x with %0d",
                    slot_of[i], value[19:0], value[27:20], recent[i], model.pending_of(recent[i])))
        end
      end
      drain(4000);
    end

    // Count 64 and then 128 epochs in every slot, so that a repeated epoch would hit the cached page
    phase("epochs of every slot");
    for (int i = 0; i < NUM_SLOTS; i++) begin
      for (int round = 0; round < 2; round++) begin
        for (int n = 0; n < 64 * (round + 1); n++) begin
          send_invalidation(recent[i], 0);
        end
        wait_invalidations(4000);
        send_write(recent[i], pages[0], 6'(round), 1, 1'b0, 0, 1'b0);
        drain(1000);
      end
    end

    phase("flush");
    send_write(pasids[0], pages[0], 6'd11, 1, 1'b0, 0, 1'b0);
    drain(2000);
    reg_read(ADDR_WALKS, walks);
    reg_write(ADDR_CONTROL, 32'h1);
    flush_seen = cycle;
    log_beats = 1'b1;
    beat_cycles.delete();
    send_write(pasids[3], pages[3], 6'd14, 1, 1'b0, 0, 1'b0);
    send_invalidation(pasids[3], 0);
    reg_read(ADDR_STATUS, value);
    if (!value[1]) begin
      `TB_FAIL(("STATUS does not show the flush running just after CONTROL.flush"))
    end
    reg_expect(ADDR_CONTROL, 0, 32'hffff_ffff, "CONTROL after flush");
    core_tick(400);
    log_beats = 1'b0;
    if (beat_cycles.size() != 1 || beat_cycles[0] < flush_seen + 150) begin
      `TB_FAIL(("a beat offered just after CONTROL.flush was taken %0d cycles after the write's acknowledgement",
                beat_cycles.size() > 0 ? beat_cycles[0] - flush_seen : -1))
    end
    reg_expect(ADDR_STATUS, 32'h1, 32'h0000_0007, "STATUS after the flush");
    send_write(pasids[0], pages[0], 6'd12, 1, 1'b0, 0, 1'b0);
    send_write(pasids[2], pages[2], 6'd12, 1, 1'b0, 0, 1'b0);
    drain(2000);
    reg_expect(ADDR_WALKS, walks + 3, 32'hffff_ffff, "WALKS after a flush and three writes to cached pages");

    phase("clear");
    reg_write(ADDR_CONTROL, 32'h2);
    model.clear_counters();
    reg_expect(ADDR_CONTROL, 0, 32'hffff_ffff, "CONTROL after clear");
    for (bit [15:0] address = ADDR_WRITES; address <= ADDR_FAULT_ADDR_HI; address += 4) begin
      reg_expect(address, 0, 32'hffff_ffff, "counter or capture after clear");
    end
    for (int i = 0; i < 20; i++) begin
      send_random_write(pasids[i % 4], pages[i % 4], 0);
    end
    send_write(pasids[4], bad, 6'd13, 1, 1'b0, 0, 1'b0);
    drain(3000);
    check_counters();
  endtask

  // Walker responses against a flush. The flush shows at the ports as one run of tl_ready low, with
  // nothing else to hold the west edge off.
  bit        flush_watch;
  bit        low_at [longint];
  longint    flush_first_low;
  bit        watch_armed;
  bit [2:0]  watch_tag;
  bit        watch_seen;
  longint    watch_cycle;
  bit [39:0] watch_ppn;
  bit [15:0] watch_did;
  int        watch_flits;

  always @(posedge core_clk) begin
    if (core_rst_n && flush_watch) begin
      if (!tl_ready) begin
        low_at[cycle] = 1'b1;
        if (flush_first_low < 0) begin
          flush_first_low = cycle;
        end
      end
      if (watch_armed && wlk_rsp_valid && wlk_rsp_ready && !walker_offering_bogus && wlk_rsp_tag == watch_tag) begin
        watch_armed = 1'b0;
        watch_seen = 1'b1;
        watch_cycle = cycle;
        watch_ppn = wlk_rsp_ppn;
        watch_did = wlk_rsp_did;
      end
      if (watch_seen && mesh_valid && mesh_addr[51:12] == watch_ppn) begin
        watch_flits++;
      end
    end
  end

  function automatic longint low_run_end(input longint first);
    longint last;
    last = first;
    while (low_at.exists(last + 1)) begin
      last++;
    end
    return last;
  endfunction

  // Queue writes of one PASID that wait on one walk, with a hit behind them, and hold the walk
  task automatic hold_walk_of_writes(input bit [19:0] pasid, input bit [51:0] page, input bit [51:0] warm_page);
    walker_hold = 1'b0;
    send_write(pasid, warm_page, 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    walker_hold = 1'b1;
    send_write(pasid, page, 6'd1, 2, 1'b0, 0, 1'b0);
    send_write(pasid, page, 6'd2, 1, 1'b1, 0, 1'b0);
    send_write(pasid, warm_page, 6'd3, 2, 1'b0, 0, 1'b0);
    send_write(pasid, page, 6'd4, 1, 1'b0, 0, 1'b0);
    wait_tl_idle(200);
    wait_walk(pasid, page, 200);
    core_tick(4);
    foreach (walker_list[i]) begin
      if (walker_list[i].pasid == pasid && walker_list[i].vpn == page) begin
        watch_tag = walker_list[i].tag;
      end
    end
    low_at.delete();
    flush_first_low = -1;
    watch_seen = 1'b0;
    watch_flits = 0;
    watch_armed = 1'b1;
    flush_watch = 1'b1;
  endtask

  // Release the held walk so that its response is taken in cycle target
  task automatic release_at(input longint target, input bit [19:0] pasid, input bit [51:0] page);
    while (cycle < target) begin
      core_tick(1);
    end
    walker_release_page(pasid, page);
    walker_hold = 1'b0;
  endtask

  task automatic wait_flush_low(input int limit);
    int waited;
    waited = 0;
    while (flush_first_low < 0 && waited < limit) begin
      core_tick(1);
      waited++;
    end
  endtask

  // Check the outcome of one response against the flush around it. A response taken up to the cycle
  // before the last one with tl_ready low must leave the cache empty, one taken in that last cycle may
  // fill or not, and one taken later fills.
  task automatic check_flush_response(input string name, input bit [19:0] pasid, input bit [51:0] page,
                                      output longint first, output longint last);
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    bit [51:0] fresh;
    int        marker;
    int        walks;
    int        expected;
    string     place;

    // Wait for the register write and then for the end of the flush
    wait (!host_go);
    for (int i = 0; i < 2 * SWEEP_CYCLES && (watch_armed || !tl_ready); i++) begin
      core_tick(1);
    end
    drain(4000);
    flush_watch = 1'b0;
    first = flush_first_low;
    last = first < 0 ? -1 : low_run_end(first);
    if (first < 0 || last - first + 1 < SWEEP_CYCLES - 6) begin
      `TB_FAIL(("%s: no flush seen at the ports (tl_ready low from cycle %0d to %0d)", name, first, last))
      return;
    end
    if (!watch_seen) begin
      `TB_FAIL(("%s: the held walker response was never taken", name))
      return;
    end
    if (watch_flits != 4) begin
      `TB_FAIL(("%s: %0d flits of the four waiting on the walk carry the responded page 0x%010x", name, watch_flits, watch_ppn))
    end

    if (watch_cycle < last) begin
      expected = 1;
      place = (watch_cycle >= first) ? "during" : "before";
    end else if (watch_cycle == last) begin
      expected = -1;
      place = "at the end of";
    end else begin
      expected = 0;
      place = "after";
    end
    $display("[%0t] %s: response taken in cycle %0d, %s the flush (tl_ready low %0d to %0d, offset %0d from its start, %0d before its end)",
             $time, name, watch_cycle, place, first, last, watch_cycle - first, last - watch_cycle);

    // Write the page again; it misses unless the response filled the cache after the flush
    reg_read(ADDR_MISSES, misses_before);
    marker = request_log.size();
    send_write(pasid, page, 6'd5, 1, 1'b0, 0, 1'b0);
    drain(2000);
    reg_read(ADDR_MISSES, misses_after);
    walks = 0;
    for (int i = marker; i < request_log.size(); i++) begin
      if (request_log[i].pasid == pasid && request_log[i].vpn == page) begin
        walks++;
      end
    end
    if (expected >= 0 && walks != expected) begin
      `TB_FAIL(("%s: write of the page after a response taken %s the flush (cycle %0d, tl_ready low %0d to %0d) gave %0d walks, expected %0d",
                name, place, watch_cycle, first, last, walks, expected))
    end
    if (misses_after - misses_before != walks) begin
      `TB_FAIL(("%s: MISSES went up by %0d for a write that gave %0d walks", name, misses_after - misses_before, walks))
    end

    // Check that the domain was recorded, on the walk of a new page
    fresh = random_page();
    marker = request_log.size();
    send_write(pasid, fresh, 6'd6, 1, 1'b0, 0, 1'b0);
    drain(2000);
    if (request_log.size() != marker + 1) begin
      `TB_FAIL(("%s: a new page gave %0d walks", name, request_log.size() - marker))
    end else if (!request_log[marker].did_valid || request_log[marker].did != watch_did) begin
      `TB_FAIL(("%s: walk after the response carries domain 0x%04x valid %0d, expected 0x%04x valid",
                name, request_log[marker].did, request_log[marker].did_valid, watch_did))
    end
  endtask

  // Write CONTROL.flush with one walk held, and release the walk at an offset from the first cycle
  // with tl_ready low: one seen, or one predicted from reg_req when the offset comes before the fall
  task automatic flush_case(input int offset, input bit predicted, inout longint start_delay,
                            output longint first, output longint last);
    bit [19:0] pasid;
    bit [51:0] page;
    longint    requested;
    pasid = fresh_pasid();
    page = random_page();
    hold_walk_of_writes(pasid, page, random_page());
    fork
      reg_write(ADDR_CONTROL, 32'h1);
    join_none
    wait (reg_req);
    requested = cycle;
    if (predicted) begin
      release_at(requested + start_delay + offset, pasid, page);
    end else begin
      wait_flush_low(400);
      start_delay = flush_first_low - requested;
      release_at(flush_first_low + offset, pasid, page);
    end
    if (predicted) begin
      check_flush_response($sformatf("flush offset %0d, predicted", offset), pasid, page, first, last);
    end else begin
      check_flush_response($sformatf("flush offset %0d", offset), pasid, page, first, last);
    end
  endtask

  task automatic responses_during_flush();
    bit [19:0] pasid;
    bit [19:0] stepped;
    bit [51:0] page;
    longint    requested;
    longint    first;
    longint    last;
    longint    start_delay;
    longint    run_length;
    int        offsets [$];

    walker_setup(2, 6, 100);
    mesh_setup(1, 6);
    start_delay = -1;
    run_length = SWEEP_CYCLES;

    // Measure the fall of tl_ready and the length of the run first, then place responses before the
    // fall and around the end of the run
    phase("walker response taken during a flush");
    offsets = '{1, 2, 3, 128};
    foreach (offsets[n]) begin
      flush_case(offsets[n], 1'b0, start_delay, first, last);
      run_length = last - first + 1;
    end
    $display("[%0t] tl_ready falls %0d cycles after reg_req and stays low for %0d cycles", $time, start_delay, run_length);
    for (int offset = -4; offset <= 2; offset++) begin
      flush_case(offset, 1'b1, start_delay, first, last);
    end
    for (int from_end = -5; from_end <= 2; from_end++) begin
      flush_case(run_length - 1 + from_end, 1'b0, start_delay, first, last);
    end

    // Restart the flush with a second write and take the response near the end of the second sweep
    phase("walker response taken at the end of a restarted flush");
    for (int from_end = -5; from_end <= 0; from_end++) begin
      pasid = fresh_pasid();
      page = random_page();
      hold_walk_of_writes(pasid, page, random_page());
      reg_write(ADDR_CONTROL, 32'h1);
      core_tick(40);
      fork
        reg_write(ADDR_CONTROL, 32'h1);
      join_none
      wait (reg_req);
      requested = cycle;
      release_at(requested + start_delay + run_length - 1 + from_end, pasid, page);
      check_flush_response($sformatf("restarted flush, %0d from the predicted end", from_end), pasid, page,
                           first, last);
      if (last - first + 1 < run_length + 40) begin
        `TB_FAIL(("restarted flush: tl_ready low for only %0d cycles", last - first + 1))
      end
    end

    // Step one slot's epoch to 254, then let each 256th invalidation start the wrap flush
    phase("walker response taken during a wrap flush");
    core_reset(8);
    wait_core_ready();
    walker_setup(2, 6, 100);
    inv_ack_percent = 100;
    stepped = fresh_pasid();
    send_write(stepped, random_page(), 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    for (int i = 0; i < 253; i++) begin
      send_invalidation(stepped, 0);
    end
    wait_invalidations(20000);
    offsets = '{1, 128, run_length - 4, run_length - 3, run_length - 2, run_length - 1, run_length};
    foreach (offsets[n]) begin
      if (n > 0) begin
        for (int i = 0; i < 255; i++) begin
          send_invalidation(stepped, 0);
        end
        wait_invalidations(20000);
      end
      pasid = fresh_pasid();
      page = random_page();
      hold_walk_of_writes(pasid, page, random_page());
      flush_watch = 1'b0;
      send_invalidation(stepped, 0);
      @(posedge core_clk iff (core_rst_n && inv_req_valid && inv_req_ready));
      core_tick(1);
      flush_watch = 1'b1;
      wait_flush_low(400);
      release_at(flush_first_low + offsets[n], pasid, page);
      check_flush_response($sformatf("wrap flush offset %0d", offsets[n]), pasid, page, first, last);
    end
  endtask

  // Resets
  bit        traffic_on;
  bit [19:0] traffic_pasids [16];
  bit [51:0] traffic_pages [16];

  task automatic start_traffic();
    for (int i = 0; i < 16; i++) begin
      traffic_pasids[i] = fresh_pasid();
      traffic_pages[i] = random_page();
    end
    traffic_on = 1'b1;
    fork
      begin
        while (traffic_on) begin
          if (core_rst_n && tl_pending() < 8) begin
            send_random_write(traffic_pasids[$urandom % 16], traffic_pages[$urandom % 8], $urandom % 3);
          end
          if (core_rst_n && ($urandom % 40) == 0 && inv_queue.size() == 0) begin
            send_invalidation(traffic_pasids[$urandom % 16], 0);
          end
          core_tick(1);
        end
      end
    join_none
  endtask

  // Read a register while the core domain is reset at a chosen cycle of the transfer
  task automatic core_reset_during_read(input int offset, input bit [15:0] address,
                                        input bit [31:0] value_before, input bit [31:0] value_after);
    bit [31:0] value;
    bit        done;
    bit        finished;
    finished = 1'b0;
    fork
      begin
        reg_access(1'b0, address, 32'h0, value, done);
        finished = 1'b1;
      end
    join_none
    while (!reg_req) begin
      core_tick(1);
    end
    core_tick(offset);
    #(0.1 + 0.9 * ($urandom % 100) / 100.0);
    core_reset(4);
    while (!finished) begin
      core_tick(1);
    end
    if (!done) begin
      `TB_FAIL(("offset %0d: read of 0x%04x not completed across the core reset", offset, address))
    end else if (value != value_before && value != value_after) begin
      `TB_FAIL(("offset %0d: read of 0x%04x across the core reset gave 0x%08x, expected 0x%08x or 0x%08x",
                offset, address, value, value_before, value_after))
    end
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    bit [19:0] pasid;
    bit [51:0] page;

    walker_setup(5, 200, 100);
    mesh_setup(10, 40);
    inv_ack_percent = 80;

    // Stop the credits for a while before the reset, so that some are out when it hits
    for (int round = 0; round < 3; round++) begin
      phase_number("core reset in mid-traffic", round);
      start_traffic();
      core_tick(rand_range(300, 600));
      mesh_frozen = 1'b1;
      core_tick(rand_range(100, 300));
      $display("[%0t] %0d walks outstanding, %0d credits out, %0d writes held", $time,
               walker_list.size(), model.credits_out, model.pending_writes());
      if (walker_list.size() == 0 || model.credits_out == 0) begin
        $display("[%0t] note: reset hits with %0d walks and %0d credits out", $time, walker_list.size(), model.credits_out);
      end
      traffic_on = 1'b0;
      #(0.05 + 1.0 * ($urandom % 100) / 100.0);
      core_reset(4);
      mesh_frozen = 1'b0;

      // Offer a write, an invalidation and a register access in the first cycle after
      pasid = fresh_pasid();
      page = random_page();
      send_write(pasid, page, 6'd0, 2, 1'b0, 0, 1'b0);
      send_invalidation(pasid, 0);
      reg_read(ADDR_ID, value);
      if (value != ID_VALUE) begin
        `TB_FAIL(("ID reads 0x%08x right after the core reset", value))
      end
      wait_core_ready();
      drain(5000);
      check_counters();
    end

    phase("core reset in each cycle of a register transfer");
    walker_setup(2, 6, 100);
    mesh_setup(1, 4);
    for (int offset = 0; offset < 48; offset++) begin
      pasid = fresh_pasid();
      for (int i = 0; i < 3; i++) begin
        send_write(pasid, random_page(), 6'(i), 1, 1'b0, 0, 1'b0);
      end
      drain(2000);
      core_reset_during_read(offset, ADDR_WRITES, model.count_writes, 0);
      wait_core_ready();
    end
    drain(2000);
    check_counters();
  endtask

  // Access the registers while the register domain is reset at a chosen point
  task automatic reg_reset_during_access(input int offset, input int kind);
    bit [31:0] value;
    bit        done;
    bit        finished;
    finished = 1'b0;
    fork
      begin
        case (kind)
          0: reg_access(1'b0, ADDR_WRITES, 32'h0, value, done);
          1: reg_access(1'b1, 16'h0040, $urandom, value, done);
          default: reg_access(1'b0, ADDR_STATUS, 32'h0, value, done);
        endcase
        finished = 1'b1;
      end
    join_none
    while (!reg_req) begin
      core_tick(1);
    end
    core_tick(offset);
    reg_reset(4);
    while (!finished) begin
      core_tick(1);
    end
  endtask

  task automatic test_reset_reg();
    bit [31:0] value;

    walker_setup(2, 30, 100);
    mesh_setup(1, 10);

    phase("register reset in mid-access with core traffic running");
    start_traffic();
    for (int offset = 0; offset < 56; offset++) begin
      reg_reset_during_access(offset, offset % 3);
      reg_read(ADDR_ID, value);
      if (value != ID_VALUE) begin
        `TB_FAIL(("offset %0d: first access after the register reset read 0x%08x from ID", offset, value))
      end
      reg_expect(ADDR_CREDITS, 0, 32'hffff_ffe0, "CREDITS after a register reset");
      reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after a register reset");
    end
    traffic_on = 1'b0;
    drain(10000);
    check_counters();
  endtask

  task automatic test_reset_both();
    bit [31:0] value;
    bit        done;
    bit        finished;

    walker_setup(20, 100, 100);
    mesh_setup(5, 30);

    for (int offset = 0; offset < 40; offset++) begin
      if (offset % 8 == 0) begin
        phase_number("both resets from transfer offset", offset);
      end
      start_traffic();
      core_tick(rand_range(50, 300));
      finished = 1'b0;
      fork
        begin
          reg_access(1'b0, ADDR_WRITES, 32'h0, value, done);
          finished = 1'b1;
        end
      join_none
      while (!reg_req) begin
        core_tick(1);
      end
      core_tick(offset);
      traffic_on = 1'b0;
      fork
        core_reset(4);
        begin
          #((offset % 4) * 1.3);
          reg_reset(4);
        end
      join
      while (!finished) begin
        core_tick(1);
      end
      reg_read(ADDR_ID, value);
      if (value != ID_VALUE) begin
        `TB_FAIL(("offset %0d: ID reads 0x%08x right after both resets", offset, value))
      end
      wait_core_ready();
      if (offset % 8 == 7) begin
        drain(5000);
        check_counters();
      end
    end
    drain(5000);
    check_counters();
  endtask

  // Random soak
  task automatic test_random();
    bit [19:0] pasids [80];
    bit [51:0] pages [80][8];
    int        index;

    walker_setup(1, 120, 85);
    mesh_setup(1, 30);
    walker_bogus = 1'b1;
    inv_ack_percent = 75;
    for (int i = 0; i < 80; i++) begin
      pasids[i] = fresh_pasid();
      for (int j = 0; j < 8; j++) begin
        pages[i][j] = random_page();
      end
      if (i % 5 == 0) begin
        model.set_fault_page(pasids[i], pages[i][7]);
      end
    end
    toggling = 1'b1;
    fork
      begin
        while (toggling) begin
          core_tick(rand_range(20, 400));
          mesh_frozen = !mesh_frozen;
        end
        mesh_frozen = 1'b0;
      end
    join_none
    for (int round = 0; round < 4; round++) begin
      phase_number("random traffic", round);
      for (int n = 0; n < 500; n++) begin
        index = ($urandom % 4 == 0) ? $urandom % 80 : $urandom % 12;
        if (($urandom % 100) < 3) begin
          send_broken_write(pasids[index], pages[index][$urandom % 8], $urandom % 5);
        end else begin
          send_random_write(pasids[index], pages[index][$urandom % 8], ($urandom % 3 == 0) ? $urandom % 4 : 0);
        end
        if (($urandom % 60) == 0) begin
          send_invalidation(pasids[$urandom % 12], $urandom % 8);
        end
      end
      wait_tl_idle(60000);
    end
    toggling = 1'b0;
    core_tick(500);
    walker_bogus = 1'b0;
    drain(30000);
    check_counters();
  endtask

  // Every line of the buffer waits on one walk, so that one response wakes them all, heads or not
  task automatic every_line_on_one_walk();
    bit [19:0] pasid;
    bit [51:0] page;
    for (int variant = 0; variant < 2; variant++) begin
      phase_number("every line waits on one walk, faulting", variant);
      pasid = fresh_pasid();
      page = random_page();
      if (variant == 1) begin
        model.set_fault_page(pasid, page);
      end
      walker_hold = 1'b1;
      for (int i = 0; i < NUM_LINES + 4; i++) begin
        send_write(pasid, page, 6'(i), 1, 1'(i), 0, 1'b0);
      end
      wait_walk(pasid, page, 200);
      wait_stalled(2000);
      walker_release_page(pasid, page);
      walker_hold = 1'b0;
      drain(6000);
    end
  endtask

  // Join a responded entry while the mesh holds the first line back
  task automatic join_with_mesh_stopped();
    bit [19:0] pasid;
    bit [51:0] page;
    bit [19:0] filler;
    bit [51:0] filler_page;
    phase("second line joins around the response, mesh stopped");
    filler = fresh_pasid();
    filler_page = random_page();
    for (int offset = -4; offset <= 8; offset++) begin
      pasid = fresh_pasid();
      page = random_page();
      freeze_after(0, filler, filler_page);
      walker_hold = 1'b1;
      send_write(pasid, page, 6'd20, 2, 1'b0, 0, 1'b0);
      wait_walk(pasid, page, 200);
      if (offset < 0) begin
        send_write(pasid, page, 6'd21, 1, 1'b1, 0, 1'b0);
        core_tick(-offset);
        walker_release_page(pasid, page);
      end else begin
        walker_release_page(pasid, page);
        core_tick(offset);
        send_write(pasid, page, 6'd21, 1, 1'b1, 0, 1'b0);
      end
      walker_hold = 1'b0;
      core_tick(60);
      mesh_frozen = 1'b0;
      drain(4000);
    end
  endtask

  // Leave each miss entry in turn as the only free one; a cold write must then be taken and walked
  task automatic each_entry_last_free();
    bit [19:0] pasids [8];
    bit [51:0] pages [8];
    bit [19:0] pasid;
    bit [51:0] page;
    bit [19:0] freed;
    int        waited;
    phase("each miss entry in turn the last one free");
    walker_setup(2, 4, 100);
    for (int tag = 0; tag < 8; tag++) begin
      walker_hold = 1'b1;
      for (int i = 0; i < 8; i++) begin
        pasids[i] = fresh_pasid();
        pages[i] = random_page();
        send_write(pasids[i], pages[i], 6'(i), 1, 1'b0, 0, 1'b0);
      end
      for (int i = 0; i < 300 && walker_list.size() < 8; i++) begin
        core_tick(1);
      end
      if (walker_list.size() != 8) begin
        `TB_FAIL(("%0d walks outstanding with 8 cold pages and 8 miss entries", walker_list.size()))
      end
      freed = '0;
      foreach (walker_list[i]) begin
        if (walker_list[i].tag == 3'(tag)) begin
          freed = walker_list[i].pasid;
          walker_list[i].held = 1'b0;
          walker_list[i].due = cycle;
        end
      end
      waited = 0;
      while ((tag_outstanding(3'(tag)) || model.pending_of(freed) > 0) && waited < 300) begin
        core_tick(1);
        waited++;
      end
      core_tick(4);
      pasid = fresh_pasid();
      page = random_page();
      send_write(pasid, page, 6'd0, 1, 1'b0, 0, 1'b0);
      waited = 0;
      while (!walk_waiting(pasid, page) && waited < 100) begin
        core_tick(1);
        waited++;
      end
      if (!walk_waiting(pasid, page)) begin
        `TB_FAIL(("cold write not walked within 100 cycles while miss entry %0d is free and every other entry walks", tag))
      end
      walker_hold = 1'b0;
      walker_release_all();
      drain(3000);
    end
  endtask

  // A response of the slot's current epoch records the domain for the slot's next walk; a fault does not
  task automatic domain_on_next_walk();
    bit [19:0] pasid;
    bit [51:0] page;
    int        marker;
    bit [15:0] expected;
    phase("recorded domain on the next walk");
    for (int i = 0; i < 8; i++) begin
      pasid = fresh_pasid();
      page = random_page();
      if (i % 2 == 1) begin
        model.set_fault_page(pasid, page);
      end
      send_write(pasid, page, 6'd0, 1, 1'b0, 0, 1'b0);
      drain(2000);
      marker = request_log.size();
      send_write(pasid, random_page(), 6'd1, 1, 1'b0, 0, 1'b0);
      drain(2000);
      expected = model.domain_of(pasid, model.generation_of(pasid));
      if (request_log.size() != marker + 1) begin
        `TB_FAIL(("second page of PASID 0x%05x gave %0d walks", pasid, request_log.size() - marker))
      end else if (i % 2 == 0 && (!request_log[marker].did_valid || request_log[marker].did != expected)) begin
        `TB_FAIL(("walk after a response of PASID 0x%05x carries domain 0x%04x valid %0d, expected 0x%04x valid",
                  pasid, request_log[marker].did, request_log[marker].did_valid, expected))
      end else if (i % 2 == 1 && request_log[marker].did_valid) begin
        `TB_FAIL(("walk after a fault response of PASID 0x%05x carries domain 0x%04x as valid",
                  pasid, request_log[marker].did))
      end
    end
  endtask

  // Join an answered entry in the cycle before a cold write of another PASID reaches C3, with the two
  // lines 1, 2 or 4 apart at every depth. The joined page faults, so that nothing is filled and its
  // later writes join instead of hitting. A held walk at line 0 keeps the owner's lines in place, and
  // the cold line must wait for its own walk, so no flit may leave.
  task automatic join_beside_cold_head();
    bit [19:0] owner;
    bit [19:0] passer;
    bit [19:0] cold;
    bit [51:0] passer_page;
    bit [51:0] held_page;
    bit [51:0] joined_page;
    bit [51:0] cold_page;
    int        distances [3];
    int        distance;
    longint    flits_before;
    int        waited;

    walker_setup(1, 4, 100);
    owner = fresh_pasid();
    passer = fresh_pasid();
    cold = fresh_pasid();
    passer_page = random_page();
    send_write(passer, passer_page, 6'd0, 1, 1'b0, 0, 1'b0);
    send_write(cold, random_page(), 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    distances = '{1, 2, 4};
    foreach (distances[d]) begin
      distance = distances[d];
      phase_number("join in the cycle before a cold head, lines apart by", distance);
      for (int low = 2; low + distance < NUM_LINES; low++) begin
        held_page = random_page();
        joined_page = random_page();
        cold_page = random_page();
        model.set_fault_page(owner, joined_page);
        walker_hold = 1'b1;

        // Hold line 0 on a walk and fill up to the hole with writes that join one answered entry
        send_write(owner, held_page, 6'd0, 1, 1'b0, 0, 1'b0);
        send_write(owner, joined_page, 6'd1, 1, 1'b0, 0, 1'b0);
        wait_walk(owner, joined_page, 200);
        walker_release_page(owner, joined_page);
        for (int i = 2; i < low; i++) begin
          send_write(owner, joined_page, 6'(i), 1, 1'b0, 0, 1'b0);
        end
        send_write(passer, passer_page, 6'd1, 1, 1'b0, 0, 1'b0);
        for (int i = 1; i < distance; i++) begin
          send_write(owner, joined_page, 6'(low + i), 1, 1'b0, 0, 1'b0);
        end
        send_write(passer, passer_page, 6'd2, 1, 1'b0, 0, 1'b0);
        wait_tl_idle(500);

        // Let the passer leave, and answer its walk if its page was evicted
        waited = 0;
        while (model.pending_of(passer) > 0 && waited < 500) begin
          walker_release_page(passer, passer_page);
          core_tick(1);
          waited++;
        end
        core_tick(4);

        // Send the join and the cold write back to back into the two free lines
        flits_before = flits_seen;
        send_write(owner, joined_page, 6'd63, 1, 1'b1, 0, 1'b0);
        send_write(cold, cold_page, 6'd0, 1, 1'b0, 0, 1'b0);
        wait_walk(cold, cold_page, 200);
        core_tick(20);
        if (flits_seen != flits_before) begin
          `TB_FAIL(("lines %0d and %0d: %0d flits left while every line waited on a held walk", low, low + distance,
                    flits_seen - flits_before))
        end
        walker_hold = 1'b0;
        walker_release_all();
        drain(4000);
        wait_lines_free(20);
      end
    end
  endtask

  // Poll STATUS until every line is free, because the model does not see faulted writes retire
  task automatic wait_lines_free(input int limit);
    bit [31:0] status;
    reg_read(ADDR_STATUS, status);
    for (int i = 0; i < limit && status[15:8] != NUM_LINES; i++) begin
      reg_read(ADDR_STATUS, status);
    end
    if (status[15:8] != NUM_LINES) begin
      `TB_FAIL(("STATUS shows %0d free lines after %0d reads, with every write retired", status[15:8], limit))
    end
  endtask

  // Count each slot's epoch from a core reset. A binding and each invalidation of the slot's PASID step
  // it by one, and the step that brings it to 255 starts a flush, so a page of another slot stays
  // cached through the 254th step and misses after the 255th.
  task automatic wrap_flush_each_slot();
    bit [19:0] owners [NUM_SLOTS];
    bit [51:0] pages [NUM_SLOTS];
    bit [31:0] status;
    int        probe;
    int        marker;

    phase("wrap flush at the 255th epoch of each slot");
    bind_every_slot(owners, pages);
    inv_ack_percent = 100;
    reg_read(ADDR_STATUS, status);
    if (status[22:16] != NUM_SLOTS) begin
      `TB_FAIL(("STATUS shows %0d bound slots after %0d new PASIDs", status[22:16], NUM_SLOTS))
    end

    for (int i = 0; i < NUM_SLOTS; i++) begin
      probe = (i + 1) % NUM_SLOTS;
      send_write(owners[probe], pages[probe], 6'd1, 1, 1'b0, 0, 1'b0);
      drain(2000);

      // Step the epoch from 1 to 254
      for (int n = 0; n < 253; n++) begin
        send_invalidation(owners[i], 0);
      end
      wait_invalidations(20000);
      marker = request_log.size();
      send_write(owners[probe], pages[probe], 6'd2, 1, 1'b0, 0, 1'b0);
      drain(2000);
      if (request_log.size() != marker) begin
        `TB_FAIL(("PASID 0x%05x: cached page walked again after its slot's 254th epoch step, so a flush came early",
                  owners[probe]))
      end

      // Step it to 255
      send_invalidation(owners[i], 0);
      wait_invalidations(2000);
      marker = request_log.size();
      send_write(owners[probe], pages[probe], 6'd3, 1, 1'b0, 0, 1'b0);
      drain(2000);
      if (request_log.size() != marker + 1) begin
        `TB_FAIL(("PASID 0x%05x: %0d walks of a cached page after the 255th epoch step of PASID 0x%05x, expected 1 after the flush",
                  owners[probe], request_log.size() - marker, owners[i]))
      end
    end
  endtask

  // Print the figures of the last timed acknowledgement
  function automatic void ack_note(input string name);
    $display("[%0t] %s: acknowledged %0d cycles after the handshake, %0d with tl_ready low, %0d walker fills, %0d falls",
             $time, name, ack_rise_cycle - ack_request_cycle, ack_blocked, ack_fills(ack_rise_cycle), ack_falls);
  endfunction

  // Drive each cause that holds an invalidation with no earlier write in stage I
  task automatic ack_bound_cases();
    bit [19:0] idle;
    bit [19:0] walkers [6];
    bit [19:0] pasids [NUM_SLOTS];
    bit [51:0] pages [NUM_SLOTS];
    bit [19:0] newcomer;
    bit [19:0] stepped;
    longint    requested;
    longint    start_delay;
    int        steps;

    walker_setup(2, 6, 100);
    mesh_setup(1, 6);
    inv_ack_percent = 100;
    idle = fresh_pasid();
    send_write(idle, random_page(), 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);

    // Take the invalidation while six walker responses fill the cache in consecutive cycles. Two miss
    // entries stay free, so that tl_ready stays high.
    phase("acknowledgement against walker fills");
    for (int offset = -2; offset <= 4; offset++) begin
      walker_hold = 1'b1;
      for (int i = 0; i < 6; i++) begin
        walkers[i] = fresh_pasid();
        send_write(walkers[i], random_page(), 6'(i), 1, 1'b0, 0, 1'b0);
      end
      for (int i = 0; i < 400 && walker_list.size() < 6; i++) begin
        core_tick(1);
      end
      core_tick(4);
      walker_release_all();
      walker_hold = 1'b0;
      core_tick(offset + 2);
      send_invalidation(idle, 0);
      wait_invalidations(2000);
      ack_note($sformatf("fills, invalidation sent %0d cycles after the release", offset + 2));
      drain(3000);
    end

    // Start a flush around the handshake, then restart one while the invalidation waits
    phase("acknowledgement against a flush that starts around it");
    start_delay = -1;
    for (int offset = -6; offset <= 2; offset++) begin
      fork
        reg_write(ADDR_CONTROL, 32'h1);
      join_none
      wait (reg_req);
      requested = cycle;
      if (start_delay < 0) begin
        while (tl_ready) begin
          core_tick(1);
        end
        start_delay = cycle - requested;
      end else begin
        while (cycle < requested + start_delay + offset) begin
          core_tick(1);
        end
        send_invalidation(idle, 0);
        wait_invalidations(2000);
        ack_note($sformatf("flush, invalidation sent %0d cycles from the fall of tl_ready", offset));
      end
      wait (!host_go);
      while (!tl_ready) begin
        core_tick(1);
      end
      core_tick(10);
    end
    reg_write(ADDR_CONTROL, 32'h1);
    core_tick(30);
    send_invalidation(idle, 0);
    core_tick(100);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_invalidations(2000);
    ack_note("flush restarted while the invalidation waits");
    drain(2000);

    // Bring one slot to epoch 254 and rebind it, so that the binding starts the wrap flush with an
    // invalidation of an idle PASID right behind it
    phase("acknowledgement behind a binding that starts the wrap flush");
    bind_every_slot(pasids, pages);
    inv_ack_percent = 100;
    idle = pasids[NUM_SLOTS - 1];
    stepped = pasids[0];
    steps = 253;
    for (int offset = 0; offset <= 2; offset++) begin
      for (int i = 0; i < steps; i++) begin
        send_invalidation(stepped, 0);
      end
      wait_invalidations(20000);
      for (int i = 1; i < NUM_SLOTS; i++) begin
        send_write(pasids[i], pages[i], 6'(offset), 1, 1'b0, 0, 1'b0);
      end
      drain(4000);
      newcomer = fresh_pasid();
      send_write(newcomer, random_page(), 6'd1, 1, 1'b0, 0, 1'b0);
      send_invalidation(idle, offset);
      wait_invalidations(2000);
      ack_note($sformatf("wrap flush of a binding, invalidation offered %0d cycles after the write", offset));
      drain(2000);
      stepped = newcomer;
      pasids[0] = newcomer;
      pages[0] = random_page();
      send_write(newcomer, pages[0], 6'd2, 1, 1'b0, 0, 1'b0);
      drain(2000);
      steps = 255;
    end
    check_counters();
  endtask

  // Cache a page while the slot's epoch is 255, step the epoch 256 times back to 255, and offer a write
  // of the page in the cycle after the last invalidation's handshake. The write is later than the
  // invalidation, so it must miss and be walked again.
  task automatic test_wrap_stale();
    bit [19:0] pasid;
    bit [51:0] page;
    int        marker;

    walker_setup(2, 6, 100);
    mesh_setup(2, 6);
    inv_ack_percent = 100;
    pasid = fresh_pasid();
    page = random_page();

    phase("page cached at epoch 255");
    send_write(pasid, random_page(), 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    for (int n = 0; n < 254; n++) begin
      send_invalidation(pasid, 0);
    end
    wait_invalidations(20000);
    send_write(pasid, page, 6'd1, 1, 1'b0, 0, 1'b0);
    drain(2000);

    phase("write in the cycle after the epoch steps back to 255");
    for (int n = 0; n < 255; n++) begin
      send_invalidation(pasid, 0);
    end
    wait_invalidations(20000);
    marker = request_log.size();
    send_invalidation(pasid, 0);
    @(posedge core_clk iff (core_rst_n && inv_req_valid && inv_req_ready));
    send_write(pasid, page, 6'd2, 1, 1'b0, 0, 1'b0);
    drain(4000);
    if (request_log.size() != marker + 1) begin
      `TB_FAIL(("write behind the epoch's return to 255 gave %0d walks, expected 1", request_log.size() - marker))
    end
    check_counters();
  endtask

  // Touch the slots 16 writes apart and bring each new PASID when the oldest one is 1030 writes old,
  // past the 1023 that the age can show, while the next oldest is still below it. Every touch comes
  // before the first new PASID, so that no other slot has reached the limit by then.
  task automatic least_recent_past_age_limit(ref bit [19:0] recent [NUM_SLOTS]);
    int        slot_of [NUM_SLOTS];
    bit [19:0] newcomers [NUM_SLOTS];
    bit [19:0] hot;
    bit [51:0] page;
    int        touch;
    int        arrival;
    bit [31:0] value;
    localparam int SPACING = 16;
    localparam int OLDEST = 1030;

    page = random_page();
    for (int pass = 0; pass < 2; pass++) begin
      phase_number("least recently used slot past the age limit, pass", pass);
      map_slots(recent, slot_of);
      hot = recent[0];
      for (int t = 0; t <= SPACING * (NUM_SLOTS - 2) + OLDEST; t++) begin
        touch = t / SPACING + 1;
        arrival = (t - OLDEST) / SPACING + 1;
        if (t % SPACING == 0 && touch < NUM_SLOTS) begin
          send_write(recent[touch], page, 6'(t), 1, 1'b0, 0, 1'b0);
        end else if (t >= OLDEST && (t - OLDEST) % SPACING == 0 && arrival < NUM_SLOTS) begin
          newcomers[arrival] = fresh_pasid();
          send_write(newcomers[arrival], page, 6'(t), 1, 1'b0, 0, 1'b0);
        end else begin
          send_write(hot, page, 6'(t), 1, 1'b0, 0, 1'b0);
        end
      end
      drain(20000);
      for (int j = 1; j < NUM_SLOTS; j++) begin
        if (slot_of[j] >= 0) begin
          reg_read(16'(ADDR_SLOT + 4 * slot_of[j]), value);
          if (value[19:0] != newcomers[j]) begin

            `TB_FAIL(("SLOT[%0d], the least recently used at 1030 writes old, holds 0x%05x, expected the new PASID 0x%05x",
                      slot_of[j], value[19:0], newcomers[j]))
          end
        end
      end
      // Move the hot PASID into a checked place for the second pass
      recent[0] = newcomers[1];
      recent[1] = hot;
      for (int j = 2; j < NUM_SLOTS; j++) begin
        recent[j] = newcomers[j];
      end
    end
  endtask

  // Return a credit in every cycle while flits go out at a full counter; the one of each flit's own
  // cycle counts, so the counter must stay at its reset value
  task automatic credit_in_flit_cycle(input bit [19:0] pasid, input bit [51:0] page);
    longint start;
    phase("credit returned in the flit cycle at a full counter");
    wait_credits_home(1000);
    core_tick(20);
    mesh_frozen = 1'b1;
    mesh_flood = 1'b1;
    start = flits_seen;
    for (int i = 0; i < 12; i++) begin
      send_write(pasid, page, 6'(i), 1 + i % 2, 1'b0, 0, 1'b0);
    end
    wait_flits(start + 18, 500);
    core_tick(10);
    mesh_flood = 1'b0;
    core_tick(5);
    reg_expect(ADDR_CREDITS, MESH_CREDITS, 32'h1f, "CREDITS after credits in the flit cycles");
    start = flits_seen;
    for (int i = 0; i < 24; i++) begin
      send_write(pasid, page, 6'(i), 1, 1'b0, 0, 1'b0);
    end
    core_tick(300);
    if (flits_seen - start != MESH_CREDITS) begin
      `TB_FAIL(("%0d flits sent after credits in the flit cycles, expected %0d", flits_seen - start, MESH_CREDITS))
    end
    mesh_frozen = 1'b0;
    drain(5000);
  endtask

  // Start a stream of back-to-back first beats at each line from 1 to 9, with the mesh stopped, so that
  // the line candidate is taken in consecutive cycles at every depth whatever the ingress bubbles
  task automatic back_to_back_from_each_line();
    bit [19:0] filler;
    bit [51:0] filler_page;
    bit [19:0] pasid;
    bit [51:0] page;
    phase("back-to-back first beats from each starting line");
    filler = fresh_pasid();
    filler_page = random_page();
    pasid = fresh_pasid();
    page = random_page();
    send_write(pasid, page, 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    for (int start = 1; start <= 9; start++) begin
      freeze_after(0, filler, filler_page);
      for (int i = 0; i < start; i++) begin
        send_write(filler, filler_page, 6'(i), 1, 1'b0, 0, 1'b0);
      end
      wait_tl_idle(200);
      core_tick(10);
      for (int i = 0; i < NUM_LINES; i++) begin
        send_write(pasid, page, 6'(i), 1, 1'(i), 0, 1'b0);
      end
      wait_stalled(2000);
      mesh_frozen = 1'b0;
      drain(6000);
    end
  endtask

  // A second write of a faulting page arrives at each cycle around the first one's retirement; one
  // that finds the answered entry joins it and must retire as the head without a fill. Lines below
  // are held by a walk that stays unanswered, so that the pair moves up the buffer one line a step.
  task automatic join_faulted_walk();
    bit [19:0] holder;
    bit [51:0] holder_page;
    bit [19:0] pasid;
    bit [51:0] page;
    phase("second write joins a faulted walk around its retirement");
    for (int offset = 0; offset <= 16; offset++) begin
      pasid = fresh_pasid();
      page = random_page();
      model.set_fault_page(pasid, page);
      walker_hold = 1'b1;
      send_write(pasid, page, 6'd0, 1, 1'b0, 0, 1'b0);
      wait_walk(pasid, page, 200);
      walker_release_page(pasid, page);
      core_tick(offset);
      send_write(pasid, page, 6'd1, 1, 1'b1, 0, 1'b0);
      walker_hold = 1'b0;
      drain(2000);
    end

    phase("second write joins a faulted walk at each buffer depth");
    holder = fresh_pasid();
    holder_page = random_page();
    walker_hold = 1'b1;
    for (int depth = 0; depth < NUM_LINES - 3; depth++) begin
      if (depth > 0) begin
        send_write(holder, holder_page, 6'(depth), 1, 1'b0, 0, 1'b0);
        wait_tl_idle(200);
      end
      for (int offset = 0; offset <= 4; offset++) begin
        pasid = fresh_pasid();
        page = random_page();
        model.set_fault_page(pasid, page);
        send_write(pasid, page, 6'd0, 1, 1'b0, 0, 1'b0);
        wait_walk(pasid, page, 200);
        walker_release_page(pasid, page);
        core_tick(offset);
        send_write(pasid, page, 6'd1, 1, 1'b1, 0, 1'b0);
        wait_tl_idle(200);
        for (int i = 0; i < 40; i++) begin
          core_tick(1);
          walker_release_page(pasid, page);
        end
      end
    end
    walker_hold = 1'b0;
    drain(4000);

    // Count the retirements, which the model can't see one by one
    reg_expect(ADDR_FAULTS, model.count_faulted, 32'hffff_ffff, "FAULTS after the joins at each depth");
  endtask

  // Open a two-line hole at each odd depth of an otherwise held buffer and stream into it, so that the
  // line after the hole's first is chosen while the lines above the hole are all taken. The hole's
  // writes come with gaps, so that its lines are neighbours whatever order back-to-back takes use.
  task automatic stream_into_hole();
    bit [19:0] low;
    bit [19:0] hole;
    bit [19:0] high;
    bit [19:0] stream;
    bit [51:0] low_page;
    bit [51:0] hole_page;
    bit [51:0] high_page;
    bit [51:0] stream_page;
    phase("back-to-back first beats into a two-line hole at each odd depth");
    stream = fresh_pasid();
    stream_page = random_page();
    send_write(stream, stream_page, 6'd0, 1, 1'b0, 0, 1'b0);
    drain(2000);
    for (int depth = 1; depth < NUM_LINES - 10; depth += 2) begin
      low = fresh_pasid();
      hole = fresh_pasid();
      high = fresh_pasid();
      low_page = random_page();
      hole_page = random_page();
      high_page = random_page();
      walker_hold = 1'b1;
      for (int i = 0; i < depth; i++) begin
        send_write(low, low_page, 6'(i), 1, 1'b0, 0, 1'b0);
      end
      send_write(hole, hole_page, 6'd0, 1, 1'b0, 3, 1'b0);
      send_write(hole, hole_page, 6'd1, 1, 1'b1, 3, 1'b0);
      for (int i = 0; i < NUM_LINES - depth - 8; i++) begin
        send_write(high, high_page, 6'(i), 1, 1'b0, i == 0 ? 3 : 0, 1'b0);
      end
      wait_tl_idle(1000);
      core_tick(10);
      walker_release_page(hole, hole_page);
      for (int i = 0; i < 200 && model.pending_of(hole) > 0; i++) begin
        core_tick(1);
      end
      core_tick(4);
      for (int i = 0; i < 4; i++) begin
        send_write(stream, stream_page, 6'(i), 1, 1'b0, 0, 1'b0);
      end
      wait_tl_idle(500);
      core_tick(20);
      walker_hold = 1'b0;
      walker_release_all();
      drain(4000);
    end
  endtask

  // Model counterexamples
  localparam bit [19:0] CASE_A     = 20'h00A01;
  localparam bit [19:0] CASE_B     = 20'h00B02;
  localparam bit [19:0] CASE_C     = 20'h00C03;
  localparam bit [51:0] CASE_V     = 52'h0_0000_0001_2345;
  localparam bit [51:0] CASE_FAULT = 52'h0_0000_0001_2F45;

  longint case_base;
  int     case_marker;
  string  case_name;

  // Start a case from a fresh reset, so that no slot, translation or miss entry is left from before
  task automatic case_begin(input string name, input int shift);
    case_name = name;
    if (shift == 0) begin
      phase(name);
    end else begin
      phase_number({name, " with the marked input moved by"}, shift);
    end
    mesh_frozen = 1'b0;
    walker_hold = 1'b0;
    core_reset(8);
    wait_core_ready();
    walker_setup(2, 4, 100);
    mesh_setup(2, 6);
    walker_hold = 1'b1;
    case_marker = request_log.size();
    ack_rise_seen = 1'b0;
    last_flit_cycle.delete();
    flit_count.delete();
    left_cycles.delete();
    case_base = cycle;
  endtask

  // Restart the case clock, so that cycle 1 is the next handshake after a setup
  task automatic case_clock();
    case_marker = request_log.size();
    case_base = cycle;
  endtask

  task automatic at(input int number);
    while (cycle < case_base + number) begin
      core_tick(1);
    end
  endtask

  function automatic void case_write(input bit [19:0] pasid, input bit [51:0] page, input int beats);
    send_write(pasid, page, 6'd0, beats, 1'b0, 0, 1'b0);
  endfunction

  // Queue single beats, for a write whose second beat comes late
  function automatic void send_beat(input bit [19:0] pasid, input bit [51:0] page, input bit half,
                                    input bit last, input int gap);
    tl_queue.push_back('{last: last, pasid: pasid, addr: {page, 6'd0, half, 5'd0}, be: $urandom,
                         data: random_data(), gap: gap});
  endfunction

  function automatic int case_walks();
    return request_log.size() - case_marker;
  endfunction

  // Answer the case's walk number k (from 0) now, or as soon as it is requested
  task automatic answer_walk(input int index);
    int waited;
    waited = 0;
    while (case_walks() <= index && waited < 300) begin
      core_tick(1);
      waited++;
    end
    if (case_walks() <= index) begin
      `TB_FAIL(("%s: walk %0d was never requested", case_name, index))
      return;
    end
    foreach (walker_list[i]) begin
      if (walker_list[i].tag == request_log[case_marker + index].tag) begin
        walker_list[i].held = 1'b0;
        walker_list[i].due = cycle;
      end
    end
  endtask

  task automatic answer_walk_at(input int index, input int number);
    at(number);
    answer_walk(index);
  endtask

  task automatic expect_walks(input int expected);
    if (case_walks() != expected) begin
      `TB_FAIL(("%s: %0d walker requests, expected %0d", case_name, case_walks(), expected))
    end
  endtask

  // Check the domain of the case's walk number k
  task automatic expect_domain(input int index, input bit expected_valid);
    if (case_walks() <= index) begin
      `TB_FAIL(("%s: walk %0d was never requested", case_name, index))
    end else if (request_log[case_marker + index].did_valid != expected_valid) begin
      `TB_FAIL(("%s: walk %0d of PASID 0x%05x has wlk_req_did_valid %0d, expected %0d", case_name, index,
                request_log[case_marker + index].pasid, request_log[case_marker + index].did_valid, expected_valid))
    end
  endtask

  // Check that the acknowledgement came no earlier than the last flit of the PASID's earlier writes
  task automatic expect_ack_after(input bit [19:0] pasid, input int earlier);
    if (!ack_rise_seen) begin
      `TB_FAIL(("%s: no acknowledgement was seen", case_name))
    end else if (!left_cycles.exists(pasid) || left_cycles[pasid].size() < earlier) begin
      `TB_FAIL(("%s: fewer than %0d writes of PASID 0x%05x left", case_name, earlier, pasid))
    end else if (ack_rise_cycle < left_cycles[pasid][earlier - 1]) begin
      `TB_FAIL(("%s: inv_ack_valid rose in cycle %0d, before the last flit of earlier write %0d of PASID 0x%05x in cycle %0d",
                case_name, ack_rise_cycle - case_base, earlier, pasid, left_cycles[pasid][earlier - 1] - case_base))
    end
  endtask

  task automatic expect_flits(input bit [19:0] pasid, input int expected);
    int seen;
    seen = flit_count.exists(pasid) ? flit_count[pasid] : 0;
    if (seen != expected) begin
      `TB_FAIL(("%s: %0d writes of PASID 0x%05x left with flits, expected %0d", case_name, seen, pasid, expected))
    end
  endtask

  task automatic case_end();
    drain(4000);
    wait_invalidations(2000);
  endtask

  // Write A3 after the acknowledgement and check that its walk carries no domain
  task automatic domain_after_ack(input int index);
    wait_invalidations(2000);
    case_write(CASE_A, CASE_V, 1);
    answer_walk(index);
    expect_domain(index, 1'b0);
  endtask

  task automatic mc_join_old_epoch();
    case_begin("mc_join_old_epoch", 0);
    case_write(CASE_A, CASE_V, 1);
    wait_walk(CASE_A, CASE_V, 100);
    send_invalidation(CASE_A, 0);
    while (inv_queue.size() > 0) begin
      core_tick(1);
    end
    case_write(CASE_A, CASE_V, 1);
    wait_tl_idle(100);
    core_tick(4);
    answer_walk(0);
    answer_walk(1);
    case_end();
    expect_walks(2);
    expect_flits(CASE_A, 2);
    expect_ack_after(CASE_A, 1);
  endtask

  task automatic mc_late_domain();
    case_begin("mc_late_domain", 0);
    case_write(CASE_A, CASE_V, 1);
    wait_walk(CASE_A, CASE_V, 100);
    send_invalidation(CASE_A, 0);
    while (inv_queue.size() > 0) begin
      core_tick(1);
    end
    answer_walk(0);
    domain_after_ack(1);
    case_end();
    expect_walks(2);
  endtask

  task automatic mc_inv_passes_write();
    case_begin("mc_inv_passes_write", 0);
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    send_invalidation(CASE_A, 0);
    wait_walk(CASE_A, CASE_V, 100);
    core_tick(20);
    answer_walk(0);
    case_end();
    expect_ack_after(CASE_A, 1);
  endtask

  task automatic mc_ack_before_flit();
    case_begin("mc_ack_before_flit", 0);
    walker_hold = 1'b0;
    freeze_after(0, CASE_B, CASE_V);
    walker_hold = 1'b1;
    case_clock();
    case_write(CASE_A, CASE_V, 1);
    wait_walk(CASE_A, CASE_V, 100);
    send_invalidation(CASE_A, 0);
    answer_walk(0);
    core_tick(20);
    if (last_flit_cycle.exists(CASE_A)) begin
      `TB_FAIL(("%s: a flit of PASID 0x%05x was sent with no credit held", case_name, CASE_A))
    end
    if (ack_rise_seen) begin
      `TB_FAIL(("%s: acknowledged while the earlier write waits for a credit", case_name))
    end
    credit_pulses = 1;
    core_tick(20);
    case_end();
    expect_ack_after(CASE_A, 1);
  endtask

  task automatic mc_join_after_fault();
    bit [31:0] value;
    case_begin("mc_join_after_fault", 0);
    model.set_fault_page(CASE_A, CASE_FAULT);
    case_write(CASE_A, CASE_FAULT, 1);
    case_write(CASE_A, CASE_FAULT, 1);
    wait_walk(CASE_A, CASE_FAULT, 100);
    while (!wlk_rsp_ready) begin
      core_tick(1);
    end
    answer_walk(0);
    case_end();
    expect_walks(1);
    expect_flits(CASE_A, 0);
    reg_expect(ADDR_FAULTS, 2, 32'hffff_ffff, "FAULTS after two writes on one faulted walk");
    reg_read(ADDR_STATUS, value);
    if (value[15:8] != NUM_LINES || value[2]) begin
      `TB_FAIL(("%s: block not idle, STATUS 0x%08x", case_name, value))
    end
  endtask

  task automatic pc_epoch_behind_bind(input int shift);
    case_begin("pc_epoch_behind_bind", shift);
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    send_invalidation(CASE_A, 0);
    at(5);
    case_write(CASE_A, CASE_V, 1);
    answer_walk_at(0, 6 + shift);
    answer_walk(1);
    case_end();
    expect_walks(2);
    expect_flits(CASE_A, 2);
    expect_ack_after(CASE_A, 1);
  endtask

  task automatic pc_ack_in_drain(input int shift, input bit no_credit);
    case_begin(no_credit ? "pc_ack_in_drain, no credit until cycle 20" : "pc_ack_in_drain", shift);
    if (no_credit) begin
      walker_hold = 1'b0;
      freeze_after(0, fresh_pasid(), random_page());
      walker_hold = 1'b1;
      case_clock();
    end
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    case_write(CASE_B, CASE_V, 1);
    at(3);
    send_invalidation(CASE_A, 0);
    answer_walk_at(0, 6 + shift);
    answer_walk_at(1, 7);
    at(20);
    mesh_frozen = 1'b0;
    case_end();
    expect_walks(2);
    expect_ack_after(CASE_A, 1);
  endtask

  task automatic pc_join_in_response(input int shift);
    case_begin("pc_join_in_response", shift);
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    case_write(CASE_A, CASE_V, 1);
    at(3);
    send_invalidation(CASE_A, 0);
    answer_walk_at(0, 6 + shift);
    case_end();
    expect_walks(1);
    expect_flits(CASE_A, 2);
    expect_ack_after(CASE_A, 2);
  endtask

  task automatic pc_domain_after_inv(input int shift);
    case_begin("pc_domain_after_inv", shift);
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    case_write(CASE_A, CASE_V, 1);
    at(4);
    send_invalidation(CASE_A, 0);
    answer_walk_at(0, 6 + shift);
    domain_after_ack(1);
    case_end();
  endtask

  // Bind the other slots' PASIDs after A and B, so that A's slot is the least recently used one when C comes
  task automatic pc_rebind_hit(input int shift);
    bit [19:0] fillers [NUM_SLOTS - 2];
    case_begin("pc_rebind_hit", shift);
    model.set_fault_page(CASE_A, CASE_FAULT);
    at(1);
    case_write(CASE_A, CASE_FAULT, 1);
    at(3);
    case_write(CASE_A, CASE_V, 1);
    at(4);
    send_invalidation(CASE_C, 0);
    answer_walk_at(0, 6);
    answer_walk_at(1, 8);
    at(11);
    case_write(CASE_B, CASE_V, 1);
    answer_walk(2);
    walker_hold = 1'b0;
    drain(3000);
    for (int i = 0; i < NUM_SLOTS - 2; i++) begin
      fillers[i] = fresh_pasid();
      send_write(fillers[i], random_page(), 6'(i), 1, 1'b0, 0, 1'b0);
    end
    drain(6000);
    walker_hold = 1'b1;
    case_clock();
    at(13);
    case_write(CASE_C, CASE_V, 1);
    at(16 + shift);
    wait_walk(CASE_C, CASE_V, 200);
    walker_release_all();
    case_end();
    if (case_walks() != 1 || request_log[case_marker].pasid != CASE_C) begin
      `TB_FAIL(("%s: C1 was not walked for PASID 0x%05x (%0d walks)", case_name, CASE_C, case_walks()))
    end
    expect_flits(CASE_C, 1);
  endtask

  task automatic pc_pop_and_link(input int shift);
    case_begin("pc_pop_and_link", shift);
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    send_invalidation(CASE_A, 0);
    at(5);
    case_write(CASE_A, CASE_V, 1);
    answer_walk_at(0, 6 + shift);
    answer_walk(1);
    case_end();
    expect_flits(CASE_A, 2);
  endtask

  // Hold every line but two behind a stopped mesh
  task automatic pc_same_line();
    bit [19:0] filler;
    bit [51:0] page;
    case_begin("pc_same_line", 0);
    walker_hold = 1'b0;
    filler = fresh_pasid();
    page = random_page();
    freeze_after(0, filler, page);
    for (int i = 0; i < NUM_LINES - 2; i++) begin
      send_write(filler, page, 6'(i), 1, 1'b0, 0, 1'b0);
    end
    wait_tl_idle(1000);
    core_tick(10);
    walker_hold = 1'b1;
    case_clock();
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    case_write(CASE_A, CASE_V, 1);
    at(3);
    send_invalidation(CASE_A, 0);
    wait_tl_idle(200);
    walker_release_all();
    walker_hold = 1'b0;
    core_tick(20);
    mesh_frozen = 1'b0;
    case_end();
    expect_flits(CASE_A, 2);
  endtask

  // Hold seven miss entries on walks that stay unanswered during the case
  task automatic pc_entry_shortage();
    bit [19:0] fillers [7];
    bit [51:0] pages [7];
    case_begin("pc_entry_shortage", 0);
    for (int i = 0; i < 7; i++) begin
      fillers[i] = fresh_pasid();
      pages[i] = random_page();
      send_write(fillers[i], pages[i], 6'd0, 1, 1'b0, 0, 1'b0);
    end
    for (int i = 0; i < 7; i++) begin
      wait_walk(fillers[i], pages[i], 200);
    end
    case_clock();
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(3);
    case_write(CASE_B, CASE_V, 1);
    at(4);
    send_invalidation(CASE_A, 0);
    answer_walk_at(0, 6);
    answer_walk(1);
    core_tick(100);
    expect_flits(CASE_A, 1);
    expect_flits(CASE_B, 1);
    walker_release_all();
    walker_hold = 1'b0;
    case_end();
  endtask

  task automatic pc_join_after_response(input int shift);
    case_begin("pc_join_after_response", shift);
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(3);
    case_write(CASE_A, CASE_V, 1);
    at(4);
    send_invalidation(CASE_A, 0);
    answer_walk_at(0, 6 + shift);
    case_end();
    expect_walks(1);
    expect_flits(CASE_A, 2);
  endtask

  task automatic pc_join_old_epoch(input int shift);
    case_begin("pc_join_old_epoch", shift);
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    send_invalidation(CASE_A, 0);
    at(5);
    case_write(CASE_A, CASE_V, 1);
    answer_walk_at(0, 6 + shift);
    at(11);
    case_write(CASE_A, CASE_V, 1);
    answer_walk(1);
    case_end();
    expect_walks(2);
    expect_flits(CASE_A, 3);
  endtask

  task automatic pc_inv_passes_write();
    case_begin("pc_inv_passes_write", 0);
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    send_invalidation(CASE_A, 0);
    answer_walk_at(0, 20);
    case_end();
    expect_ack_after(CASE_A, 1);
  endtask

  task automatic pc_domain_not_cleared(input int shift);
    case_begin("pc_domain_not_cleared", shift);
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    case_write(CASE_A, CASE_V, 1);
    fork
      answer_walk_at(0, 6);
      begin
        at(6 + shift);
        send_invalidation(CASE_A, 0);
      end
    join
    domain_after_ack(1);
    case_end();
  endtask

  // Deadline from queueing the invalidation, which waits for the credit of A1 at cycle 11
  localparam int TAIL_ACK_CYCLES = 24;

  task automatic pc_tail_leaves_at_match(input int shift);
    longint match_cycle;
    case_begin("pc_tail_leaves_at_match", shift);
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    send_beat(CASE_B, CASE_V, 1'b0, 1'b0, 0);
    send_beat(CASE_B, CASE_V, 1'b1, 1'b1, 10);
    answer_walk_at(0, 6);
    answer_walk_at(1, 7);
    at(8 + shift);
    send_invalidation(CASE_A, 0);
    match_cycle = cycle;
    at(11);
    credit_pulses = 1;
    wait_invalidations(TAIL_ACK_CYCLES + 32);
    if (!ack_rise_seen || ack_rise_cycle > match_cycle + TAIL_ACK_CYCLES) begin
      `TB_FAIL(("%s: no acknowledgement within %0d cycles of the invalidation", case_name, TAIL_ACK_CYCLES))
    end
    case_end();
    expect_flits(CASE_A, 1);
    expect_flits(CASE_B, 1);
  endtask

  // Poll FAULTS while A1 is on its way, so that an early retirement of A2 shows
  bit faults_polling;

  task automatic pc_fault_overtakes(input int shift);
    bit [31:0] value;
    case_begin("pc_fault_overtakes", shift);
    model.set_fault_page(CASE_A, CASE_FAULT);
    faults_polling = 1'b1;
    fork
      while (faults_polling) begin
        reg_read(ADDR_FAULTS, value);
        if (value != 0 && !last_flit_cycle.exists(CASE_A)) begin
          `TB_FAIL(("%s: FAULTS reads %0d before the flit of A1", case_name, value))
        end
      end
    join_none
    at(1);
    case_write(CASE_A, CASE_V, 1);
    at(2);
    send_invalidation(CASE_A, 0);
    at(4);
    case_write(CASE_A, CASE_FAULT, 1);
    answer_walk_at(0, 7);
    answer_walk_at(1, 9 + shift);
    case_end();
    faults_polling = 1'b0;
    wait (!host_go);
    expect_flits(CASE_A, 1);
    reg_expect(ADDR_FAULTS, 1, 32'hffff_ffff, "FAULTS after pc_fault_overtakes");
  endtask

  // Sweep each case's marked input over two cycles either side
  task automatic cases_invalidate();
    mc_join_old_epoch();
    mc_late_domain();
    mc_inv_passes_write();
    mc_ack_before_flit();
    pc_inv_passes_write();
    for (int shift = -2; shift <= 2; shift++) begin
      pc_epoch_behind_bind(shift);
      pc_ack_in_drain(shift, 1'b0);
      pc_ack_in_drain(shift, 1'b1);
      pc_domain_after_inv(shift);
      pc_domain_not_cleared(shift);
      pc_tail_leaves_at_match(shift);
    end
  endtask

  task automatic cases_miss();
    mc_join_after_fault();
    pc_entry_shortage();
    for (int shift = -2; shift <= 2; shift++) begin
      pc_join_in_response(shift);
      pc_join_after_response(shift);
      pc_join_old_epoch(shift);
      pc_pop_and_link(shift);
      pc_fault_overtakes(shift);
    end
  endtask

  task automatic cases_slots();
    pc_same_line();
    for (int shift = -2; shift <= 2; shift++) begin
      pc_rebind_hit(shift);
    end
  endtask

  // Watchdog
  longint watchdog_ns;

  initial begin
    watchdog_ns = 1_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    `TB_FAIL(("watchdog: run %s still going after %0d ns", test_name, watchdog_ns))
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    tb_errors = 0;
    cycle = 0;
    flits_seen = 0;
    mesh_quiet = 0;
    core_release_cycle = 0;
    core_ready_seen = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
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
    reg_ack_last = 1'b0;
    tl_taken = 1'b0;
    tl_waiting = 1'b0;
    tl_wait = 0;
    log_beats = 1'b0;
    log_flits = 1'b0;
    walker_hold = 1'b0;
    walker_bogus = 1'b0;
    walker_offering = 1'b0;
    walker_offering_bogus = 1'b0;
    mesh_frozen = 1'b0;
    extra_credits = 0;
    credit_pulses = 0;
    mesh_flood = 1'b0;
    ack_pending = 1'b0;
    ack_handshake = 1'b0;
    ack_ready_before = 1'b0;
    flush_watch = 1'b0;
    watch_armed = 1'b0;
    watch_seen = 1'b0;
    ack_count = 0;
    ack_longest = 0;
    ack_longest_excess = 0;
    ack_longest_parts = '{0, 0, 0};
    ack_rise_seen = 1'b0;
    ack_valid_before = 1'b0;
    tl_ready_mid_valid = 1'b0;
    inv_taken = 1'b0;
    inv_waiting = 1'b0;
    inv_wait = 0;
    inv_acks = 0;
    walker_setup(2, 8, 100);
    mesh_setup(2, 6);
    inv_ack_percent = 100;

    // Assert both resets with a falling edge, whatever the start state
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("[%0t] run %s, seed %0d, core_clk period %0.3f ns", $time, test_name, seed, core_period);

    // Reset both domains for longer than their minimum
    #(10 * 5.0);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_core_ready();
    $display("[%0t] out of reset after %0d core cycles", $time, cycle - core_release_cycle);

    case (test_name)
      "workload":    test_workload();
      "mix":         test_mix();
      "miss":        test_miss();
      "invalidate":  test_invalidate();
      "slots":       test_slots();
      "credits":     test_credits();
      "registers":   test_registers();
      "reset_core":  test_reset_core();
      "reset_reg":   test_reset_reg();
      "reset_both":  test_reset_both();
      "random":      test_random();
      "wrap_stale":  test_wrap_stale();
      "flush_response": begin
        responses_during_flush();
        check_counters();
      end
      default: begin
        `TB_FAIL(("unknown test %s", test_name))
      end
    endcase

    ack_report();
    $display("[%0t] run %s ends after %0d core cycles with %0d errors", $time, test_name, cycle, total_errors());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
