// Reciprocal square root unit test
module rsqrt_tb;

  localparam int MAX_VECTORS = 300000;
  localparam int MAX_LATENCY = 8;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [35:0] in_norm = '0;
  logic        out_valid;
  logic [16:0] out_z;
  logic [4:0]  out_shift;
  logic        out_saturated;
  logic [23:0] out_diagonal;

  logic [82:0] vectors [MAX_VECTORS];
  int          vector_count = 0;
  int          cycle = 0;
  int          checked = 0;
  int          errors = 0;
  int          pending_vector [$];
  int          pending_cycle [$];
  string       path;
  int          seed = 1;
  int          gap_percent;

  gre_rsqrt dut (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_norm       (in_norm),
    .out_valid     (out_valid),
    .out_z         (out_z),
    .out_shift     (out_shift),
    .out_saturated (out_saturated),
    .out_diagonal  (out_diagonal)
  );

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Compare each output with the model
  always @(negedge clk) begin
    if (rst) begin
      if (out_valid) begin
        report_error($sformatf("out_valid high in reset at cycle %0d", cycle));
      end
    end else if (out_valid) begin
      if (pending_vector.size() == 0) begin
        report_error($sformatf("unexpected output at cycle %0d", cycle));
      end else begin
        check_output(pending_vector.pop_front(), pending_cycle.pop_front());
      end
    end else if (pending_cycle.size() != 0 && cycle - pending_cycle[0] >= dut.LATENCY) begin
      report_error($sformatf("no output for vector %0d issued at cycle %0d", pending_vector[0], pending_cycle[0]));
      void'(pending_vector.pop_front());
      void'(pending_cycle.pop_front());
    end
  end

  task automatic report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("rsqrt_tb: ERROR %s", message);
    end
  endtask

  task automatic check_output(int index, int issued);
    logic [82:0] expected;
    expected = vectors[index];
    checked++;
    if (cycle - issued != dut.LATENCY) begin
      report_error($sformatf("vector %0d out after %0d cycles", index, cycle - issued));
    end
    if (out_diagonal !== expected[23:0] || out_z !== expected[40:24] || out_shift !== expected[45:41]
        || out_saturated !== expected[46]) begin
      report_error($sformatf("norm %h: z %h shift %0d sat %0d diag %h, expected z %h shift %0d sat %0d diag %h",
                             expected[82:47], out_z, out_shift, out_saturated, out_diagonal, expected[40:24],
                             expected[45:41], expected[46], expected[23:0]));
    end
  endtask

  task automatic issue(int index);
    in_valid = 1'b1;
    in_norm = vectors[index][82:47];
    pending_vector.push_back(index);
    pending_cycle.push_back(cycle);
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_norm = 36'($urandom()) ^ {$urandom(), 4'b0};
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "rsqrt_tb: give +cases=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (dut.LATENCY > MAX_LATENCY) begin
      $fatal(1, "rsqrt_tb: FAIL, LATENCY %0d is above %0d", dut.LATENCY, MAX_LATENCY);
    end

    // Load the vectors
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    $readmemh(path, vectors);
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== '1) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "rsqrt_tb: FAIL, no vectors in %s", path);
    end
    $display("rsqrt_tb: %0d vectors from %s, latency %0d", vector_count, path, dut.LATENCY);

    // Hold reset
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Issue the first half back to back, the rest with random gaps
    for (int index = 0; index < vector_count; index++) begin
      @(negedge clk);
      if (index == vector_count / 2) begin
        $display("rsqrt_tb: %0d back to back, now with gaps", index);
      end
      gap_percent = index < vector_count / 2 ? 0 : 40;
      while ($urandom_range(99) < gap_percent) begin
        idle();
        @(negedge clk);
      end
      issue(index);
    end
    @(negedge clk);
    idle();
    repeat (dut.LATENCY + 2) @(negedge clk);

    // Reset with the pipeline full, then check nothing comes out
    $display("rsqrt_tb: reset with %0d in flight", dut.LATENCY / 2);
    for (int index = 0; index < dut.LATENCY / 2; index++) begin
      issue(index);
      @(negedge clk);
    end
    idle();
    rst = 1'b1;
    pending_vector.delete();
    pending_cycle.delete();
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (dut.LATENCY + 2) @(negedge clk);

    // Run one vector after the reset
    issue(0);
    @(negedge clk);
    idle();
    repeat (dut.LATENCY + 2) @(negedge clk);

    if (pending_vector.size() != 0) begin
      report_error($sformatf("%0d outputs missing at the end", pending_vector.size()));
    end
    if (errors == 0 && checked == vector_count + 1) begin
      $display("rsqrt_tb: PASS, %0d outputs checked", checked);
      $finish;
    end else begin
      $fatal(1, "rsqrt_tb: FAIL, %0d errors, %0d of %0d outputs checked", errors, checked, vector_count + 1);
    end
  end

  // Stop a hung run
  initial begin
    #(64'd4 * MAX_VECTORS * 4);
    $fatal(1, "rsqrt_tb: FAIL, watchdog");
  end

endmodule
