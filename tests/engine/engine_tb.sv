// gre_engine unit bench
`timescale 1ns / 1ps

module engine_tb;

  localparam int LIST_STRIDE = 129;
  localparam int GROUP_STRIDE = 34;
  localparam int SETUP_WORDS = 3 + 64 + 16 * LIST_STRIDE;
  localparam int EXPECT_WORDS = 200 * GROUP_STRIDE;
  localparam int LATENCY_LIMIT = 420;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         list_start = 1'b0;
  logic [7:0]   list_count = '0;
  logic [35:0]  noise_variance = '0;
  logic [63:0]  user_loaded = '0;
  logic         cand_ce;
  logic [6:0]   cand_addr;
  logic [63:0]  cand_rdata;
  logic [3:0]   chan_ce;
  logic [27:0]  chan_addr;
  logic [255:0] chan_rdata;
  logic         table_wr_en = 1'b0;
  logic [5:0]   table_wr_addr = '0;
  logic [27:0]  table_wr_data = '0;
  logic         open_request;
  logic [3:0]   open_slot;
  logic         open_grant;
  logic         rs_wr_en;
  logic [8:0]   rs_wr_addr;
  logic [63:0]  rs_wr_data;
  logic         result_valid;
  logic [63:0]  result_header;
  logic [63:0]  result_layers;
  logic         result_ready;
  logic         rsqrt_saturation;
  logic [7:0]   layer_active;

  logic [63:0] chan_memory [512];
  logic [63:0] setup [SETUP_WORDS];
  logic [63:0] expect_words [EXPECT_WORDS];
  logic [63:0] cand_memory [128];
  logic [63:0] rstore [512];
  int          write_count [512];

  string       case_name;
  string       case_directory;
  int          ready_percent;
  int          grant_delay;
  int          seed;
  int          errors = 0;
  int          cycle = 0;
  int          grant_wait = 0;
  int          open_cycle [16];
  int          group_index = 0;
  int          list_groups;
  int          latency;
  int          latency_max = 0;
  int          first_accept;
  int          last_accept;
  int          list_first_accept;
  int          saturation_pulses = 0;
  int          expected_pulses = 0;

  always #0.588 clk = ~clk;

  gre_engine dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .list_start       (list_start),
    .list_count       (list_count),
    .noise_variance   (noise_variance),
    .user_loaded      (user_loaded),
    .cand_ce          (cand_ce),
    .cand_addr        (cand_addr),
    .cand_rdata       (cand_rdata),
    .chan_ce          (chan_ce),
    .chan_addr        (chan_addr),
    .chan_rdata       (chan_rdata),
    .table_wr_en      (table_wr_en),
    .table_wr_addr    (table_wr_addr),
    .table_wr_data    (table_wr_data),
    .open_request     (open_request),
    .open_slot        (open_slot),
    .open_grant       (open_grant),
    .rs_wr_en         (rs_wr_en),
    .rs_wr_addr       (rs_wr_addr),
    .rs_wr_data       (rs_wr_data),
    .result_valid     (result_valid),
    .result_header    (result_header),
    .result_layers    (result_layers),
    .result_ready     (result_ready),
    .rsqrt_saturation (rsqrt_saturation),
    .layer_active     (layer_active)
  );

  // Model the store read ports, with noise where no read was made
  always_ff @(posedge clk) begin
    cand_rdata <= cand_ce ? cand_memory[cand_addr] : {$urandom, $urandom};
    for (int bank = 0; bank < 4; bank++) begin
      chan_rdata[64*bank +: 64] <= chan_ce[bank] ? chan_memory[128*bank + chan_addr[7*bank +: 7]]
                                                 : {$urandom, $urandom};
    end
  end

  // Grant the slot after a programmable wait
  assign open_grant = open_request && grant_wait >= grant_delay;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    grant_wait <= open_request && !open_grant ? grant_wait + 1 : 0;
    result_ready <= ($urandom % 100) < ready_percent;
    if (open_request && open_grant) begin
      open_cycle[open_slot] <= cycle;
      for (int word = 0; word < 32; word++) begin
        write_count[32*open_slot + word] <= 0;
      end
    end
    if (rs_wr_en) begin
      rstore[rs_wr_addr] <= rs_wr_data;
      write_count[rs_wr_addr] <= write_count[rs_wr_addr] + 1;
    end
    if (rsqrt_saturation) begin
      saturation_pulses <= saturation_pulses + 1;
    end
  end

  // Check each accepted result against the model
  always_ff @(posedge clk) begin
    if (!rst && result_valid && result_ready) begin
      automatic int base = GROUP_STRIDE * group_index;
      automatic int slot = group_index % 16;
      latency = cycle - open_cycle[slot];
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        $display("engine_tb: ERROR group %0d latency %0d", group_index, latency);
        errors++;
      end
      if (result_header !== expect_words[base] || result_layers !== expect_words[base + 1]) begin
        $display("engine_tb: ERROR group %0d result %016x %016x, model %016x %016x", group_index,
                 result_header, result_layers, expect_words[base], expect_words[base + 1]);
        errors++;
      end
      if (layer_active !== expect_words[base + 1][55:48]) begin
        $display("engine_tb: ERROR group %0d layer_active %02x", group_index, layer_active);
        errors++;
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        expected_pulses += int'(expect_words[base + 1][56 + bit_index]);
      end
      for (int word = 0; word < 32; word++) begin
        if (rstore[32*slot + word] !== expect_words[base + 2 + word] || write_count[32*slot + word] != 1) begin
          $display("engine_tb: ERROR group %0d slot %0d word %0d %016x written %0d times, model %016x",
                   group_index, slot, word, rstore[32*slot + word], write_count[32*slot + word],
                   expect_words[base + 2 + word]);
          errors++;
        end
      end
      if (group_index == 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      group_index++;
    end
  end

  // Stop a hung run
  initial begin
    #(1.176 * 400000);
    $display("engine_tb: ERROR watchdog after %0d cycles, %0d groups done", cycle, group_index);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    automatic int lists;
    automatic int offset;
    automatic int total_groups = 0;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "single";
    end
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases/engine";
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("grant_delay=%d", grant_delay)) begin
      grant_delay = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({case_directory, "/", case_name, ".chan.hex"}, chan_memory);
    $readmemh({case_directory, "/", case_name, ".setup.hex"}, setup);
    $readmemh({case_directory, "/", case_name, ".expect.hex"}, expect_words);
    lists = int'(setup[0]);
    noise_variance = setup[1][35:0];
    user_loaded = setup[2];
    $display("engine_tb: case %s, %0d lists, ready %0d%%, grant delay %0d", case_name, lists, ready_percent,
             grant_delay);

    // Reset and load the capacity table
    // Inputs change at the falling edge, clear of the gated clocks
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int entry = 0; entry < 64; entry++) begin
      @(negedge clk);
      table_wr_en = 1'b1;
      table_wr_addr = 6'(entry);
      table_wr_data = setup[3 + entry][27:0];
    end
    @(negedge clk);
    table_wr_en = 1'b0;

    // Run the lists one after the other
    offset = 3 + 64;
    for (int list = 0; list < lists; list++) begin
      list_groups = int'(setup[offset]);
      for (int group = 0; group < 128; group++) begin
        cand_memory[group] = setup[offset + 1 + group];
      end
      repeat (3) @(negedge clk);
      list_start = 1'b1;
      list_count = 8'(list_groups);
      @(negedge clk);
      list_start = 1'b0;
      list_first_accept = -1;
      total_groups += list_groups;
      while (group_index < total_groups) begin
        @(posedge clk);
        if (list_first_accept < 0 && group_index == total_groups - list_groups + 1) begin
          list_first_accept = last_accept;
        end
      end
      if (list_groups > 1) begin
        $display("engine_tb: list %0d, %0d groups, %0d cycles a group after the first", list,
                 list_groups, (last_accept - list_first_accept) / (list_groups - 1));
        if (list_groups == 128) begin
          $display("FIGURE group_cycles %0d", (last_accept - list_first_accept) / (list_groups - 1));
        end
      end
      offset += LIST_STRIDE;
    end
    repeat (20) @(posedge clk);

    if (saturation_pulses != expected_pulses) begin
      $display("engine_tb: ERROR %0d saturation pulses, model %0d", saturation_pulses, expected_pulses);
      errors++;
    end
    $display("engine_tb: %0d groups, latency at most %0d cycles from the slot grant", group_index, latency_max);
    $display("FIGURE group_latency %0d", latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("engine_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
