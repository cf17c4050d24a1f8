// West input register and invalidation intake
module wou_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_released,

  input  logic         tl_valid,
  output logic         tl_ready,
  input  logic         tl_last,
  input  logic [19:0]  tl_pasid,
  input  logic [63:0]  tl_addr,
  input  logic [31:0]  tl_be,
  input  logic [255:0] tl_data,

  input  logic         inv_req_valid,
  output logic         inv_req_ready,
  input  logic [19:0]  inv_req_pasid,

  input  logic         hold_writes,
  input  logic [7:0]   free_lines,
  input  logic [3:0]   free_entries,
  input  logic [1:0]   entries_in_flight,
  input  logic [2:0]   slot_room,
  input  logic         slots_in_flight,
  input  logic         hold_invalidations,
  input  logic         invalidation_done,
  output logic         invalidation_busy,

  output logic         stage_valid,
  output logic         stage_invalidation,
  output logic         stage_last,
  output logic [19:0]  stage_pasid,
  output logic [63:0]  stage_addr,
  output logic [31:0]  stage_be,
  output logic [255:0] stage_data,
  input  logic         stage_advance
);

  localparam int ENTRY_WIDTH = 1 + 1 + 20 + 64 + 32 + 256;

  logic                   tl_ready_q;
  logic                   inv_ready_q;
  logic                   main_valid;
  logic                   skid_valid;
  logic [ENTRY_WIDTH-1:0] main_entry;
  logic [ENTRY_WIDTH-1:0] skid_entry;
  logic [ENTRY_WIDTH-1:0] port_entry;
  logic                   write_take;
  logic                   invalidation_take;
  logic                   push;
  logic                   main_load;
  logic                   main_from_skid;
  logic                   skid_load;
  logic                   main_valid_next;
  logic                   skid_valid_next;
  logic                   busy_next;
  logic                   inv_ready_next;
  logic                   tl_ready_next;

  // Take a beat or an invalidation, never both in one cycle
  assign write_take        = tl_valid & tl_ready_q;
  assign invalidation_take = inv_req_valid & inv_ready_q;
  assign push              = write_take | invalidation_take;

  // Form the entry from whichever port is open
  assign port_entry = inv_ready_q ? {1'b1, 1'b1, inv_req_pasid, 64'd0, 32'd0, 256'd0}
                                  : {1'b0, tl_last, tl_pasid, tl_addr, tl_be, tl_data};

  // Queue of the input register and one skid register
  assign main_from_skid  = stage_advance & skid_valid;
  assign main_load       = main_from_skid | (push & (!main_valid | stage_advance));
  assign skid_load       = push & main_valid & (!stage_advance | skid_valid);
  assign main_valid_next = (main_valid & !stage_advance) | skid_valid | push;
  assign skid_valid_next = (skid_valid & !stage_advance) | skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Sample the ports on the ungated clock, so that a driver that changes them at the clock edge cannot race a gate
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_entry <= main_from_skid ? skid_entry : port_entry;
    end
    if (skid_load) begin
      skid_entry <= port_entry;
    end
  end

  // Track the invalidation from its handshake to its acknowledgement
  assign busy_next = invalidation_take | (invalidation_busy & !invalidation_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidation_busy <= 1'b0;
    end else begin
      invalidation_busy <= busy_next;
    end
  end

  // Follow the write at the port, since a second beat needs no line, entry or slot
  logic port_open;
  logic port_open_next;

  assign port_open_next = write_take ? (!port_open & !tl_last) : port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= port_open_next;
    end
  end

  // Offer a first beat only if a line, a miss entry and a slot remain for it after every entry ahead
  // of it; the sums are formed without the port's handshake, which only selects
  logic [2:0] queued;
  logic [2:0] queued_slots;
  logic [3:0] queued_entries;
  logic       line_room_idle;
  logic       line_room_push;
  logic       entry_room_idle;
  logic       entry_room_push;
  logic       slot_room_idle;
  logic       slot_room_push;
  logic       room_idle;
  logic       room_push;
  logic       room;

  assign queued          = {2'd0, main_valid} + {2'd0, skid_valid};
  assign queued_slots    = queued + {2'd0, slots_in_flight};
  assign queued_entries  = {1'b0, queued} + {2'd0, entries_in_flight};
  assign line_room_idle  = free_lines > {5'd0, queued};
  assign line_room_push  = free_lines > ({5'd0, queued} + 8'd1);
  assign entry_room_idle = free_entries > queued_entries;
  assign entry_room_push = free_entries > (queued_entries + 4'd1);
  assign slot_room_idle  = slot_room > queued_slots;
  assign slot_room_push  = slot_room > (queued_slots + 3'd1);
  assign room_idle       = line_room_idle & entry_room_idle & slot_room_idle;
  assign room_push       = line_room_push & entry_room_push & slot_room_push;
  assign room            = push ? room_push : room_idle;

  // Open one port a cycle ahead while the skid register stays free
  assign inv_ready_next = inv_req_valid & !invalidation_take & !busy_next & !hold_invalidations & !skid_valid_next;
  assign tl_ready_next  = !skid_valid_next & !hold_writes & !inv_ready_next & (port_open_next | room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tl_ready_q  <= 1'b0;
      inv_ready_q <= 1'b0;
    end else begin
      tl_ready_q  <= tl_ready_next;
      inv_ready_q <= inv_ready_next;
    end
  end

  assign tl_ready      = tl_ready_q;
  assign inv_req_ready = inv_ready_q;

  assign stage_valid        = main_valid;
  assign stage_invalidation = main_entry[ENTRY_WIDTH-1];
  assign stage_last         = main_entry[ENTRY_WIDTH-2];
  assign stage_pasid        = main_entry[ENTRY_WIDTH-3 -: 20];
  assign stage_addr         = main_entry[351:288];
  assign stage_be           = main_entry[287:256];
  assign stage_data         = main_entry[255:0];

  // Never accept both ports at once
  always_ff @(posedge clk) begin
    if (rst_n && reset_released) begin
      assert (!(tl_ready_q && inv_ready_q));
      assert (!(push && skid_valid && !stage_advance));
    end
  end

endmodule
