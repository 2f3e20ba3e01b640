// Stream output register
module gre_axis_out #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             fifo_empty,
  input  logic [WIDTH-1:0] fifo_data,
  output logic             fifo_read,
  input  logic             tready,
  output logic             tvalid,
  output logic [WIDTH-1:0] tpayload
);

  logic load;

  // Refill when the port is empty or the beat leaves
  assign load = ~tvalid | tready;
  assign fifo_read = load & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      tvalid <= 1'b0;
    end else if (load) begin
      tvalid <= ~fifo_empty;
    end
  end

  // Clear tlast, the payload's top bit, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      tpayload[WIDTH-1] <= 1'b0;
    end else if (fifo_read) begin
      tpayload[WIDTH-1] <= fifo_data[WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      tpayload[WIDTH-2:0] <= fifo_data[WIDTH-2:0];
    end
  end

endmodule
