// Channel store
module gre_chan_store (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic [3:0]   rd_ce,
  input  logic [27:0]  rd_addr,
  output logic [255:0] rd_data
);

  // One bank per lane
  // Input is held off while a list runs, so writes and engine reads never meet; a read wins the port.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    gre_sram_128x64 u_bank (
      .clk   (clk),
      .ce    (rd_ce[bank] | wr_en),
      .we    (wr_en & ~rd_ce[bank]),
      .addr  (rd_ce[bank] ? rd_addr[7*bank +: 7] : wr_addr),
      .wdata (wr_data[64*bank +: 64]),
      .rdata (rd_data[64*bank +: 64])
    );
  end

endmodule
