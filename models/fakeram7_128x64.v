// Behavioural model of fakeram7_128x64
module fakeram7_128x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:127];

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
