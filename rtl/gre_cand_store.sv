// Candidate store
module gre_cand_store (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_ce,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // Share the port
  // Input is held off while a list runs, so writes and engine reads never meet; a read wins the port.
  gre_sram_128x64 u_bank (
    .clk   (clk),
    .ce    (rd_ce | wr_en),
    .we    (wr_en & ~rd_ce),
    .addr  (rd_ce ? rd_addr : wr_addr),
    .wdata (wr_data),
    .rdata (rd_data)
  );

endmodule
