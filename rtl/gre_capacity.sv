// Capacity mapping
module gre_capacity #(
  // Cycles from the last layer to group_done, fixed by the stages below
  parameter int LATENCY = 7
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         table_wr_en,
  input  logic [5:0]   table_wr_addr,
  input  logic [27:0]  table_wr_data,
  input  logic [35:0]  noise_variance,
  input  logic         group_start,
  input  logic         layer_valid,
  input  logic [2:0]   layer_index,
  input  logic [35:0]  layer_norm,
  input  logic         layer_active,
  output logic [127:0] layer_rates,
  output logic [18:0]  group_rate,
  output logic         group_done
);

  localparam logic [15:0] TABLE_OFFSET = 16'd1024;

  logic        gated_clk;
  logic        busy;

  logic [13:0] norm_log;
  logic [13:0] noise_log;

  logic        valid_s1;
  logic [2:0]  index_s1;
  logic [13:0] norm_log_s1;
  logic [13:0] noise_log_s1;
  logic        nonzero_s1;
  // Revision B0 gates this flop's input with a spare comparator, so it must survive synthesis.
  (* keep *) logic active_s1;

  logic [15:0] distance;
  logic        below_range;
  logic        above_range;
  logic [5:0]  segment_next;
  logic [5:0]  fraction_next;

  logic        valid_s2;
  logic [2:0]  index_s2;
  logic [5:0]  segment_s2;
  logic [5:0]  fraction_s2;
  logic        counted_s2;

  logic        table_ce;
  logic [5:0]  table_addr;
  logic [27:0] table_rdata;

  logic        valid_s3;
  logic [2:0]  index_s3;
  logic [5:0]  fraction_s3;
  logic        counted_s3;

  logic        valid_s4;
  logic [2:0]  index_s4;
  logic [27:0] word_s4;
  logic [5:0]  fraction_s4;
  logic        counted_s4;

  logic [17:0] slope_product;

  logic        valid_s5;
  logic [2:0]  index_s5;
  logic [15:0] base_s5;
  logic [11:0] increment_s5;
  logic        counted_s5;

  logic [16:0] rate_sum;

  logic        valid_s6;
  logic [2:0]  index_s6;
  logic [15:0] rate_s6;

  // Gate the clock while idle
  // The reset is part of the enable, so that the gated flops see it.
  assign busy = table_wr_en | group_start | layer_valid | valid_s1 | valid_s2 | valid_s3 | valid_s4 | valid_s5
              | valid_s6 | group_done;

  gre_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Take the logarithms
  gre_log2 u_norm_log (
    .value     (layer_norm),
    .log_value (norm_log)
  );

  gre_log2 u_noise_log (
    .value     (noise_variance),
    .log_value (noise_log)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= layer_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    index_s1 <= layer_index;
    norm_log_s1 <= norm_log;
    noise_log_s1 <= noise_log;
    nonzero_s1 <= |layer_norm;
    active_s1 <= layer_active;
  end

  // Clamp the distance to the table
  assign distance = 16'(norm_log_s1) - 16'(noise_log_s1) + TABLE_OFFSET;
  assign below_range = distance[15];
  assign above_range = ~distance[15] & |distance[14:12];

  always_comb begin
    if (below_range) begin
      segment_next = '0;
      fraction_next = '0;
    end else if (above_range) begin
      segment_next = '1;
      fraction_next = '1;
    end else begin
      segment_next = distance[11:6];
      fraction_next = distance[5:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge gated_clk) begin
    index_s2 <= index_s1;
    segment_s2 <= segment_next;
    fraction_s2 <= fraction_next;
    counted_s2 <= active_s1 & nonzero_s1;
  end

  // Read the segment
  // A configuration write wins the port; the unpack writes the table only while no list runs.
  assign table_ce = table_wr_en | valid_s2;
  assign table_addr = table_wr_en ? table_wr_addr : segment_s2;

  gre_sram_64x28 u_table (
    .clk   (gated_clk),
    .ce    (table_ce),
    .we    (table_wr_en),
    .addr  (table_addr),
    .wdata (table_wr_data),
    .rdata (table_rdata)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge gated_clk) begin
    index_s3 <= index_s2;
    fraction_s3 <= fraction_s2;
    counted_s3 <= counted_s2;
  end

  // Register the entry
  // The table macro has a typical-only timing model, so its read data goes straight into flops.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
    end
  end

  always_ff @(posedge gated_clk) begin
    index_s4 <= index_s3;
    word_s4 <= table_rdata;
    fraction_s4 <= fraction_s3;
    counted_s4 <= counted_s3;
  end

  // Interpolate within the segment
  assign slope_product = word_s4[11:0] * fraction_s4;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
    end
  end

  always_ff @(posedge gated_clk) begin
    index_s5 <= index_s4;
    base_s5 <= word_s4[27:12];
    increment_s5 <= slope_product[17:6];
    counted_s5 <= counted_s4;
  end

  // Saturate the rate
  assign rate_sum = 17'(base_s5) + 17'(increment_s5);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_s6 <= 1'b0;
    end else begin
      valid_s6 <= valid_s5;
    end
  end

  always_ff @(posedge gated_clk) begin
    index_s6 <= index_s5;
    if (!counted_s5) begin
      rate_s6 <= '0;
    end else if (rate_sum[16]) begin
      rate_s6 <= '1;
    end else begin
      rate_s6 <= rate_sum[15:0];
    end
  end

  // Collect the group
  // A group start clears the results even if a layer of the previous group is still in the
  // pipeline, so the sequencer must wait for group_done before starting the next group.
  always_ff @(posedge gated_clk) begin
    if (rst || group_start) begin
      layer_rates <= '0;
      group_rate <= '0;
    end else if (valid_s6) begin
      // Decode the index against constant selects. Yosys reads a variable part-select on the left as a
      // shift by a negative amount, and its written netlist then drops every layer above 0 in simulation.
      for (int layer = 0; layer < 8; layer++) begin
        if (index_s6 == 3'(layer)) begin
          layer_rates[16*layer +: 16] <= rate_s6;
        end
      end
      group_rate <= group_rate + 19'(rate_s6);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      group_done <= 1'b0;
    end else begin
      group_done <= valid_s6 & (index_s6 == 3'd7);
    end
  end

endmodule
