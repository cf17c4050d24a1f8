diff -ruN a/model/wou_ref_model.sv b/model/wou_ref_model.sv
--- a/model/wou_ref_model.sv
+++ b/model/wou_ref_model.sv
@@ -110,6 +110,14 @@
   bit [39:0]   flit_ppn;
   longint      last_left [int unsigned];
 
+  // Drain hold as the register port has shown it. From the reg_ack of a hold_set write no write may
+  // start on the mesh, and from the reg_ack of a STATUS read that returned quiet no flit may leave at
+  // all, until a hold_release write is started.
+  bit          hold_shown;
+  realtime     hold_time;
+  bit          quiet_shown;
+  realtime     quiet_time;
+
   // Counters as the registers should show them
   int unsigned count_writes;
   int unsigned count_flits;
@@ -233,6 +241,22 @@
     first_fault_address = 0;
   endfunction
 
+  // Hold as the bench sees it on the register port
+  function automatic void hold_acknowledged();
+    hold_shown = 1;
+    hold_time = $realtime;
+  endfunction
+
+  function automatic void quiet_acknowledged();
+    quiet_shown = 1;
+    quiet_time = $realtime;
+  endfunction
+
+  function automatic void hold_release_started();
+    hold_shown = 0;
+    quiet_shown = 0;
+  endfunction
+
   // Drop everything that a core reset loses
   function automatic void reset_state();
     writes.delete();
@@ -246,6 +270,8 @@
     inv_offered = 0;
     credits_out = 0;
     flit_open = 0;
+    hold_shown = 0;
+    quiet_shown = 0;
     clear_counters();
   endfunction
 
@@ -334,6 +360,12 @@
     if (credits_out >= MESH_CREDITS) begin
       `REF_FAIL(("flit sent with no mesh credit held"));
     end
+    if (quiet_shown && $realtime > quiet_time) begin
+      `REF_FAIL(("flit sent after STATUS showed quiet, with hold not yet released"));
+    end
+    if (hold_shown && !flit_open && $realtime > hold_time) begin
+      `REF_FAIL(("a write started on the mesh after the acknowledgement of hold_set (address 0x%013x)", mesh_addr));
+    end
     credits_out++;
     count_flits++;
 
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -20,8 +20,13 @@
 
 # One entry per run, with commas between plusargs. The invalidate run ends with the
 # phases of test=wrap_stale, which make bench-one TEST=wrap_stale also runs alone.
+# The sign-off takes at most 12 runs, so the miss, registers and reset_core runs
+# go on, after a core reset, with the phases of test=flush_response, test=hold and
+# test=hold_reset. Those three are listed here as runs of their own as well.
 BENCH_RUNS ?= \
   test=workload \
+  test=hold \
+  test=hold_reset \
   test=mix \
   test=miss \
   test=invalidate \
diff -ruN a/tb/wou_tb.sv b/tb/wou_tb.sv
--- a/tb/wou_tb.sv
+++ b/tb/wou_tb.sv
@@ -27,6 +27,11 @@
   localparam bit [15:0] ADDR_FAULT_ADDR_HI = 16'h0034;
   localparam bit [15:0] ADDR_SLOT          = 16'h0100;
 
+  localparam bit [31:0] CONTROL_HOLD       = 32'h0000_0004;
+  localparam bit [31:0] HOLD_SET           = 32'h0000_0008;
+  localparam bit [31:0] HOLD_RELEASE       = 32'h0000_0010;
+  localparam bit [31:0] STATUS_QUIET       = 32'h0000_0008;
+
   // Clocks and resets
   real    core_period;
   real    core_high;
@@ -784,6 +789,26 @@
   bit [31:0]    host_rdata;
   bit           host_done;
   int           host_cycles;
+  longint       host_ack_cycle;
+  bit           host_core_reset;
+
+  always @(negedge core_rst_n) begin
+    host_core_reset = 1'b1;
+  end
+
+  // Tell the model what an acknowledged access shows of the drain hold. An access that a core reset
+  // crossed shows nothing certain, because it may have been carried out before the reset only.
+  function automatic void hold_seen_at_ack();
+    if (host_core_reset) begin
+      return;
+    end
+    if (host_address[15:2] == ADDR_CONTROL[15:2] && (host_write ? host_wdata[3] : host_rdata[2])) begin
+      model.hold_acknowledged();
+    end
+    if (!host_write && host_address[15:2] == ADDR_STATUS[15:2] && host_rdata[3]) begin
+      model.quiet_acknowledged();
+    end
+  endfunction
 
   initial begin
     int waited;
@@ -794,6 +819,10 @@
       host_rdata = 32'h0;
       @(negedge reg_clk);
       if (reg_rst_n) begin
+        host_core_reset = 1'b0;
+        if (host_write && host_address[15:2] == ADDR_CONTROL[15:2] && host_wdata[4] && !host_wdata[3]) begin
+          model.hold_release_started();
+        end
         reg_req <= 1'b1;
         reg_we <= host_write;
         reg_addr <= host_address;
@@ -808,6 +837,8 @@
             host_done = 1'b1;
             host_rdata = reg_rdata;
             host_cycles = waited + 1;
+            host_ack_cycle = cycle;
+            hold_seen_at_ack();
             break;
           end
           waited++;
@@ -992,7 +1023,11 @@
         `TB_FAIL(("FAULT_PASID valid bit %0d with %0d faulted writes", value[31], model.count_faulted))
       end
       reg_expect(ADDR_CREDITS, MESH_CREDITS, 32'h1f, "CREDITS");
-      reg_expect(ADDR_STATUS, {9'h0, 7'h0, 8'(NUM_LINES), 5'h0, 3'b001}, 32'h0000_ff07, "STATUS");
+      reg_read(ADDR_CONTROL, value);
+      if ((value & ~CONTROL_HOLD) != 0) begin
+        `TB_FAIL(("CONTROL reads 0x%08x, with only hold readable", value))
+      end
+      reg_expect(ADDR_STATUS, {9'h0, 7'h0, 8'(NUM_LINES), 4'h0, value[2], 3'b001}, 32'h0000_ff0f, "STATUS");
       $display("[%0t] counters: %0d writes, %0d flits, %0d walks, %0d faults, %0d invalidations, %0d beat errors",
                $time, model.count_writes, model.count_flits, model.count_walks, model.count_faulted,
                model.count_invalidations, model.count_beat_errors);
@@ -1297,6 +1332,12 @@
     $display("[%0t] steady window: flits 400 to %0d, %0d bytes", $time, 2 * writes - 401, 32 * (2 * writes - 800));
     $display("FIGURE hit_bytes_per_cycle %0.2f", rate);
     $display("FIGURE hit_latency_cycles %0d", worst);
+
+    // Keep the figures of release 1.1, with hold never set
+    if (rate < 32.0 || worst > 7) begin
+      `TB_FAIL(("hit stream gives %0.2f bytes a cycle and %0d cycles of latency, release 1.1 gave 32.00 and 7", rate, worst))
+    end
+    reg_expect(ADDR_CONTROL, 0, 32'hffff_ffff, "CONTROL with hold never set");
     check_counters();
   endtask
 
@@ -4016,6 +4057,415 @@
     end
   endtask
 
+  // Drain hold
+
+  // Follow the flits that start a write, and the first flit after a release is started
+  bit     start_open;
+  longint last_start_cycle;
+  bit     resume_watch;
+  longint resume_cycle;
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      start_open = 1'b0;
+    end else if (mesh_valid) begin
+      if (!start_open) begin
+        last_start_cycle = cycle;
+      end
+      start_open = !mesh_last;
+      if (resume_watch && resume_cycle < 0) begin
+        resume_cycle = cycle;
+      end
+    end
+  end
+
+  // A ready head reaches mesh_valid through the pick, read and flit registers
+  localparam int RESUME_CYCLES = 3;
+
+  task automatic hold_set();
+    reg_write(ADDR_CONTROL, HOLD_SET);
+  endtask
+
+  // Release hold and check that the drain starts again by the acknowledgement
+  task automatic hold_release(input bit expect_flit);
+    resume_cycle = -1;
+    resume_watch = 1'b1;
+    reg_write(ADDR_CONTROL, HOLD_RELEASE);
+    core_tick(RESUME_CYCLES + 2);
+    resume_watch = 1'b0;
+    if (expect_flit && (resume_cycle < 0 || resume_cycle > host_ack_cycle + RESUME_CYCLES)) begin
+      `TB_FAIL(("first flit after the release in cycle %0d, reg_ack in cycle %0d", resume_cycle, host_ack_cycle))
+    end
+  endtask
+
+  function automatic void warm_pages(input bit [19:0] pasids [4], input bit [51:0] pages [16]);
+    for (int i = 0; i < 16; i++) begin
+      send_write(pasids[i % 4], pages[i], 6'(i), 2, 1'b0, 0, 1'b1);
+    end
+  endfunction
+
+  task automatic test_hold();
+    bit [19:0] pasids [4];
+    bit [51:0] pages [16];
+    bit [19:0] idle;
+    bit [19:0] faulty;
+    bit [51:0] cold;
+    bit [51:0] bad;
+    bit [31:0] status;
+    bit [31:0] faults;
+    bit [31:0] values [$];
+    bit        holds [$];
+    longint    start;
+    longint    release_cycle;
+    longint    acks;
+    int        held;
+    int        marker;
+    bit [31:0] misses;
+
+    walker_setup(2, 6, 100);
+    mesh_setup(2, 6);
+    inv_ack_percent = 100;
+    for (int i = 0; i < 4; i++) begin
+      pasids[i] = fresh_pasid();
+    end
+    for (int i = 0; i < 16; i++) begin
+      pages[i] = random_page();
+    end
+    warm_pages(pasids, pages);
+    drain(4000);
+
+    // Set hold at a different point of a stream of hits each round; beats must go on until every
+    // line is used, and every credit must come back
+    for (int round = 0; round < 8; round++) begin
+      phase_number("hold set under full hit traffic, round", round);
+      for (int n = 0; n < 400; n++) begin
+        send_write(pasids[n % 4], pages[n % 16], 6'(n), 1 + (n + round) % 2, 1'(n), 0, 1'b0);
+      end
+      core_tick(40 + 37 * round);
+      hold_set();
+      $display("[%0t] last write started %0d cycles before the reg_ack of hold_set", $time,
+               host_ack_cycle - last_start_cycle);
+      reg_expect(ADDR_CONTROL, CONTROL_HOLD, 32'hffff_ffff, "CONTROL under hold");
+      wait_stalled(4000);
+      core_tick(50);
+      held = model.pending_writes();
+      reg_read(ADDR_STATUS, status);
+      if (held != NUM_LINES || status[15:8] != 0) begin
+        `TB_FAIL(("%0d writes held and STATUS shows %0d free lines under hold, expected all %0d lines used",
+                  held, status[15:8], NUM_LINES))
+      end
+      if (!status[3]) begin
+        `TB_FAIL(("STATUS 0x%08x shows quiet 0 under hold with no write part-sent", status))
+      end
+      wait_credits_home(500);
+      reg_expect(ADDR_CREDITS, MESH_CREDITS, 32'h1f, "CREDITS under hold");
+      hold_release(1'b1);
+      reg_expect(ADDR_CONTROL, 0, 32'hffff_ffff, "CONTROL after the release");
+      drain(20000);
+    end
+    check_counters();
+
+    // The last credit goes to a two-flit write's first flit, so the write is part-sent when hold comes
+    phase("hold set with a write part-sent");
+    freeze_after(1, pasids[0], pages[0]);
+    start = flits_seen;
+    send_write(pasids[1], pages[1], 6'd0, 2, 1'b0, 0, 1'b0);
+    wait_flits(start + 1, 200);
+    core_tick(5);
+    hold_set();
+    reg_read(ADDR_STATUS, status);
+    if (status[3]) begin
+      `TB_FAIL(("STATUS 0x%08x shows quiet 1 while a write has sent one of its two flits", status))
+    end
+    for (int i = 0; i < 4; i++) begin
+      send_write(pasids[2], pages[2], 6'(i), 1, 1'b0, 0, 1'b0);
+    end
+    wait_tl_idle(200);
+    core_tick(50);
+    credit_pulses = 1;
+    wait_flits(start + 2, 100);
+    core_tick(5);
+    reg_read(ADDR_STATUS, status);
+    if (!status[3]) begin
+      `TB_FAIL(("STATUS 0x%08x shows quiet 0 once the part-sent write has left", status))
+    end
+    mesh_frozen = 1'b0;
+    core_tick(200);
+    if (flits_seen != start + 2) begin
+      `TB_FAIL(("%0d flits left under hold, expected only the two of the part-sent write", flits_seen - start))
+    end
+    hold_release(1'b1);
+    drain(4000);
+
+    // Misses walk and fill under hold; an invalidation of a PASID with held writes waits for the
+    // release, one of an idle PASID does not
+    phase("invalidations under hold");
+    idle = fresh_pasid();
+    send_write(idle, random_page(), 6'd0, 1, 1'b0, 0, 1'b0);
+    drain(2000);
+    cold = random_page();
+    bad = random_page();
+    faulty = fresh_pasid();
+    model.set_fault_page(pasids[0], bad);
+    model.set_fault_page(faulty, bad);
+    reg_read(ADDR_FAULTS, faults);
+    hold_set();
+
+    // Make a faulted write the first one that the drain can pick
+    send_write(faulty, bad, 6'd0, 1, 1'b0, 0, 1'b0);
+    wait_walk(faulty, bad, 300);
+    for (int i = 0; i < 300 && walker_list.size() > 0; i++) begin
+      core_tick(1);
+    end
+    core_tick(100);
+    reg_expect(ADDR_FAULTS, faults, 32'hffff_ffff, "FAULTS under hold with a faulted write at the head");
+
+    send_write(pasids[0], pages[0], 6'd1, 2, 1'b0, 0, 1'b0);
+    send_write(pasids[0], cold, 6'd2, 1, 1'b1, 0, 1'b0);
+    send_write(pasids[0], bad, 6'd3, 1, 1'b0, 0, 1'b0);
+    send_write(pasids[0], pages[1], 6'd4, 2, 1'b0, 0, 1'b0);
+    wait_tl_idle(500);
+    wait_walk(pasids[0], cold, 300);
+    for (int i = 0; i < 500 && walker_list.size() > 0; i++) begin
+      core_tick(1);
+    end
+    if (walker_list.size() > 0) begin
+      `TB_FAIL(("%0d walks still unanswered under hold", walker_list.size()))
+    end
+
+    // Write the walked page again, which must hit the translation filled under hold; a join of the
+    // held entry would count a miss
+    reg_read(ADDR_MISSES, misses);
+    send_write(pasids[0], cold, 6'd6, 1, 1'b0, 0, 1'b0);
+    wait_tl_idle(200);
+    core_tick(40);
+    reg_expect(ADDR_MISSES, misses, 32'hffff_ffff, "MISSES after a write of a page walked under hold");
+    send_invalidation(idle, 0);
+    wait_invalidations(300);
+    acks = inv_acks;
+    left_cycles.delete();
+    send_invalidation(pasids[0], 0);
+    send_write(pasids[0], pages[2], 6'd5, 1, 1'b0, 0, 1'b0);
+    core_tick(500);
+    if (inv_acks != acks || inv_ack_valid) begin
+      `TB_FAIL(("invalidation of PASID 0x%05x acknowledged under hold with its earlier writes held", pasids[0]))
+    end
+    reg_read(ADDR_STATUS, status);
+    if (!status[2]) begin
+      `TB_FAIL(("STATUS 0x%08x does not show the invalidation outstanding under hold", status))
+    end
+    reg_expect(ADDR_FAULTS, faults, 32'hffff_ffff, "FAULTS under hold with two faulted writes held");
+    release_cycle = cycle;
+    hold_release(1'b1);
+    wait_invalidations(3000);
+    if (ack_rise_cycle < release_cycle) begin
+      `TB_FAIL(("invalidation acknowledged in cycle %0d, before the release started in cycle %0d", ack_rise_cycle, release_cycle))
+    end
+    if (!left_cycles.exists(pasids[0]) || left_cycles[pasids[0]].size() < 4) begin
+      `TB_FAIL(("fewer than four earlier writes of PASID 0x%05x left after the release", pasids[0]))
+    end else if (ack_rise_cycle < left_cycles[pasids[0]][3]) begin
+      `TB_FAIL(("invalidation acknowledged in cycle %0d, before the last earlier write left in cycle %0d",
+                ack_rise_cycle, left_cycles[pasids[0]][3]))
+    end
+    drain(4000);
+    reg_expect(ADDR_FAULTS, faults + 2, 32'hffff_ffff, "FAULTS after the release");
+
+    // Cold writes of new PASIDs take every miss entry under hold, and the next one waits
+    phase("miss entries used up under hold");
+    hold_set();
+    marker = request_log.size();
+    for (int i = 0; i < 10; i++) begin
+      send_write(fresh_pasid(), random_page(), 6'(i), 1, 1'b0, 0, 1'b0);
+    end
+    wait_stalled(2000);
+    core_tick(100);
+    if (request_log.size() - marker != 8 || tl_pending() == 0) begin
+      `TB_FAIL(("%0d walks under hold with 10 cold writes and 8 miss entries, %0d beats not taken",
+                request_log.size() - marker, tl_pending()))
+    end
+    hold_release(1'b1);
+    drain(4000);
+
+    // A flush runs under hold and leaves it as it is, and so does a clear
+    phase("flush and clear under hold");
+    hold_set();
+    for (int i = 0; i < 6; i++) begin
+      send_write(pasids[i % 4], pages[i], 6'(i), 1 + i % 2, 1'b0, 0, 1'b0);
+    end
+    wait_tl_idle(300);
+    reg_write(ADDR_CONTROL, 32'h1);
+    reg_read(ADDR_STATUS, status);
+    if (!status[1]) begin
+      `TB_FAIL(("STATUS 0x%08x does not show the flush running under hold", status))
+    end
+    reg_expect(ADDR_CONTROL, CONTROL_HOLD, 32'hffff_ffff, "CONTROL after a flush under hold");
+    core_tick(SWEEP_CYCLES + 40);
+    reg_expect(ADDR_STATUS, STATUS_QUIET | 32'h1, 32'h0000_000f, "STATUS after a flush under hold");
+    reg_write(ADDR_CONTROL, 32'h2);
+    model.clear_counters();
+    reg_expect(ADDR_CONTROL, CONTROL_HOLD, 32'hffff_ffff, "CONTROL after a clear under hold");
+    hold_release(1'b1);
+    drain(4000);
+    check_counters();
+
+    // Read hold back right after each write, with the block idle so that quiet follows hold
+    phase("CONTROL and STATUS read back");
+    values = '{HOLD_SET, HOLD_RELEASE, HOLD_SET | HOLD_RELEASE, 32'h1, 32'h2, HOLD_RELEASE, 32'h1, 32'h2,
+               32'hffff_ffe4, HOLD_SET | CONTROL_HOLD, 32'hffff_ffe4, HOLD_RELEASE};
+    holds = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
+    foreach (values[i]) begin
+      reg_write(ADDR_CONTROL, values[i]);
+      reg_expect(ADDR_CONTROL, holds[i] ? CONTROL_HOLD : 0, 32'hffff_ffff,
+                 $sformatf("CONTROL after writing 0x%08x", values[i]));
+      reg_expect(ADDR_STATUS, holds[i] ? STATUS_QUIET : 0, STATUS_QUIET,
+                 $sformatf("STATUS after writing 0x%08x", values[i]));
+      if (values[i][1]) begin
+        model.clear_counters();
+      end
+      if (values[i][0]) begin
+        core_tick(SWEEP_CYCLES + 40);
+      end
+    end
+    check_counters();
+  endtask
+
+  // Read CONTROL after a reset and check that the block acts on the hold that it shows
+  int hold_outcomes [2];
+
+  task automatic hold_after_reset(input string name, input bit may_hold, input bit must_hold);
+    bit [31:0] value;
+    longint    start;
+    reg_read(ADDR_CONTROL, value);
+    if ((value & ~CONTROL_HOLD) != 0) begin
+      `TB_FAIL(("%s: CONTROL reads 0x%08x", name, value))
+    end
+    if (value[2] && !may_hold) begin
+      `TB_FAIL(("%s: hold in force afterwards", name))
+    end
+    if (!value[2] && must_hold) begin
+      `TB_FAIL(("%s: hold no longer in force", name))
+    end
+    hold_outcomes[value[2]]++;
+    start = flits_seen;
+    send_write(fresh_pasid(), random_page(), 6'd0, 2, 1'b0, 0, 1'b0);
+    wait_tl_idle(500);
+    core_tick(100);
+    if (value[2]) begin
+      if (flits_seen != start) begin
+        `TB_FAIL(("%s: %0d flits left with CONTROL showing hold", name, flits_seen - start))
+      end
+      hold_release(1'b1);
+    end
+    drain(3000);
+  endtask
+
+  // Write CONTROL and reset one domain or both at a chosen cycle of the transfer
+  task automatic reset_during_control(input int offset, input bit [31:0] value, input bit core, input bit register);
+    bit [31:0] unused;
+    bit        done;
+    bit        finished;
+    finished = 1'b0;
+    fork
+      begin
+        reg_access(1'b1, ADDR_CONTROL, value, unused, done);
+        finished = 1'b1;
+      end
+    join_none
+    while (!reg_req) begin
+      core_tick(1);
+    end
+    core_tick(offset);
+    #(0.1 + 0.9 * ($urandom % 100) / 100.0);
+    fork
+      if (core) begin
+        core_reset(4);
+      end
+      if (register) begin
+        #((offset % 4) * 1.3);
+        reg_reset(4);
+      end
+    join
+    while (!finished) begin
+      core_tick(1);
+    end
+    if (core && !register && !done) begin
+      `TB_FAIL(("offset %0d: write of CONTROL not completed across the core reset", offset))
+    end
+    if (core) begin
+      wait_core_ready();
+    end
+  endtask
+
+  task automatic test_hold_reset();
+    string kinds [3];
+    bit    cores [3];
+    bit    registers [3];
+
+    walker_setup(2, 6, 100);
+    mesh_setup(1, 4);
+    kinds = '{"core reset", "register reset", "both resets"};
+    cores = '{1'b1, 1'b0, 1'b1};
+    registers = '{1'b0, 1'b1, 1'b1};
+
+    foreach (kinds[k]) begin
+      phase({kinds[k], " with hold in force"});
+      hold_set();
+      for (int i = 0; i < 4; i++) begin
+        send_write(fresh_pasid(), random_page(), 6'(i), 1, 1'b0, 0, 1'b0);
+      end
+      wait_tl_idle(500);
+      core_tick(20);
+      fork
+        if (cores[k]) begin
+          core_reset(4);
+        end
+        if (registers[k]) begin
+          reg_reset(4);
+        end
+      join
+      if (cores[k]) begin
+        wait_core_ready();
+      end
+      hold_after_reset({kinds[k], " with hold in force"}, !cores[k], !cores[k]);
+
+      // A set in flight may be carried out again after a core reset; a release in flight never leaves hold
+      phase({kinds[k], " in each cycle of a hold_set write"});
+      hold_outcomes = '{0, 0};
+      for (int offset = 0; offset < 48; offset++) begin
+        reset_during_control(offset, HOLD_SET, cores[k], registers[k]);
+        hold_after_reset($sformatf("%s at offset %0d of hold_set", kinds[k], offset), 1'b1, 1'b0);
+      end
+      $display("[%0t] %s during hold_set: hold in force afterwards %0d times, not in force %0d times",
+               $time, kinds[k], hold_outcomes[1], hold_outcomes[0]);
+
+      phase({kinds[k], " in each cycle of a hold_release write"});
+      hold_outcomes = '{0, 0};
+      for (int offset = 0; offset < 48; offset += 2) begin
+        hold_set();
+        reset_during_control(offset, HOLD_RELEASE, cores[k], registers[k]);
+        hold_after_reset($sformatf("%s at offset %0d of hold_release", kinds[k], offset), !cores[k], 1'b0);
+      end
+      $display("[%0t] %s during hold_release: hold in force afterwards %0d times, not in force %0d times",
+               $time, kinds[k], hold_outcomes[1], hold_outcomes[0]);
+    end
+    check_counters();
+  endtask
+
+  // Combined runs
+
+  // Reset the core domain before the next part of a run, so that the part starts as it does in a run of
+  // its own, with no slot bound, nothing cached and hold released
+  task automatic next_part(input string part);
+    phase({"core reset before the ", part, " phases"});
+    mesh_frozen = 1'b0;
+    walker_hold = 1'b0;
+    core_reset(8);
+    wait_core_ready();
+    walker_setup(2, 8, 100);
+    mesh_setup(2, 6);
+    inv_ack_percent = 100;
+  endtask
+
   // Watchdog
   longint watchdog_ns;
 
@@ -4061,6 +4511,9 @@
     scan_en = 1'b0;
     scan_in = '0;
     reg_ack_last = 1'b0;
+    host_core_reset = 1'b0;
+    start_open = 1'b0;
+    resume_watch = 1'b0;
     tl_taken = 1'b0;
     tl_waiting = 1'b0;
     tl_wait = 0;
@@ -4117,14 +4570,29 @@
     $display("[%0t] out of reset after %0d core cycles", $time, cycle - core_release_cycle);
 
     case (test_name)
+      "hold":        test_hold();
+      "hold_reset":  test_hold_reset();
       "workload":    test_workload();
       "mix":         test_mix();
-      "miss":        test_miss();
       "invalidate":  test_invalidate();
       "slots":       test_slots();
       "credits":     test_credits();
-      "registers":   test_registers();
-      "reset_core":  test_reset_core();
+      "miss": begin
+        test_miss();
+        next_part("flush_response");
+        responses_during_flush();
+        check_counters();
+      end
+      "registers": begin
+        test_registers();
+        next_part("hold");
+        test_hold();
+      end
+      "reset_core": begin
+        test_reset_core();
+        next_part("hold_reset");
+        test_hold_reset();
+      end
       "reset_reg":   test_reset_reg();
       "reset_both":  test_reset_both();
       "random":      test_random();
