// Pair search on 64 slots

module pairs_solver (
  input logic        clk,
  input logic [19:0] stage_pasid,
  input logic [63:0] bind_slot,
  input logic [19:0] bind_pasid
);

  logic [63:0]       active;
  logic [63:0][19:0] pasid;
  logic [63:0]       match;
  logic              pair_masked;
  logic              pair_found;
  logic              seen;

  // Bind slots as the slot table does
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (bind_slot[slot]) begin
        active[slot] <= 1'b1;
        pasid[slot]  <= bind_pasid;
      end
    end
  end

  // Match as the slot table does, and look for two matches in two ways
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      match[slot] = active[slot] & (pasid[slot] == stage_pasid);
    end
    pair_masked = (match & (match - 64'd1)) != '0;
    pair_found  = 1'b0;
    seen        = 1'b0;
    for (int slot = 0; slot < 64; slot++) begin
      pair_found |= seen & match[slot];
      seen       |= match[slot];
    end
  end

  // Compare the two forms, which agree for every value
  always @* begin
    same_pair: assert (pair_masked == pair_found);
  end

endmodule
