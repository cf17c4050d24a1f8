diff -ruN a/rtl/wou.sv b/rtl/wou.sv
--- a/rtl/wou.sv
+++ b/rtl/wou.sv
@@ -233,6 +233,10 @@
   logic [ENTRY_BITS-1:0]                  leave_entry;
   logic [4:0]                             credits;
 
+  // Drain hold
+  logic                                   hold;
+  logic                                   quiet;
+
   // Registers
   logic                                   event_write;
   logic                                   event_flit;
@@ -561,7 +565,9 @@
     .event_fault       (event_fault),
     .event_fault_pasid (event_fault_pasid),
     .event_fault_line  (event_fault_line),
-    .credits           (credits)
+    .credits           (credits),
+    .hold              (hold),
+    .quiet             (quiet)
   );
 
   wou_teardown u_teardown (
@@ -600,12 +606,14 @@
     .core_rst_n         (core_reset_q),
     .core_released      (core_reset_n),
     .flush_request      (flush_request),
+    .hold               (hold),
     .status_ready       (!clearing),
     .status_sweep       (sweeping),
     .status_inv_busy    (invalidation_busy),
     .status_free_lines  (free_lines),
     .status_bound_slots (bound_slots),
     .status_credits     (credits),
+    .status_quiet       (quiet),
     .event_write        (event_write),
     .event_flit         (event_flit),
     .event_miss         (event_miss),
diff -ruN a/rtl/wou_drain.sv b/rtl/wou_drain.sv
--- a/rtl/wou_drain.sv
+++ b/rtl/wou_drain.sv
@@ -54,7 +54,11 @@
   output logic                                   event_fault,
   output logic [PASID_BITS-1:0]                  event_fault_pasid,
   output logic [57:0]                            event_fault_line,
-  output logic [4:0]                             credits
+  output logic [4:0]                             credits,
+
+  // Drain hold
+  input  logic                                   hold,
+  output logic                                   quiet
 );
 
   // Picked line
@@ -75,6 +79,7 @@
   logic [LINE_BITS-1:0]        flight_line;
 
   logic                        credit_in;
+  logic                        hold_drain;
   logic                        mesh_valid_q;
   logic                        retire;
   logic                        half;
@@ -92,12 +97,22 @@
   logic [LINE_BITS-1:0]        choice_line;
   logic [NUM_SLOTS-1:0]        choice_above;
 
+  // Start no write while hold is in force
+  // Hold is taken into a register beside the drain first, so that the issue decision waits on
+  // no wire from the register port. A write whose first flit has left still sends the rest, so
+  // a write is never split.
+  always_ff @(posedge clk) begin
+    hold_drain <= hold;
+  end
+
+  assign quiet = hold_drain & !picked_step;
+
   // Send the picked line half by half, or retire it when faulted
   assign drain_line = picked_onehot;
   assign retire     = picked_valid & drain_faulted;
   assign half       = picked_step | !drain_halves[0];
   assign last_half  = picked_step | (drain_halves != 2'b11);
-  assign issue      = picked_valid & (credits != '0);
+  assign issue      = picked_valid & (credits != '0) & !quiet;
   assign flit_issue = issue & !retire;
   assign done       = issue & (retire | last_half);
   assign available  = !picked_valid | done;
diff -ruN a/rtl/wou_regs.sv b/rtl/wou_regs.sv
--- a/rtl/wou_regs.sv
+++ b/rtl/wou_regs.sv
@@ -14,6 +14,7 @@
   input  logic        core_rst_n,       // synchronized reset of core_clk domain (from wou_reset_sync)
   input  logic        core_released,    // synchronizer output, cleared at once by core_rst_n; checks only
   output logic        flush_request,    // one core_clk cycle pulse: CONTROL.flush written with 1
+  output logic        hold,             // drain hold in force (CONTROL.hold)
   // status
   input  logic        status_ready,     // reset sweep has ended
   input  logic        status_sweep,     // flush or sweep running
@@ -21,6 +22,7 @@
   input  logic [7:0]  status_free_lines,
   input  logic [6:0]  status_bound_slots,
   input  logic [4:0]  status_credits,
+  input  logic        status_quiet,     // hold in force and no write part-sent
   // event pulses, one per core_clk cycle each (counters live in wou_regs)
   input  logic        event_write,      // a write taken on the west edge (count once per write, at its first beat)
   input  logic        event_flit,       // a flit sent
@@ -65,7 +67,7 @@
   logic        launch;
   logic        held_write;
   logic [13:0] held_word;
-  logic [1:0]  held_control;
+  logic [3:0]  held_control;
   logic        acknowledge_sync;
   logic        ack_pulse;
   logic [31:0] read_data;
@@ -93,6 +95,7 @@
   logic [7:0]  snapshot_free_lines;
   logic [6:0]  snapshot_bound_slots;
   logic [4:0]  snapshot_credits;
+  logic        snapshot_quiet;
   logic [1:0]  snapshot_slot_state;
   logic [7:0]  snapshot_slot_lines;
   logic [19:0] snapshot_slot_pasid;
@@ -145,7 +148,7 @@
     if (launch) begin
       held_write   <= reg_we;
       held_word    <= reg_addr[15:2];
-      held_control <= reg_wdata[1:0];
+      held_control <= {reg_wdata[4:3], reg_wdata[1:0]};
     end
   end
 
@@ -207,7 +210,7 @@
 
   always_ff @(posedge core_clk) begin
     if (start) begin
-      access_control <= held_control;
+      access_control <= held_control[1:0];
     end
   end
 
@@ -222,6 +225,7 @@
       snapshot_free_lines  <= status_free_lines;
       snapshot_bound_slots <= status_bound_slots;
       snapshot_credits     <= status_credits;
+      snapshot_quiet       <= status_quiet;
       snapshot_slot_state  <= slot_state;
       snapshot_slot_lines  <= slot_lines;
       snapshot_slot_pasid  <= slot_pasid;
@@ -240,6 +244,19 @@
     end
   end
 
+  // Set and release the drain hold
+  // The commands are read from the held access, which is stable until the acknowledge. A write
+  // with both bits at 1 sets hold, and flush and clear writes leave it as it is.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      hold <= 1'b0;
+    end else if (control_write && held_control[2]) begin
+      hold <= 1'b1;
+    end else if (control_write && held_control[3]) begin
+      hold <= 1'b0;
+    end
+  end
+
   // Count events
   // A clear wins over an event in the same cycle, so that event is not counted.
   assign events = {event_beat_error, event_inv_ack, event_fault, event_walk, event_miss, event_flit, event_write};
@@ -274,8 +291,9 @@
     read_value = '0;
     case ({access_word, 2'b00})
       ADDRESS_ID:            read_value = ID_VALUE;
-      ADDRESS_STATUS:        read_value = {9'b0, snapshot_bound_slots, snapshot_free_lines, 5'b0,
-                                           snapshot_inv_busy, snapshot_sweep, snapshot_ready};
+      ADDRESS_CONTROL:       read_value = {29'b0, hold, 2'b0};
+      ADDRESS_STATUS:        read_value = {9'b0, snapshot_bound_slots, snapshot_free_lines, 4'b0,
+                                           snapshot_quiet, snapshot_inv_busy, snapshot_sweep, snapshot_ready};
       ADDRESS_CREDITS:       read_value = {27'b0, snapshot_credits};
       ADDRESS_WRITES:        read_value = counter[0];
       ADDRESS_FLITS:         read_value = counter[1];
diff -ruN a/rtl/wou_tlb.sv b/rtl/wou_tlb.sv
--- a/rtl/wou_tlb.sv
+++ b/rtl/wou_tlb.sv
@@ -54,6 +54,9 @@
   logic [1:0]             victim_way;
   logic                   sweep_write;
   logic                   fill_write;
+  logic                   fill_select;
+  logic                   swept_early;
+  logic                   swept_response;
   logic                   lookup_read;
   logic [7:0]             lookup_set;
   logic [7:0]             fill_set;
@@ -84,11 +87,21 @@
     end
   end
 
+  // Note a sweep until a response taken in it reaches fill_valid
+  // The fill comes two cycles after the response's handshake, when a sweep in its last two
+  // sets has already ended, so the sweep of that cycle is kept for two cycles. Such a fill
+  // still selects the fill address and data, but writes nothing; no lookup reads in its cycle.
+  always_ff @(posedge clk) begin
+    swept_early    <= sweeping;
+    swept_response <= swept_early;
+  end
+
   // A fill takes its cycle ahead of a lookup, so C1 waits. A fill during a sweep is dropped, because
   // the sweep would clear it anyway if it had not yet passed the set.
   // C1 also waits in the cycle of a wrap flush request, before the sweep has started, because a
   // lookup then would still find the tags of the epoch that the slot has just returned to.
-  assign fill_write  = fill_valid & !sweeping;
+  assign fill_select = fill_valid & !sweeping;
+  assign fill_write  = fill_select & !swept_response;
   assign sweep_write = sweeping;
   assign busy        = sweeping | fill_valid | wrap_flush;
   assign lookup_read = lookup_valid & !busy;
@@ -104,7 +117,7 @@
 
   assign lookup_set = lookup_page ^ lookup_pasid;
   assign fill_set   = fill_vpn[7:0] ^ fill_pasid;
-  assign address    = fill_write ? fill_set : (sweeping ? sweep_set : lookup_set);
+  assign address    = fill_select ? fill_set : (sweeping ? sweep_set : lookup_set);
 
   assign fill_tag         = {1'b1, fill_slot, fill_epoch, fill_vpn[VPN_BITS-1:8], 5'd0};
   assign fill_translation = {24'd0, fill_ppn};
@@ -123,7 +136,7 @@
     end
   end
 
-  assign tag_write_data = fill_write ? fill_tag : 64'd0;
+  assign tag_write_data = fill_select ? fill_tag : 64'd0;
 
   wou_sram_1rw_256x64 u_tag0 (
     .clk        (clk),
