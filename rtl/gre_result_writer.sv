// Result writer
module gre_result_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        result_valid,
  input  logic [63:0] result_header,
  input  logic [63:0] result_layers,
  output logic        result_ready,
  input  logic        fifo_almost_full,
  output logic        fifo_wr_en,
  output logic [64:0] fifo_wr_data,
  input  logic        list_start,
  input  logic [7:0]  list_count,
  output logic        list_done,
  output logic        slot_complete,
  output logic [3:0]  complete_slot
);

  logic        second_pending;
  logic [63:0] layers_held;
  logic [3:0]  slot_held;
  logic [7:0]  results_left;
  logic        take;

  // Take a result when two entries are free
  assign result_ready = ~second_pending & ~fifo_almost_full;
  assign take = result_valid & result_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      layers_held <= result_layers;
      slot_held <= result_header[27:24];
    end
  end

  // Write the header, then the layers with tlast
  // Bit 17 is driven by a constant at the FIFO input, so that its FIFO column and output flop stay in the netlist for
  // the sticky saturation flag of revision B0.
  assign fifo_wr_en = take | second_pending;
  assign fifo_wr_data = second_pending ? {1'b1, layers_held}
                                       : {1'b0, result_header[63:18], 1'b0, result_header[16:0]};

  // Close the slot with the second beat
  assign slot_complete = second_pending;
  assign complete_slot = slot_held;

  // Count the results of the running list
  always_ff @(posedge clk) begin
    if (rst) begin
      results_left <= '0;
    end else if (list_start) begin
      results_left <= list_count;
    end else if (second_pending) begin
      results_left <= results_left - 8'd1;
    end
  end

  assign list_done = second_pending & (results_left == 8'd1);

endmodule
