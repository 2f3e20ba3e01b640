// Reset synchronizer
module gre_reset_sync (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic rst_sync_stage1;
  logic rst_sync_stage2;

  // Sample the request on the clock
  // No asynchronous clear: no ASAP7 scan flop has one, so assertion also waits for an edge.
  always_ff @(posedge clk) begin
    rst_sync_stage1 <= reset_in;
    rst_sync_stage2 <= rst_sync_stage1;
  end

  assign reset_out = rst_sync_stage2;

endmodule
