// Second-stage domain macro, behavioural view
module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [20:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [20:0] mem [0:63];

  // Write replaces the word and the read port returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
