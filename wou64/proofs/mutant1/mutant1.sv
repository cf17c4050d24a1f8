// Mutant 1 of the derivative

module mutant1_check (
  input wire          core_clk,
  input wire          core_reset_q,
  input wire          scan_en,

  // Buffer lines
  input wire [127:0]  free,
  input wire [127:0]  complete,
  input wire [127:0]  resolved,
  input wire [127:0]  waiting,
  input wire [383:0]  waiting_entry,
  input wire [127:0]  response_hits,
  input wire          join_valid,
  input wire [6:0]    join_line,
  input wire          c3_valid,
  input wire          c3_first,
  input wire          c3_hit,
  input wire [6:0]    c3_line,
  input wire [2:0]    c3_entry,
  input wire          response_valid,
  input wire [2:0]    response_entry,

  // Header memory, bits 63 to 60
  input wire          head_read_enable,
  input wire [6:0]    head_read_address,
  input wire [3:0]    head_read_data,
  input wire          head_write_enable,
  input wire [6:0]    head_write_address,
  input wire [3:0]    head_write_data,
  input wire [3:0]    head_write_mask,

  // Miss entries
  input wire [7:0]    entry_valid,
  input wire [7:0]    need_request,
  input wire [7:0]    requested,
  input wire [7:0]    responded,
  input wire [63:0]   lines,
  input wire [7:0]    added,
  input wire [7:0]    join_match,
  input wire [3:0]    free_entries,
  input wire          request_reading,
  input wire          request_valid,
  input wire [2:0]    request_entry,

  // Drain
  input wire          picked_valid,
  input wire          picked_new,
  input wire          picked_step,
  input wire [6:0]    picked_line,
  input wire          flight_valid,
  input wire          flight_last,
  input wire [6:0]    flight_line,
  input wire          leave_valid,
  input wire [6:0]    leave_line,
  input wire          leave_entry_valid,
  input wire [2:0]    leave_entry
);
`ifndef BIND_ONLY

  localparam LINE = 65;

  reg         armed;
  reg         mutant_waiting;
  reg [127:0] started;
  reg [511:0] head_memory;
  reg [3:0]   head_out;

  initial armed = 1'b0;

  // Arm once reset has acted
  always @(posedge core_clk) begin
    if (!core_reset_q) begin
      armed <= 1'b1;
    end
  end

  // Follow waiting[65] as the mutant updates it, without the clear by a response
  always @(posedge core_clk) begin
    if (!core_reset_q) begin
      mutant_waiting <= 1'b0;
    end else begin
      if (c3_valid && c3_first && (c3_line == LINE)) begin
        mutant_waiting <= !c3_hit;
      end
      if (join_valid && (join_line == LINE)) begin
        mutant_waiting <= 1'b0;
      end
      if (leave_valid && (leave_line == LINE)) begin
        mutant_waiting <= 1'b0;
      end
    end
  end

  // Mark the lines whose first beat has passed C3 since they were taken
  always @(posedge core_clk) begin
    if (!core_reset_q) begin
      started <= 128'd0;
    end else begin
      if (c3_valid && c3_first) begin
        started[c3_line] <= 1'b1;
      end
      if (leave_valid) begin
        started[leave_line] <= 1'b0;
      end
    end
  end

  // Model the hit bit and miss entry of header 0 as the macro's behavioural view stores them
  // The macro itself is a black box. Its read port keeps the last word read, and a read in the
  // cycle of a write to the same word returns the old word.
  genvar line, entry, group;

  for (line = 0; line < 128; line = line + 1) begin : g_memory
    always @(posedge core_clk) begin
      if (head_write_enable && (head_write_address == line)) begin
        head_memory[line*4 +: 4] <= (head_memory[line*4 +: 4] & ~head_write_mask)
                                  | (head_write_data & head_write_mask);
      end
    end
  end

  always @(posedge core_clk) begin
    if (head_read_enable) begin
      head_out <= head_memory[head_read_address*4 +: 4];
    end
  end

  always @* begin
    assume (head_read_data == head_out);
  end

  // Take scan_en low, as in function
  always @* begin
    assume (!scan_en);
  end

  // Take the facts of the slot table, the C3 record and the drain
  // Each is an assertion of the slot count proof on the whole unit, or follows from one, and is not
  // proved here.
  always @* begin
    if (armed) begin
      if (c3_valid) begin
        assume (!free[c3_line] && !complete[c3_line]);
      end
      if (c3_valid && c3_first) begin
        assume (!resolved[c3_line] && !waiting[c3_line]);
      end
      if (c3_first) begin
        assume (free_entries != 4'd0);
      end
      assume ((join_match & (join_match - 8'd1)) == 8'd0);

      if (picked_valid) begin
        assume (!free[picked_line] && complete[picked_line] && resolved[picked_line]);
      end
      if (flight_valid && !flight_last) begin
        assume (picked_valid && !picked_new && (flight_line == picked_line));
      end
      if (flight_valid && flight_last) begin
        assume (!free[flight_line] && resolved[flight_line] && !(picked_valid && (picked_line == flight_line)));
      end
      if (leave_valid) begin
        assume (!free[leave_line] && resolved[leave_line] && !(picked_valid && (picked_line == leave_line))
                && !(flight_valid && flight_last && (flight_line == leave_line)));
      end
    end
  end

  for (line = 0; line < 128; line = line + 1) begin : g_free
    always @* begin
      if (armed && free[line]) begin
        assume (!complete[line] && !resolved[line] && !waiting[line] && !response_hits[line]);
      end
    end
  end

  // Check the line facts
  wire [127:0] hit;
  wire [127:0] counted;
  wire [127:0] line_ok;

  for (line = 0; line < 128; line = line + 1) begin : g_line
    assign hit[line]     = head_memory[line*4 + 3];
    assign counted[line] = started[line] && !hit[line];
    assign line_ok[line] = (!waiting[line] || (started[line] && !hit[line] && !resolved[line]))
                        && (!started[line] || (!free[line] && (waiting[line] || resolved[line])
                                               && (head_memory[line*4 +: 3] == waiting_entry[line*3 +: 3])))
                        && (!(resolved[line] && !free[line]) || started[line])
                        && (!response_hits[line] || started[line] || free[line]);
  end

  wire lines_ok = (&line_ok) && (!join_valid || (started[join_line] && waiting[join_line]));

  // Count the lines of each entry in a binary tree of ghost counts
  // Each node counts, modulo 256, the lines below it that are counted on the entry, and follows the
  // same events as the entry counter. Every check then relates a node to its two children alone,
  // because one sum over 128 lines is too deep for the induction step.
  wire       adding        = c3_valid && c3_first && !c3_hit;
  wire       leaving       = leave_valid && counted[leave_line];
  wire [2:0] leaving_entry = waiting_entry[leave_line*3 +: 3];
  wire [7:0] adding_at     = {1'b1, c3_line};
  wire [7:0] leaving_at    = {1'b1, leave_line};
  wire [7:0] leaves_ok;
  wire [7:0] inner_ok;
  wire [7:0] entry_ok;

  genvar node;

  for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
    wire [255:128] on_entry;
    wire [127:1]   node_ok;

    for (line = 0; line < 128; line = line + 1) begin : g_line
      assign on_entry[128 + line] = counted[line] && (waiting_entry[line*3 +: 3] == entry);
    end

    for (node = 1; node < 128; node = node + 1) begin : g_node
      localparam DEPTH = (node >= 64) ? 6 : (node >= 32) ? 5 : (node >= 16) ? 4 : (node >= 8) ? 3
                       : (node >= 4) ? 2 : (node >= 2) ? 1 : 0;
      wire       up   = adding && (c3_entry == entry) && ((adding_at >> (7 - DEPTH)) == node);
      wire       down = leaving && (leaving_entry == entry) && ((leaving_at >> (7 - DEPTH)) == node);
      reg  [7:0] value;
      wire [7:0] children;

      always @(posedge core_clk) begin
        if (!core_reset_q) begin
          value <= 8'd0;
        end else begin
          value <= value + {7'd0, up} - {7'd0, down};
        end
      end

      if (node >= 64) begin : g_leaves
        assign children = {7'd0, on_entry[2*node]} + {7'd0, on_entry[2*node + 1]};
      end else begin : g_inner
        assign children = g_node[2*node].value + g_node[2*node + 1].value;
      end

      assign node_ok[node] = (value == children);
    end

    assign leaves_ok[entry] = &node_ok[127:64];
    assign inner_ok[entry]  = &node_ok[63:1];
    assign entry_ok[entry]  = (lines[entry*8 +: 8] + {7'd0, added[entry]} == g_node[1].value)
                           && (entry_valid[entry] || ((lines[entry*8 +: 8] == 8'd0) && !added[entry]))
                           && (!need_request[entry] || (entry_valid[entry] && !requested[entry] && !responded[entry]))
                           && (!requested[entry] || (entry_valid[entry] && !responded[entry]));
  end

  wire entries_ok = (&entry_ok) && !(request_reading && request_valid)
                 && (!(request_reading || request_valid) || need_request[request_entry]);

  // Follow the header word to the leave report
  wire drain_ok = (!(picked_valid && picked_step) || (head_out == head_memory[picked_line*4 +: 4]))
               && (!flight_valid || (head_out == head_memory[flight_line*4 +: 4]))
               && (!leave_valid || (started[leave_line] && (leave_entry_valid == !hit[leave_line])))
               && (!(leave_valid && leave_entry_valid) || (leave_entry == waiting_entry[leave_line*3 +: 3]));

  // Compare line 65 with the mutant
  wire [2:0] entry_waited = waiting_entry[LINE*3 +: 3];
  wire       differs      = mutant_waiting && !waiting[LINE];
  wire       design_hit   = response_valid && waiting[LINE] && (entry_waited == response_entry);
  wire       mutant_hit   = response_valid && mutant_waiting && (entry_waited == response_entry);

  wire mutant_ok = (!waiting[LINE] || mutant_waiting)
                && (!(response_hits[LINE] && waiting[LINE]) || (entry_valid[entry_waited] && responded[entry_waited]))
                && (!differs || (counted[LINE] && entry_valid[entry_waited] && responded[entry_waited]));

  // Check the facts group by group
  // A run checks the group named by GOAL and takes the others as held one edge earlier, which keeps
  // each induction step small. The runs together prove that all groups hold in every state after
  // reset. TRACE checks the mutant's response term alone and takes nothing, and REACH looks for a
  // state in which the mutant's waiting bit differs.
  wire [13:0] facts = {mutant_hit == design_hit, mutant_ok, drain_ok, entries_ok, inner_ok, &leaves_ok, lines_ok};
  reg  [13:0] facts_before;

  initial facts_before = {14{1'b1}};

  always @(posedge core_clk) begin
    facts_before <= facts | {14{!armed}};
  end

`ifdef TRACE
  always @* begin
    if (armed) begin
      assert (mutant_hit == design_hit);
    end
  end
`elsif REACH
  always @* begin
    if (armed) begin
      cover (differs);
    end
  end
`else
  for (group = 0; group < 14; group = group + 1) begin : g_goal
    if (group == `GOAL) begin : g_check
      always @* begin
        if (armed) begin
          assert (facts[group]);
        end
      end
    end else begin : g_taken
      always @* begin
        assume (facts_before[group]);
      end
    end
  end
`endif
`endif
endmodule

`ifdef BIND_ONLY
bind wou mutant1_check u_mutant1_check (
  .core_clk           (core_clk),
  .core_reset_q       (core_reset_q),
  .scan_en            (scan_en),
  .free               (u_buffer.free),
  .complete           (u_buffer.complete),
  .resolved           (u_buffer.resolved),
  .waiting            (u_buffer.waiting),
  .waiting_entry      (u_buffer.waiting_entry),
  .response_hits      (u_buffer.response_hits),
  .join_valid         (u_buffer.join_valid),
  .join_line          (u_buffer.join_line),
  .c3_valid           (c3_valid),
  .c3_first           (c3_first),
  .c3_hit             (c3_hit),
  .c3_line            (c3_line),
  .c3_entry           (c3_entry),
  .response_valid     (response_valid),
  .response_entry     (response_entry),
  .head_read_enable   (u_buffer.u_head0.read_enable),
  .head_read_address  (u_buffer.u_head0.read_address),
  .head_read_data     (u_buffer.u_head0.read_data[63:60]),
  .head_write_enable  (u_buffer.u_head0.write_enable),
  .head_write_address (u_buffer.u_head0.write_address),
  .head_write_data    (u_buffer.u_head0.write_data[63:60]),
  .head_write_mask    (u_buffer.u_head0.write_mask[63:60]),
  .entry_valid        (u_miss.valid),
  .need_request       (u_miss.need_request),
  .requested          (u_miss.requested),
  .responded          (u_miss.responded),
  .lines              (u_miss.lines),
  .added              (u_miss.added),
  .join_match         (u_miss.join_match),
  .free_entries       (u_miss.free_entries),
  .request_reading    (u_miss.request_reading),
  .request_valid      (u_miss.request_valid),
  .request_entry      (u_miss.request_entry),
  .picked_valid       (u_drain.picked_valid),
  .picked_new         (u_drain.picked_new),
  .picked_step        (u_drain.picked_step),
  .picked_line        (u_drain.picked_line),
  .flight_valid       (u_drain.flight_valid),
  .flight_last        (u_drain.flight_last),
  .flight_line        (u_drain.flight_line),
  .leave_valid        (u_drain.leave_valid),
  .leave_line         (u_drain.leave_line),
  .leave_entry_valid  (u_drain.leave_entry_valid),
  .leave_entry        (u_drain.leave_entry)
);
`endif
