// Chennai-GRE four-state reset check
`timescale 1ns/1ps

module reset_x_tb;

  reg          clk_core;
  reg          clk_sched;
  reg          rst_core_n;
  reg          rst_sched_n;
  reg          test_mode;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;
  reg  [127:0] s_axis_tdata;
  reg          s_axis_tvalid;
  wire         s_axis_tready;
  reg          s_axis_tlast;
  wire [63:0]  m_axis_res_tdata;
  wire         m_axis_res_tvalid;
  reg          m_axis_res_tready;
  wire         m_axis_res_tlast;
  reg          rb_req_valid;
  wire         rb_req_ready;
  reg  [3:0]   rb_req_slot;
  wire [127:0] m_axis_rb_tdata;
  wire         m_axis_rb_tvalid;
  reg          m_axis_rb_tready;
  wire         m_axis_rb_tlast;

  chennai_gre dut (
    .clk_core          (clk_core),
    .clk_sched         (clk_sched),
    .rst_core_n        (rst_core_n),
    .rst_sched_n       (rst_sched_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .rb_req_valid      (rb_req_valid),
    .rb_req_ready      (rb_req_ready),
    .rb_req_slot       (rb_req_slot),
    .m_axis_rb_tdata   (m_axis_rb_tdata),
    .m_axis_rb_tvalid  (m_axis_rb_tvalid),
    .m_axis_rb_tready  (m_axis_rb_tready),
    .m_axis_rb_tlast   (m_axis_rb_tlast)
  );

  // functional clocks
  initial begin
    clk_core = 1'b0;
    forever #0.588 clk_core = ~clk_core;
  end

  initial begin
    clk_sched = 1'b0;
    #0.3;
    forever #0.938 clk_sched = ~clk_sched;
  end

  integer failures;
  integer checks;

  // report one control output
  task check_output;
    input [8*20-1:0] name;
    input [7:0] value;
    input integer width;
    integer bit_index;
    begin
      checks = checks + 1;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          if (failures < 20)
            $display("[%0.3f ns] %0s bit %0d is %b after reset", $realtime, name, bit_index, value[bit_index]);
          failures = failures + 1;
        end
    end
  endtask

  task check_sched_outputs;
    begin
      check_output("m_axis_res_tvalid", {7'b0, m_axis_res_tvalid}, 1);
      check_output("m_axis_res_tlast", {7'b0, m_axis_res_tlast}, 1);
      check_output("rb_req_ready", {7'b0, rb_req_ready}, 1);
      check_output("m_axis_rb_tvalid", {7'b0, m_axis_rb_tvalid}, 1);
      check_output("m_axis_rb_tlast", {7'b0, m_axis_rb_tlast}, 1);
      check_output("scan_out", scan_out, 8);
    end
  endtask

  integer cycle;

  initial begin
    failures = 0;
    checks = 0;
    rst_core_n = 1'b0;
    rst_sched_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'b0;
    s_axis_tdata = 128'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_res_tready = 1'b1;
    rb_req_valid = 1'b0;
    rb_req_slot = 4'b0;
    m_axis_rb_tready = 1'b1;

    // hold both resets for 16 clk_sched periods
    $display("[%0.3f ns] both resets asserted", $realtime);
    #30.0;
    rst_core_n = 1'b1;
    rst_sched_n = 1'b1;
    $display("[%0.3f ns] both resets released", $realtime);

    // let the synchronizers and the ready logic settle
    repeat (16) @(posedge clk_sched);

    // sample every control output for 64 cycles of each clock
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge clk_core);
      check_output("s_axis_tready", {7'b0, s_axis_tready}, 1);
      @(negedge clk_sched);
      check_sched_outputs;
    end
    $display("[%0.3f ns] %0d samples of the control outputs, %0d unknown bits", $realtime, checks, failures);
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #10000.0;
    $display("FOUR-STATE FAIL watchdog");
    $finish;
  end

endmodule
