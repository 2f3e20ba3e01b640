// Capacity mapping unit test
module capacity_tb;

  localparam int MAX_GROUPS = 4096;
  localparam int MAX_TABLE_ENTRIES = 64 * 16;
  localparam int MAX_LATENCY = 10;
  localparam int LAYER_SPACING = 4;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         table_wr_en = 1'b0;
  logic [5:0]   table_wr_addr = '0;
  logic [27:0]  table_wr_data = '0;
  logic [35:0]  noise_variance = '0;
  logic         group_start = 1'b0;
  logic         layer_valid = 1'b0;
  logic [2:0]   layer_index = '0;
  logic [35:0]  layer_norm = '0;
  logic         layer_active = 1'b0;
  logic [127:0] layer_rates;
  logic [18:0]  group_rate;
  logic         group_done;

  logic [511:0] groups [MAX_GROUPS];
  logic [27:0]  table_entries [MAX_TABLE_ENTRIES];
  int           group_count = 0;
  int           table_count = 0;
  int           loaded_table = -1;
  int           cycle = 0;
  int           done_cycle = -1;
  int           done_count = 0;
  int           errors = 0;
  logic [511:0] current;
  string        group_path;
  string        table_path;
  int           seed = 1;

  gre_capacity dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .table_wr_en    (table_wr_en),
    .table_wr_addr  (table_wr_addr),
    .table_wr_data  (table_wr_data),
    .noise_variance (noise_variance),
    .group_start    (group_start),
    .layer_valid    (layer_valid),
    .layer_index    (layer_index),
    .layer_norm     (layer_norm),
    .layer_active   (layer_active),
    .layer_rates    (layer_rates),
    .group_rate     (group_rate),
    .group_done     (group_done)
  );

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("capacity_tb: ERROR %s", message);
    end
  endtask

  task automatic check_results(string when);
    if (layer_rates !== current[467:340] || group_rate !== current[486:468]) begin
      report_error($sformatf("%s, noise %h table %0d: rates %h sum %h, expected %h sum %h", when, current[35:0],
                             current[43:36], layer_rates, group_rate, current[467:340], current[486:468]));
    end
  endtask

  // Check group_done and the results
  always @(negedge clk) begin
    if (group_done) begin
      if (rst || cycle != done_cycle) begin
        report_error($sformatf("group_done at cycle %0d, expected at %0d", cycle, done_cycle));
      end else begin
        check_results("at group_done");
        done_count++;
      end
    end else if (cycle == done_cycle && !rst) begin
      report_error($sformatf("no group_done at cycle %0d", cycle));
    end
  end

  // Drive junk on the layer inputs while they are not valid
  task automatic idle();
    group_start = 1'b0;
    layer_valid = 1'b0;
    table_wr_en = 1'b0;
    layer_index = 3'($urandom());
    layer_active = 1'($urandom());
    layer_norm = {4'($urandom()), 32'($urandom())};
    table_wr_addr = 6'($urandom());
    table_wr_data = 28'($urandom());
  endtask

  task automatic load_table(int table_id);
    $display("capacity_tb: load table %0d", table_id);
    for (int entry = 0; entry < 64; entry++) begin
      @(negedge clk);
      idle();
      table_wr_en = 1'b1;
      table_wr_addr = 6'(entry);
      table_wr_data = table_entries[64 * table_id + entry];
    end
    @(negedge clk);
    idle();
    loaded_table = table_id;
  endtask

  // Run one group, layers at least LAYER_SPACING cycles apart
  task automatic run_group(int extra_spacing, int stop_after);
    @(negedge clk);
    idle();
    group_start = 1'b1;
    if ($urandom_range(3) == 0) begin
      send_layer(0);
    end else begin
      @(negedge clk);
      idle();
      if (layer_rates !== '0 || group_rate !== '0) begin
        report_error("results not cleared by group_start");
      end
      repeat ($urandom_range(2)) @(negedge clk);
      send_layer(0);
    end
    for (int layer = 1; layer < stop_after; layer++) begin
      repeat (LAYER_SPACING) begin
        @(negedge clk);
        idle();
      end
      repeat ($urandom_range(extra_spacing)) @(negedge clk);
      send_layer(layer);
    end
    @(negedge clk);
    idle();
  endtask

  task automatic send_layer(int layer);
    layer_valid = 1'b1;
    layer_index = 3'(layer);
    layer_norm = current[44 + 37 * layer +: 36];
    layer_active = current[80 + 37 * layer];
    if (layer == 7) begin
      done_cycle = cycle + dut.LATENCY;
    end
  endtask

  initial begin
    if (!$value$plusargs("groups=%s", group_path) || !$value$plusargs("tables=%s", table_path)) begin
      $fatal(1, "capacity_tb: give +groups=FILE and +tables=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (dut.LATENCY > MAX_LATENCY) begin
      $fatal(1, "capacity_tb: FAIL, LATENCY %0d is above %0d", dut.LATENCY, MAX_LATENCY);
    end

    // Load the vectors
    for (int index = 0; index < MAX_GROUPS; index++) begin
      groups[index] = '1;
    end
    for (int index = 0; index < MAX_TABLE_ENTRIES; index++) begin
      table_entries[index] = '1;
    end
    $readmemh(group_path, groups);
    $readmemh(table_path, table_entries);
    while (group_count < MAX_GROUPS && groups[group_count] !== '1) begin
      group_count++;
    end
    while (table_count < MAX_TABLE_ENTRIES && table_entries[table_count] !== '1) begin
      table_count++;
    end
    if (group_count == 0 || table_count == 0 || table_count % 64 != 0) begin
      $fatal(1, "capacity_tb: FAIL, %0d groups and %0d table entries", group_count, table_count);
    end
    $display("capacity_tb: %0d groups, %0d tables, latency %0d", group_count, table_count / 64, dut.LATENCY);

    // Hold reset
    idle();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Run every group, at the closest spacing for the first half
    for (int group = 0; group < group_count; group++) begin
      current = groups[group];
      if (int'(current[43:36]) != loaded_table) begin
        load_table(int'(current[43:36]));
      end
      noise_variance = current[35:0];
      run_group(group < group_count / 2 ? 0 : 3, 8);
      repeat (dut.LATENCY + $urandom_range(4)) @(negedge clk);
      check_results("held after group_done");
      if (group % 100 == 99) begin
        $display("capacity_tb: %0d groups done", group + 1);
      end
    end

    // Reset in the middle of a group
    $display("capacity_tb: reset in the middle of a group");
    run_group(0, 3);
    done_cycle = -1;
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (dut.LATENCY + 4) @(negedge clk);
    if (layer_rates !== '0 || group_rate !== '0) begin
      report_error("results not cleared by reset");
    end

    // Run a group after the reset on the table as it stands
    run_group(0, 8);
    repeat (dut.LATENCY + 2) @(negedge clk);

    if (errors == 0 && done_count == group_count + 1) begin
      $display("capacity_tb: PASS, %0d groups checked", done_count);
      $finish;
    end else begin
      $fatal(1, "capacity_tb: FAIL, %0d errors, %0d of %0d groups checked", errors, done_count, group_count + 1);
    end
  end

  // Stop a hung run
  initial begin
    #(64'd200 * MAX_GROUPS);
    $fatal(1, "capacity_tb: FAIL, watchdog");
  end

endmodule
