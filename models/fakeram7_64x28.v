// Behavioural model of fakeram7_64x28
module fakeram7_64x28 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [5:0]  addr_in,
  input      [27:0] wd_in,
  output reg [27:0] rd_out
);

  reg [27:0] mem [0:63];

  // Write the whole word
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // Read the old word, also in a write cycle
  always @(posedge clk) begin
    if (ce_in)
      rd_out <= mem[addr_in];
  end

endmodule
