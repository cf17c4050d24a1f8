// Translation cache
module wou_tlb
  import wou_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // C1 lookup from stage I
  input  logic                   lookup_valid,
  input  logic [7:0]             lookup_page,
  input  logic [7:0]             lookup_pasid,
  output logic                   busy,

  // Sweeps
  input  logic                   flush_request,
  input  logic                   wrap_flush,
  output logic                   clearing,
  output logic                   sweeping,

  // Fill
  input  logic                   fill_valid,
  input  logic [VPN_BITS-1:0]    fill_vpn,
  input  logic [7:0]             fill_pasid,
  input  logic [SLOT_BITS-1:0]   fill_slot,
  input  logic [EPOCH_BITS-1:0]  fill_epoch,
  input  logic [PPN_BITS-1:0]    fill_ppn,

  // C2 record
  input  logic                   c2_valid,
  input  logic                   c2_first,
  input  logic                   c2_last,
  input  logic                   c2_bind,
  input  logic [SLOT_BITS-1:0]   c2_slot,
  input  logic [LINE_BITS-1:0]   c2_line,
  input  logic [63:0]            c2_addr,
  input  logic [PASID_BITS-1:0]  c2_pasid,
  input  logic [EPOCH_BITS-1:0]  c2_epoch,

  // C3 record
  output logic                   c3_valid,
  output logic                   c3_first,
  output logic                   c3_last,
  output logic [SLOT_BITS-1:0]   c3_slot,
  output logic [LINE_BITS-1:0]   c3_line,
  output logic [63:0]            c3_addr,
  output logic [PASID_BITS-1:0]  c3_pasid,
  output logic [EPOCH_BITS-1:0]  c3_epoch,
  output logic                   c3_hit,
  output logic [PPN_BITS-1:0]    c3_ppn
);

  logic [7:0]             sweep_set;
  logic [1:0]             victim_way;
  logic                   sweep_write;
  logic                   fill_write;
  logic                   lookup_read;
  logic [7:0]             lookup_set;
  logic [7:0]             fill_set;
  logic [7:0]             address;
  logic [63:0]            fill_tag;
  logic [63:0]            fill_translation;
  logic [3:0][63:0]       tag_data;
  logic [3:0][63:0]       translation_data;
  logic [3:0]             way_hit;
  logic                   hit;
  logic [PPN_BITS-1:0]    hit_ppn;

  // Clear after reset and flush on request, one set of all four ways a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      sweeping  <= 1'b1;
      sweep_set <= '0;
    end else if (flush_request | wrap_flush) begin
      sweeping  <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_write) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        clearing <= 1'b0;
        sweeping <= 1'b0;
      end
    end
  end

  // A fill takes its cycle ahead of a lookup, so C1 waits. A fill during a sweep is dropped, because
  // the sweep would clear it anyway if it had not yet passed the set.
  // C1 also waits in the cycle of a wrap flush request, before the sweep has started, because a
  // lookup then would still find the tags of the epoch that the slot has just returned to.
  assign fill_write  = fill_valid & !sweeping;
  assign sweep_write = sweeping;
  assign busy        = sweeping | fill_valid | wrap_flush;
  assign lookup_read = lookup_valid & !busy;

  // Replace ways in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_way <= '0;
    end else if (fill_write) begin
      victim_way <= victim_way + 1'b1;
    end
  end

  assign lookup_set = lookup_page ^ lookup_pasid;
  assign fill_set   = fill_vpn[7:0] ^ fill_pasid;
  assign address    = fill_write ? fill_set : (sweeping ? sweep_set : lookup_set);

  assign fill_tag         = {1'b1, fill_slot, fill_epoch, fill_vpn[VPN_BITS-1:8], 5'd0};
  assign fill_translation = {24'd0, fill_ppn};

  // Fill one way, sweep all four, read all four on a lookup
  logic [3:0] fill_way;
  logic [3:0] tag_enable;
  logic [3:0] translation_enable;
  logic [63:0] tag_write_data;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      fill_way[w]           = fill_write & (victim_way == 2'(w));
      tag_enable[w]         = sweep_write | fill_way[w] | lookup_read;
      translation_enable[w] = fill_way[w] | lookup_read;
    end
  end

  assign tag_write_data = fill_write ? fill_tag : 64'd0;

  wou_sram_1rw_256x64 u_tag0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (sweep_write | fill_way[0]),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_data[0])
  );

  wou_sram_1rw_256x64 u_xlat0 (
    .clk        (clk),
    .enable     (translation_enable[0]),
    .write      (fill_way[0]),
    .address    (address),
    .write_data (fill_translation),
    .read_data  (translation_data[0])
  );

  wou_sram_1rw_256x64 u_tag1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (sweep_write | fill_way[1]),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_data[1])
  );

  wou_sram_1rw_256x64 u_xlat1 (
    .clk        (clk),
    .enable     (translation_enable[1]),
    .write      (fill_way[1]),
    .address    (address),
    .write_data (fill_translation),
    .read_data  (translation_data[1])
  );

  wou_sram_1rw_256x64 u_tag2 (
    .clk        (clk),
    .enable     (tag_enable[2]),
    .write      (sweep_write | fill_way[2]),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_data[2])
  );

  wou_sram_1rw_256x64 u_xlat2 (
    .clk        (clk),
    .enable     (translation_enable[2]),
    .write      (fill_way[2]),
    .address    (address),
    .write_data (fill_translation),
    .read_data  (translation_data[2])
  );

  wou_sram_1rw_256x64 u_tag3 (
    .clk        (clk),
    .enable     (tag_enable[3]),
    .write      (sweep_write | fill_way[3]),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_data[3])
  );

  wou_sram_1rw_256x64 u_xlat3 (
    .clk        (clk),
    .enable     (translation_enable[3]),
    .write      (fill_way[3]),
    .address    (address),
    .write_data (fill_translation),
    .read_data  (translation_data[3])
  );

  // Compare the four tags on the memory outputs
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = tag_data[w][TAG_VALID]
                 & (tag_data[w][TAG_SLOT_LSB +: SLOT_BITS] == c2_slot)
                 & (tag_data[w][TAG_EPOCH_LSB +: EPOCH_BITS] == c2_epoch)
                 & (tag_data[w][TAG_VPN_LSB +: TAG_VPN_BITS] == c2_addr[63:20]);
    end
  end

  // A binding beat misses whatever the tags hold
  assign hit = c2_first & !c2_bind & (|way_hit);

  // Select the lowest hit way
  always_comb begin
    if (way_hit[0]) begin
      hit_ppn = translation_data[0][PPN_BITS-1:0];
    end else if (way_hit[1]) begin
      hit_ppn = translation_data[1][PPN_BITS-1:0];
    end else if (way_hit[2]) begin
      hit_ppn = translation_data[2][PPN_BITS-1:0];
    end else begin
      hit_ppn = translation_data[3][PPN_BITS-1:0];
    end
  end

  // C3 record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c3_first <= 1'b0;
      c3_last  <= 1'b0;
      c3_hit   <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
      c3_first <= c2_valid & c2_first;
      c3_last  <= c2_valid & c2_last;
      c3_hit   <= c2_valid & hit;
    end
  end

  logic record_clk;

  wou_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    begin
      c3_slot  <= c2_slot;
      c3_line  <= c2_line;
      c3_addr  <= c2_addr;
      c3_pasid <= c2_pasid;
      c3_epoch <= c2_epoch;
      c3_ppn   <= hit_ppn;
    end
  end
endmodule
