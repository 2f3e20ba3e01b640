// Asynchronous FIFO, 8 entries
module gre_async_fifo #(
  parameter int WIDTH = 65
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_almost_full,
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  logic [WIDTH-1:0] storage [8];

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] read_binary_synced;
  logic [3:0] write_used;

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;

  // Write side
  assign write_binary_next = write_binary + 4'(wr_en);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[write_binary[2:0]] <= wr_data;
    end
  end

  gre_sync #(.WIDTH(4)) u_read_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // Count the used entries
  assign read_binary_synced[3] = read_gray_synced[3];
  assign read_binary_synced[2] = read_binary_synced[3] ^ read_gray_synced[2];
  assign read_binary_synced[1] = read_binary_synced[2] ^ read_gray_synced[1];
  assign read_binary_synced[0] = read_binary_synced[1] ^ read_gray_synced[0];
  assign write_used = write_binary - read_binary_synced;
  assign wr_full = write_used[3];
  assign wr_almost_full = write_used[3] | (&write_used[2:0]);

  // Read side
  assign read_binary_next = read_binary + 4'(rd_en);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  gre_sync #(.WIDTH(4)) u_write_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign rd_empty = read_gray == write_gray_synced;
  assign rd_data = storage[read_binary[2:0]];

endmodule
