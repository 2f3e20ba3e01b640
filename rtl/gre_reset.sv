// Reset unit
module gre_reset (
  input  logic clk_core,
  input  logic clk_sched,
  input  logic rst_core_n,
  input  logic rst_sched_n,
  input  logic test_mode,
  output logic core_rst,
  output logic core_cross_rst,
  output logic sched_rst
);

  logic core_pin_sync;
  logic core_from_sched;
  logic sched_pin_sync;
  logic sched_from_core;
  logic core_rst_q;
  logic core_cross_rst_q;
  logic sched_rst_q;

  // Synchronize each pin in its own domain
  gre_reset_sync u_core_pin (
    .clk       (clk_core),
    .reset_in  (~rst_core_n),
    .reset_out (core_pin_sync)
  );

  gre_reset_sync u_sched_pin (
    .clk       (clk_sched),
    .reset_in  (~rst_sched_n),
    .reset_out (sched_pin_sync)
  );

  // Carry each reset into the other domain
  // rst_core_n enters the clk_sched synchronizer from its pin, and that synchronizer's output also resets the clk_sched
  // logic without the distribution register, so that rb_req_ready and the output valids fall within 3 clk_sched periods
  // of the pin's fall. The core side takes the combined scheduler reset, so the core halves of the crossings always
  // clear after, and leave reset after, the scheduler halves that read them.
  gre_reset_sync u_sched_from_core (
    .clk       (clk_sched),
    .reset_in  (~rst_core_n),
    .reset_out (sched_from_core)
  );

  gre_reset_sync u_core_from_sched (
    .clk       (clk_core),
    .reset_in  (sched_rst_q),
    .reset_out (core_from_sched)
  );

  // Register the distributed resets
  always_ff @(posedge clk_sched) begin
    sched_rst_q <= sched_pin_sync | sched_from_core;
  end

  always_ff @(posedge clk_core) begin
    core_rst_q <= core_pin_sync | core_from_sched;
    core_cross_rst_q <= core_from_sched;
  end

  // Bypass the synchronizers in test mode
  assign core_rst = test_mode ? ~rst_core_n : core_rst_q;
  assign core_cross_rst = test_mode ? ~rst_core_n : core_cross_rst_q;
  assign sched_rst = test_mode ? ~rst_sched_n : sched_rst_q | sched_from_core;

endmodule
