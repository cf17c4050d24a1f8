// Register port and register file
module wou_regs #(parameter int NUM_SLOTS = 64) (
  // register clock domain
  input  logic        reg_clk,
  input  logic        reg_rst_n,        // synchronized reset of reg_clk domain (from wou_reset_sync), async-asserted
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // core clock domain
  input  logic        core_clk,
  input  logic        core_rst_n,       // synchronized reset of core_clk domain (from wou_reset_sync)
  input  logic        core_released,    // synchronizer output, cleared at once by core_rst_n; checks only
  output logic        flush_request,    // one core_clk cycle pulse: CONTROL.flush written with 1
  // status
  input  logic        status_ready,     // reset sweep has ended
  input  logic        status_sweep,     // flush or sweep running
  input  logic        status_inv_busy,  // an invalidation is outstanding
  input  logic [7:0]  status_free_lines,
  input  logic [6:0]  status_bound_slots,
  input  logic [4:0]  status_credits,
  // event pulses, one per core_clk cycle each (counters live in wou_regs)
  input  logic        event_write,      // a write taken on the west edge (count once per write, at its first beat)
  input  logic        event_flit,       // a flit sent
  input  logic        event_miss,       // a write missed
  input  logic        event_walk,       // a walker request handshake
  input  logic        event_fault,      // a faulted write retired
  input  logic        event_inv_ack,    // an invalidation acknowledged (ack handshake)
  input  logic        event_beat_error, // a beat broke the beat rules
  input  logic [19:0] event_fault_pasid,// with event_fault
  input  logic [57:0] event_fault_line, // with event_fault, tl_addr[63:6]
  // slot table read-out: wou_regs drives the index, the core returns the slot's fields combinationally
  // from registers; wou_regs must register them before use (one core cycle later)
  output logic [5:0]  slot_index,
  input  logic [1:0]  slot_state,       // 0 free, 1 active, 2 teardown
  input  logic [7:0]  slot_lines,       // writes held by the slot
  input  logic [19:0] slot_pasid
);

  localparam int          NUM_COUNTERS = 7;
  localparam logic [31:0] ID_VALUE     = 32'h574F_0001;
  localparam logic [6:0]  SLOT_LIMIT   = 7'(NUM_SLOTS);
  localparam logic [7:0]  SLOT_PAGE    = 8'h01;

  // Register byte addresses
  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h0008;
  localparam logic [15:0] ADDRESS_CREDITS       = 16'h000C;
  localparam logic [15:0] ADDRESS_WRITES        = 16'h0010;
  localparam logic [15:0] ADDRESS_FLITS         = 16'h0014;
  localparam logic [15:0] ADDRESS_MISSES        = 16'h0018;
  localparam logic [15:0] ADDRESS_WALKS         = 16'h001C;
  localparam logic [15:0] ADDRESS_FAULTS        = 16'h0020;
  localparam logic [15:0] ADDRESS_INVALIDATIONS = 16'h0024;
  localparam logic [15:0] ADDRESS_BEAT_ERRORS   = 16'h0028;
  localparam logic [15:0] ADDRESS_FAULT_PASID   = 16'h002C;
  localparam logic [15:0] ADDRESS_FAULT_ADDR_LO = 16'h0030;
  localparam logic [15:0] ADDRESS_FAULT_ADDR_HI = 16'h0034;

  // Register clock side
  logic        request;
  logic        launch;
  logic        held_write;
  logic [13:0] held_word;
  logic [1:0]  held_control;
  logic        acknowledge_sync;
  logic        ack_pulse;
  logic [31:0] read_data;

  // Core clock side
  logic        request_sync;
  logic [3:0]  wake_count;
  logic        awake;
  logic        start;
  logic        selecting;
  logic        reading;
  logic        acknowledge;
  logic        access_write;
  logic [13:0] access_word;
  logic [1:0]  access_control;
  logic [31:0] read_value;
  logic [31:0] read_hold;
  logic        control_write;
  logic        clear;

  // Snapshot of status and slot fields
  logic        snapshot_ready;
  logic        snapshot_sweep;
  logic        snapshot_inv_busy;
  logic [7:0]  snapshot_free_lines;
  logic [6:0]  snapshot_bound_slots;
  logic [4:0]  snapshot_credits;
  logic [1:0]  snapshot_slot_state;
  logic [7:0]  snapshot_slot_lines;
  logic [19:0] snapshot_slot_pasid;
  logic        slot_hit;

  // Counters and fault capture
  logic [NUM_COUNTERS-1:0] events;
  logic [31:0]             counter [NUM_COUNTERS];
  logic                    fault_valid;
  logic [19:0]             fault_pasid;
  logic [57:0]             fault_line;

  // Synchronize the acknowledge
  wou_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Start an access once the previous acknowledge has fallen
  // Skip the cycle after reg_ack as well, because reg_req of the finished
  // access is still high there and a core_rst_n can clear the acknowledge early.
  assign launch = reg_rst_n && reg_req && !request && !ack_pulse && !acknowledge_sync;

  // Raise the request and return the result
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request   <= 1'b0;
      ack_pulse <= 1'b0;
      read_data <= '0;
    end else begin
      ack_pulse <= 1'b0;
      read_data <= '0;
      if (request && acknowledge_sync) begin
        request   <= 1'b0;
        ack_pulse <= 1'b1;
        read_data <= read_hold;
      end else if (launch) begin
        request <= 1'b1;
      end
    end
  end

  // Hold the access for the core side
  // Leave these without reset, because core_clk may still be sampling them
  // when reg_rst_n is asserted. They load only at launch, after the
  // acknowledge has fallen, so they are stable whenever core_clk reads them.
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      held_write   <= reg_we;
      held_word    <= reg_addr[15:2];
      held_control <= reg_wdata[1:0];
    end
  end

  // Force the port idle during reset
  assign reg_ack   = ack_pulse & reg_rst_n;
  assign reg_rdata = read_data & {32{reg_rst_n}};

  // Synchronize the request
  wou_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Hold off accesses after core reset
  // A core_rst_n can clear the acknowledge after reg_clk has caught it, and
  // reg_clk then takes read_hold up to two of its cycles later. Waiting 15
  // core_clk cycles keeps read_hold from being reloaded before that.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wake_count <= '0;
    end else if (!awake) begin
      wake_count <= wake_count + 4'd1;
    end
  end

  assign awake = &wake_count;

  // Step through select, read and acknowledge
  assign start = awake && request_sync && !selecting && !reading && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      selecting   <= 1'b0;
      reading     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      selecting <= start;
      reading   <= selecting;
      if (reading) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Take the held access once the request is seen
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_write <= 1'b0;
      access_word  <= '0;
    end else if (start) begin
      access_write <= held_write;
      access_word  <= held_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      access_control <= held_control;
    end
  end

  assign slot_index = access_word[5:0];

  // Register status and slot fields
  always_ff @(posedge core_clk) begin
    if (selecting) begin
      snapshot_ready       <= status_ready;
      snapshot_sweep       <= status_sweep;
      snapshot_inv_busy    <= status_inv_busy;
      snapshot_free_lines  <= status_free_lines;
      snapshot_bound_slots <= status_bound_slots;
      snapshot_credits     <= status_credits;
      snapshot_slot_state  <= slot_state;
      snapshot_slot_lines  <= slot_lines;
      snapshot_slot_pasid  <= slot_pasid;
    end
  end

  // Decode CONTROL writes
  assign control_write = reading && access_write && ({access_word, 2'b00} == ADDRESS_CONTROL);
  assign clear         = control_write && access_control[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= control_write && access_control[0];
    end
  end

  // Count events
  // A clear wins over an event in the same cycle, so that event is not counted.
  assign events = {event_beat_error, event_inv_ack, event_fault, event_walk, event_miss, event_flit, event_write};

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (!core_rst_n || clear) begin
        counter[i] <= '0;
      end else if (events[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // Capture the first fault
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      fault_valid   <= 1'b0;
      fault_pasid   <= '0;
      fault_line    <= '0;
    end else if (event_fault && !fault_valid) begin
      fault_valid   <= 1'b1;
      fault_pasid   <= event_fault_pasid;
      fault_line    <= event_fault_line;
    end
  end

  // Select the read value
  assign slot_hit = (access_word[13:6] == SLOT_PAGE) && ({1'b0, access_word[5:0]} < SLOT_LIMIT);

  always_comb begin
    read_value = '0;
    case ({access_word, 2'b00})
      ADDRESS_ID:            read_value = ID_VALUE;
      ADDRESS_STATUS:        read_value = {9'b0, snapshot_bound_slots, snapshot_free_lines, 5'b0,
                                           snapshot_inv_busy, snapshot_sweep, snapshot_ready};
      ADDRESS_CREDITS:       read_value = {27'b0, snapshot_credits};
      ADDRESS_WRITES:        read_value = counter[0];
      ADDRESS_FLITS:         read_value = counter[1];
      ADDRESS_MISSES:        read_value = counter[2];
      ADDRESS_WALKS:         read_value = counter[3];
      ADDRESS_FAULTS:        read_value = counter[4];
      ADDRESS_INVALIDATIONS: read_value = counter[5];
      ADDRESS_BEAT_ERRORS:   read_value = counter[6];
      ADDRESS_FAULT_PASID:   read_value = {fault_valid, 11'b0, fault_pasid};
      ADDRESS_FAULT_ADDR_LO: read_value = {fault_line[25:0], 6'b0};
      ADDRESS_FAULT_ADDR_HI: read_value = fault_line[57:26];
      default: begin
        if (slot_hit) begin
          read_value = {snapshot_slot_state, 2'b0, snapshot_slot_lines, snapshot_slot_pasid};
        end
      end
    endcase
  end

  // Hold the read data for the reg_clk side
  // Leave this without reset, so that a core_rst_n never changes it while
  // reg_clk may be sampling it. A write returns 0.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reading) begin
      read_hold <= access_write ? '0 : read_value;
    end
  end

  // Check the reg_clk side
  assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
    ack_pulse |=> !ack_pulse);

  assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
    (request && $past(request)) |-> $stable({held_write, held_word, held_control}));

  assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
    $rose(request) |-> !$past(acknowledge_sync));

  // Check the core_clk side
  // Hold these off until a reset has been released. core_rst_n here is one register behind the
  // synchronizer and keeps its start value until the first edge, while the synchronizer output is
  // cleared as soon as core_rst_n falls.
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || core_released !== 1'b1)
    (acknowledge && $past(acknowledge)) |-> $stable(read_hold));

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || core_released !== 1'b1)
    $onehot0({selecting, reading, acknowledge}));

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || core_released !== 1'b1)
    flush_request |=> !flush_request);

endmodule
