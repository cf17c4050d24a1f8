// Invalidation acknowledgement
module wou_teardown
  import wou_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_released,

  // Invalidation leaving C1
  input  logic                   start,
  input  logic                   start_matched,
  input  logic                   start_held,
  input  logic [SLOT_BITS-1:0]   start_slot,
  input  logic [LINE_BITS-1:0]   start_tail,
  input  logic [PASID_BITS-1:0]  start_pasid,

  // Lines that leave
  input  logic                   leave_valid,
  input  logic [LINE_BITS-1:0]   leave_line,

  // Acknowledgement
  output logic                   inv_ack_valid,
  input  logic                   inv_ack_ready,
  output logic [19:0]            inv_ack_pasid,

  output logic                   done,
  output logic                   done_teardown,
  output logic [SLOT_BITS-1:0]   done_slot,
  output logic                   event_inv_ack
);

  logic                   waiting;
  logic                   ack_valid_q;
  logic                   slot_held;
  logic [LINE_BITS-1:0]   tail;
  logic                   tail_left;
  logic                   start_left;
  logic                   handshake;

  // Wait for the recorded tail line to leave, which may happen in the very cycle that the record starts
  assign tail_left  = waiting & leave_valid & (leave_line == tail);
  assign start_left = start_held & leave_valid & (leave_line == start_tail);
  assign handshake = ack_valid_q & inv_ack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      ack_valid_q <= 1'b0;
      slot_held   <= 1'b0;
    end else begin
      if (start) begin
        waiting     <= start_held & !start_left;
        ack_valid_q <= !start_held | start_left;
        slot_held   <= start_held;
      end else if (tail_left) begin
        waiting     <= 1'b0;
        ack_valid_q <= 1'b1;
      end else if (handshake) begin
        ack_valid_q <= 1'b0;
        slot_held   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tail          <= start_tail;
      done_slot     <= start_slot;
      inv_ack_pasid <= start_pasid;
    end
  end

  assign inv_ack_valid = ack_valid_q;

  // Free the slot's teardown state and the intake at the handshake
  assign done          = handshake;
  assign done_teardown = handshake & slot_held;
  assign event_inv_ack = handshake;

  // One invalidation at a time
  always_ff @(posedge clk) begin
    if (rst_n && reset_released) begin
      assert (!(start && (waiting || ack_valid_q)));
      assert (!(start && start_held && !start_matched));
    end
  end

endmodule
