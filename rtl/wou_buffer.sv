// Write buffer lines and memories
module wou_buffer
  import wou_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_released,

  // C1 beat
  input  logic                   beat_store,
  input  logic                   beat_take_line,
  input  logic                   beat_half,
  input  logic [LINE_BITS-1:0]   beat_line,
  input  logic                   beat_new_head,
  input  logic [31:0]            beat_be,
  input  logic [255:0]           beat_data,
  input  logic                   link_valid,
  input  logic [LINE_BITS-1:0]   link_previous,
  output logic                   line_available,
  output logic [LINE_BITS-1:0]   line_candidate,
  output logic [7:0]             free_lines,

  // C2 record
  input  logic                   c2_valid,
  input  logic                   c2_first,
  input  logic                   c2_half,
  input  logic [LINE_BITS-1:0]   c2_line,

  // C3 record
  input  logic                   c3_valid,
  input  logic                   c3_first,
  input  logic                   c3_last,
  input  logic [SLOT_BITS-1:0]   c3_slot,
  input  logic [LINE_BITS-1:0]   c3_line,
  input  logic [11:0]            c3_offset,
  input  logic                   c3_hit,
  input  logic [PPN_BITS-1:0]    c3_ppn,
  input  logic [ENTRY_BITS-1:0]  c3_entry,
  input  logic                   c3_resolved,
  input  logic                   c3_fault,
  input  logic                   c3_join,

  // Walker response
  input  logic                   response_valid,
  input  logic [ENTRY_BITS-1:0]  response_entry,
  input  logic                   response_fault,
  input  logic [SLOT_BITS-1:0]   response_slot,

  // Head-ready marks for the slot table
  output logic                   ready_set_c3,
  output logic [SLOT_BITS-1:0]   ready_set_c3_slot,
  output logic                   ready_set_response,
  output logic [SLOT_BITS-1:0]   ready_set_response_slot,
  output logic                   ready_set_join,
  output logic [SLOT_BITS-1:0]   ready_set_join_slot,

  // Pop of a list head
  input  logic                   pop_valid,
  input  logic [LINE_BITS-1:0]   pop_line,
  output logic                   pop_last,
  output logic [LINE_BITS-1:0]   pop_next_line,
  output logic                   pop_next_ready,

  // Drain reads
  input  logic [NUM_LINES-1:0]   drain_line,
  output logic [1:0]             drain_halves,
  output logic                   drain_faulted,
  input  logic                   read_valid,
  input  logic [LINE_BITS-1:0]   read_line,
  output logic [255:0]           read_low,
  output logic [255:0]           read_high,
  output logic [63:0]            read_head0,
  output logic [63:0]            read_head1,
  input  logic                   leave_valid,
  input  logic [LINE_BITS-1:0]   leave_line
);

  // Line state
  logic [NUM_LINES-1:0]                   free;
  logic [NUM_LINES-1:0][LINE_BITS-1:0]    previous;
  logic [NUM_LINES-1:0]                   previous_valid;
  logic [NUM_LINES-1:0]                   is_head;
  logic [NUM_LINES-1:0]                   complete;
  logic [NUM_LINES-1:0]                   resolved;
  logic [NUM_LINES-1:0]                   faulted;
  logic [NUM_LINES-1:0]                   waiting;
  logic [NUM_LINES-1:0][ENTRY_BITS-1:0]   waiting_entry;
  logic [NUM_LINES-1:0][1:0]              halves;

  // Link to write a cycle after C1
  logic                                   pending_valid;
  logic [LINE_BITS-1:0]                   pending_previous;
  logic [LINE_BITS-1:0]                   pending_line;

  logic [NUM_LINES-1:0]                   c3_onehot;
  logic [NUM_LINES-1:0]                   response_hits;
  logic [NUM_LINES-1:0]                   complete_next;
  logic [NUM_LINES-1:0]                   resolved_next;
  logic [NUM_LINES-1:0]                   ready;
  logic [NUM_LINES-1:0]                   ready_next;
  logic                                   c3_resolves;
  logic                                   join_valid;
  logic                                   join_resolved;
  logic                                   join_fault;
  logic [LINE_BITS-1:0]                   join_line;
  logic [SLOT_BITS-1:0]                   join_slot;
  logic [NUM_LINES-1:0]                   join_onehot;
  logic                                   pop_bypass;
  logic [NUM_LINES-1:0]                   successor;
  logic [LINE_BITS-1:0]                   successor_index;

  // Decode the C3 line
  always_comb begin
    for (int l = 0; l < NUM_LINES; l++) begin
      c3_onehot[l] = c3_valid & (c3_line == LINE_BITS'(l));
    end
  end

  // Mark the lines that a response wakes, and resolve them a cycle later; a line that joins the entry
  // meanwhile is resolved by the join path with the same result
  logic                  response_late_fault;
  logic [SLOT_BITS-1:0]  response_late_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_hits <= '0;
    end else begin
      for (int l = 0; l < NUM_LINES; l++) begin
        response_hits[l] <= response_valid & waiting[l] & (waiting_entry[l] == response_entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      response_late_fault <= response_fault;
      response_late_slot  <= response_slot;
    end
  end

  // A hit resolves in C3; a join to a responded entry, or to one answered in C3's own cycle, a cycle later
  assign c3_resolves = c3_first & c3_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= c3_valid & c3_join & c3_resolved;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid & c3_join) begin
      join_fault <= c3_fault;
      join_line  <= c3_line;
      join_slot  <= c3_slot;
    end
  end

  assign join_resolved = join_valid;

  always_comb begin
    for (int l = 0; l < NUM_LINES; l++) begin
      join_onehot[l] = join_resolved & (join_line == LINE_BITS'(l));
    end
  end

  // Include this cycle's marks and responses in the readiness
  assign complete_next = complete | (c3_last ? c3_onehot : '0);
  assign resolved_next = resolved | (c3_resolves ? c3_onehot : '0) | response_hits | join_onehot;
  assign ready         = complete & resolved;
  assign ready_next    = complete_next & resolved_next;

  // Mark a slot's head ready when its head line becomes ready
  assign ready_set_c3            = |(c3_onehot & ready_next & ~ready & is_head);
  assign ready_set_c3_slot       = c3_slot;
  assign ready_set_response      = |(response_hits & complete_next & is_head);
  assign ready_set_response_slot = response_late_slot;
  assign ready_set_join          = |(join_onehot & complete_next & ~ready & is_head);
  assign ready_set_join_slot     = join_slot;

  // Find the popped head's successor as the line that points back to it, so that its readiness is one
  // wide OR and not a lookup behind a lookup; a link still waiting to be written points to a line in C2
  always_comb begin
    successor_index = '0;
    for (int l = 0; l < NUM_LINES; l++) begin
      successor[l] = previous_valid[l] & (previous[l] == pop_line);
      if (successor[l]) begin
        successor_index = successor_index | LINE_BITS'(l);
      end
    end
  end

  assign pop_bypass     = pending_valid & (pending_previous == pop_line);
  assign pop_next_line  = pop_bypass ? pending_line : successor_index;
  assign pop_last       = !(pop_bypass | (|successor));
  assign pop_next_ready = !pop_bypass & (|(successor & ready_next));

  // Line state updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free           <= '1;
      previous_valid <= '0;
      is_head       <= '0;
      complete      <= '0;
      resolved      <= '0;
      faulted       <= '0;
      waiting       <= '0;
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= link_valid;

      if (pending_valid) begin
        previous_valid[pending_line] <= 1'b1;
      end

      for (int l = 0; l < NUM_LINES; l++) begin
        if (response_hits[l]) begin
          resolved[l] <= 1'b1;
          faulted[l]  <= response_late_fault;
          waiting[l]  <= 1'b0;
        end
      end

      if (c3_valid & c3_first) begin
        resolved[c3_line] <= c3_hit;
        faulted[c3_line]  <= 1'b0;
        waiting[c3_line]  <= !c3_hit;
      end

      if (join_resolved) begin
        resolved[join_line] <= 1'b1;
        faulted[join_line]  <= join_fault;
        waiting[join_line]  <= 1'b0;
      end

      if (c3_valid & c3_last) begin
        complete[c3_line] <= 1'b1;
      end

      if (pop_valid) begin
        is_head[pop_line] <= 1'b0;
        for (int l = 0; l < NUM_LINES; l++) begin
          if (successor[l]) begin
            is_head[l]        <= 1'b1;
            previous_valid[l] <= 1'b0;
          end
        end
        if (pop_bypass) begin
          is_head[pending_line]        <= 1'b1;
          previous_valid[pending_line] <= 1'b0;
        end
      end

      if (beat_new_head) begin
        is_head[beat_line] <= 1'b1;
      end

      if (beat_take_line) begin
        free[beat_line] <= 1'b0;
      end

      // Clear a line's state as it is freed, which keeps C1's take to the free bit alone
      if (leave_valid) begin
        free[leave_line]           <= 1'b1;
        previous_valid[leave_line] <= 1'b0;
        complete[leave_line]       <= 1'b0;
        resolved[leave_line]       <= 1'b0;
        faulted[leave_line]        <= 1'b0;
        waiting[leave_line]        <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      pending_previous <= link_previous;
      pending_line     <= beat_line;
    end
    if (pending_valid) begin
      previous[pending_line] <= pending_previous;
    end
    if (c3_valid & c3_first) begin
      waiting_entry[c3_line] <= c3_entry;
    end
    // Record the halves in C2
    if (c2_valid & c2_first) begin
      halves[c2_line] <= c2_half ? 2'b10 : 2'b01;
    end else if (c2_valid) begin
      halves[c2_line][1] <= 1'b1;
    end
  end

  // Precompute the free line, masked with the line that this cycle takes
  logic                  candidate_valid;
  logic [NUM_LINES-1:0]  candidate_onehot;
  logic [NUM_LINES-1:0]  free_first;
  logic [NUM_LINES-1:0]  free_second;
  logic [LINE_BITS-1:0]  first_index;
  logic [LINE_BITS-1:0]  second_index;

  always_comb begin
    logic seen_first;
    logic seen_second;
    seen_first  = 1'b0;
    seen_second = 1'b0;
    for (int l = 0; l < NUM_LINES; l++) begin
      free_first[l]  = free[l] & !seen_first;
      free_second[l] = free[l] & !candidate_onehot[l] & !seen_second;
      seen_first     = seen_first | free[l];
      seen_second    = seen_second | (free[l] & !candidate_onehot[l]);
    end
  end

  // Encode both before the late choice, which waits on C1's decision
  always_comb begin
    first_index  = '0;
    second_index = '0;
    for (int l = 0; l < NUM_LINES; l++) begin
      if (free_first[l]) begin
        first_index = first_index | LINE_BITS'(l);
      end
      if (free_second[l]) begin
        second_index = second_index | LINE_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      candidate_onehot <= '0;
      line_candidate   <= '0;
    end else begin
      candidate_valid  <= beat_take_line ? (|free_second) : (|free_first);
      candidate_onehot <= beat_take_line ? free_second : free_first;
      line_candidate   <= beat_take_line ? second_index : first_index;
    end
  end

  assign line_available = candidate_valid;

  // Count free lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_lines <= 8'(NUM_LINES);
    end else if (beat_take_line & !leave_valid) begin
      free_lines <= free_lines - 1'b1;
    end else if (!beat_take_line & leave_valid) begin
      free_lines <= free_lines + 1'b1;
    end
  end

  // Line facts for the drain
  always_comb begin
    drain_halves  = '0;
    drain_faulted = 1'b0;
    for (int l = 0; l < NUM_LINES; l++) begin
      if (drain_line[l]) begin
        drain_halves  = drain_halves | halves[l];
        drain_faulted = drain_faulted | faulted[l];
      end
    end
  end

  // Data memories: the lower half in 0 to 3 and the upper half in 4 to 7
  logic [7:0][63:0] data_read;
  logic             write_low;
  logic             write_high;

  // Store a beat whenever it is in stage I, stalled or not: its line is the open write's or a free one,
  // so the write enables wait on registers alone
  assign write_low  = beat_store & !beat_half;
  assign write_high = beat_store & beat_half;

  wou_sram_1r1w_128x64 u_data0 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (data_read[0]),
    .write_enable  (write_low),
    .write_address (beat_line),
    .write_data    (beat_data[63:0]),
    .write_mask    ('1)
  );

  wou_sram_1r1w_128x64 u_data1 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (data_read[1]),
    .write_enable  (write_low),
    .write_address (beat_line),
    .write_data    (beat_data[127:64]),
    .write_mask    ('1)
  );

  wou_sram_1r1w_128x64 u_data2 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (data_read[2]),
    .write_enable  (write_low),
    .write_address (beat_line),
    .write_data    (beat_data[191:128]),
    .write_mask    ('1)
  );

  wou_sram_1r1w_128x64 u_data3 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (data_read[3]),
    .write_enable  (write_low),
    .write_address (beat_line),
    .write_data    (beat_data[255:192]),
    .write_mask    ('1)
  );

  wou_sram_1r1w_128x64 u_data4 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (data_read[4]),
    .write_enable  (write_high),
    .write_address (beat_line),
    .write_data    (beat_data[63:0]),
    .write_mask    ('1)
  );

  wou_sram_1r1w_128x64 u_data5 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (data_read[5]),
    .write_enable  (write_high),
    .write_address (beat_line),
    .write_data    (beat_data[127:64]),
    .write_mask    ('1)
  );

  wou_sram_1r1w_128x64 u_data6 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (data_read[6]),
    .write_enable  (write_high),
    .write_address (beat_line),
    .write_data    (beat_data[191:128]),
    .write_mask    ('1)
  );

  wou_sram_1r1w_128x64 u_data7 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (data_read[7]),
    .write_enable  (write_high),
    .write_address (beat_line),
    .write_data    (beat_data[255:192]),
    .write_mask    ('1)
  );

  assign read_low  = {data_read[3], data_read[2], data_read[1], data_read[0]};
  assign read_high = {data_read[7], data_read[6], data_read[5], data_read[4]};

  // Header 0 is written once a line in C3, header 1 takes each beat's byte enables
  logic [63:0] head0_write_data;
  logic [63:0] head1_write_mask;

  assign head0_write_data = {c3_hit, c3_entry, 8'd0, c3_ppn, c3_offset};
  assign head1_write_mask = beat_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  wou_sram_1r1w_128x64 u_head0 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (read_head0),
    .write_enable  (c3_valid & c3_first),
    .write_address (c3_line),
    .write_data    (head0_write_data),
    .write_mask    ('1)
  );

  wou_sram_1r1w_128x64 u_head1 (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_line),
    .read_data     (read_head1),
    .write_enable  (beat_store),
    .write_address (beat_line),
    .write_data    ({beat_be, beat_be}),
    .write_mask    (head1_write_mask)
  );

  // A line is taken only while free, and a head pops only once
  always_ff @(posedge clk) begin
    if (rst_n && reset_released) begin
      assert (!(beat_take_line && !free[beat_line]));
      assert (!(leave_valid && free[leave_line]));
      assert (!(pop_valid && !is_head[pop_line]));
      assert ($onehot0(successor));
      assert (!(pop_valid && pop_bypass && (|successor)));
    end
  end

endmodule
