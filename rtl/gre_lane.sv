// QR MAC lane
module gre_lane (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  op_valid,
  input  logic [1:0]            op_kind,
  input  logic [2:0]            op_column,
  input  logic [1:0]            op_row,
  input  logic                  op_half,
  input  logic                  op_qsel,
  input  logic [35:0]           pending,
  input  logic [16:0]           z,
  input  logic [4:0]            shift,
  input  logic                  saturated,
  input  logic                  load_valid,
  input  logic [2:0]            load_column,
  input  logic                  load_word,
  input  logic                  load_half,
  input  logic                  load_used,
  input  logic [63:0]           chan_rdata,
  output logic [gre_pkg::INNER_BITS-1:0] inner_i,
  output logic [gre_pkg::INNER_BITS-1:0] inner_q,
  output logic [gre_pkg::PART_BITS-1:0]  norm_part
);

  logic        gated_clk;
  logic        active;

  logic        valid_s1;
  logic        valid_s2;
  logic        valid_s3;
  logic        valid_s4;
  logic        valid_s5;
  logic [1:0]  kind_s1;
  logic [1:0]  kind_s2;
  logic [1:0]  kind_s3;
  logic [1:0]  kind_s4;
  logic [2:0]  column_s1;
  logic [2:0]  column_s2;
  logic [2:0]  column_s3;
  logic [2:0]  column_s4;
  logic [1:0]  row_s1;
  logic [1:0]  row_s2;
  logic [1:0]  row_s3;
  logic [1:0]  row_s4;
  logic [1:0]  row_s5;
  logic        half_s1;
  logic        half_s2;
  logic        half_s3;
  logic        half_s4;
  logic        qsel_s1;
  logic        qsel_s2;
  logic        qsel_s3;
  logic        qsel_s4;
  logic        qsel_s5;

  logic [63:0] bank_rdata;
  logic signed [17:0] entry_i;
  logic signed [17:0] entry_q;
  logic signed [17:0] entry_i_s2;
  logic signed [17:0] entry_q_s2;
  logic signed [17:0] entry_i_s3;
  logic signed [17:0] entry_q_s3;
  logic signed [17:0] entry_i_s4;
  logic signed [17:0] entry_q_s4;

  logic signed [17:0] q_i [2][4];
  logic signed [17:0] q_q [2][4];

  logic signed [17:0] x_i;
  logic signed [17:0] x_q;
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_qq;
  logic signed [35:0] product_iq;
  logic signed [35:0] product_qi;

  logic signed [37:0] update_i;
  logic signed [37:0] update_q;
  logic signed [17:0] updated_i;
  logic signed [17:0] updated_q;

  logic signed [35:0] round_bias;
  logic signed [35:0] rounded_i;
  logic signed [35:0] rounded_q;
  logic signed [35:0] scaled_i;
  logic signed [35:0] scaled_q;

  logic        load_valid_s1;
  logic        load_valid_s2;
  logic        load_valid_s3;
  logic        load_valid_s4;
  logic [2:0]  load_column_s1;
  logic [2:0]  load_column_s2;
  logic [2:0]  load_column_s3;
  logic        load_word_s1;
  logic        load_word_s2;
  logic        load_word_s3;
  logic        load_half_s1;
  logic        load_half_s2;
  logic        load_half_s3;
  logic        load_used_s1;
  logic [63:0] load_data;
  logic [31:0] sample;

  logic signed [23:0] square_low_i;
  logic signed [23:0] square_high_i;
  logic signed [23:0] square_low_q;
  logic signed [23:0] square_high_q;
  logic        square_first;
  logic [gre_pkg::PART_BITS-1:0] square_sum;

  logic        write_en;
  logic [5:0]  write_addr;
  logic [63:0] write_data;

  function automatic logic signed [17:0] saturate18(input logic signed [37:0] value);
    if (value > 38'sd131071) begin
      saturate18 = 18'sd131071;
    end else if (value < -38'sd131072) begin
      saturate18 = -18'sd131072;
    end else begin
      saturate18 = value[17:0];
    end
  endfunction

  // Gate the datapath clock
  assign active = op_valid | valid_s1 | valid_s2 | valid_s3 | valid_s4 | valid_s5
                | load_valid | load_valid_s1 | load_valid_s2 | load_valid_s3 | load_valid_s4;

  gre_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Track operations and loads
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      load_valid_s1 <= 1'b0;
      load_valid_s2 <= 1'b0;
      load_valid_s3 <= 1'b0;
      load_valid_s4 <= 1'b0;
    end else begin
      valid_s1 <= op_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4 && kind_s4 == gre_pkg::OP_NORMALIZE;
      load_valid_s1 <= load_valid;
      load_valid_s2 <= load_valid_s1;
      load_valid_s3 <= load_valid_s2;
      load_valid_s4 <= load_valid_s3;
    end
  end

  always_ff @(posedge gated_clk) begin
    kind_s1 <= op_kind;
    kind_s2 <= kind_s1;
    kind_s3 <= kind_s2;
    kind_s4 <= kind_s3;
    column_s1 <= op_column;
    column_s2 <= column_s1;
    column_s3 <= column_s2;
    column_s4 <= column_s3;
    row_s1 <= op_row;
    row_s2 <= row_s1;
    row_s3 <= row_s2;
    row_s4 <= row_s3;
    row_s5 <= row_s4;
    half_s1 <= op_half;
    half_s2 <= half_s1;
    half_s3 <= half_s2;
    half_s4 <= half_s3;
    qsel_s1 <= op_qsel;
    qsel_s2 <= qsel_s1;
    qsel_s3 <= qsel_s2;
    qsel_s4 <= qsel_s3;
    qsel_s5 <= qsel_s4;
    load_column_s1 <= load_column;
    load_column_s2 <= load_column_s1;
    load_column_s3 <= load_column_s2;
    load_word_s1 <= load_word;
    load_word_s2 <= load_word_s1;
    load_word_s3 <= load_word_s2;
    load_half_s1 <= load_half;
    load_half_s2 <= load_half_s1;
    load_half_s3 <= load_half_s2;
    load_used_s1 <= load_used;
  end

  // Working columns of two groups
  gre_regfile_64x64 u_work_bank (
    .clk     (clk),
    .rd_en   (op_valid),
    .rd_addr ({op_half, op_column, op_row}),
    .rd_data (bank_rdata),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data)
  );

  assign entry_i = bank_rdata[17:0];
  assign entry_q = bank_rdata[49:32];

  // Select the multiplier operands
  always_comb begin
    case (kind_s1)
      gre_pkg::OP_UPDATE: begin
        x_i = pending[17:0];
        x_q = pending[35:18];
        y_i = q_i[~qsel_s1][row_s1];
        y_q = q_q[~qsel_s1][row_s1];
      end
      gre_pkg::OP_INNER: begin
        x_i = q_i[qsel_s1][row_s1];
        x_q = q_q[qsel_s1][row_s1];
        y_i = entry_i;
        y_q = entry_q;
      end
      default: begin
        x_i = entry_i;
        x_q = entry_q;
        y_i = saturated ? 18'sd0 : $signed({1'b0, z});
        y_q = 18'sd0;
      end
    endcase
  end

  gre_cmul u_cmul (
    .clk        (gated_clk),
    .x_i        (x_i),
    .x_q        (x_q),
    .y_i        (y_i),
    .y_q        (y_q),
    .product_ii (product_ii),
    .product_qq (product_qq),
    .product_iq (product_iq),
    .product_qi (product_qi)
  );

  // Carry the entry to the update
  always_ff @(posedge gated_clk) begin
    entry_i_s2 <= entry_i;
    entry_q_s2 <= entry_q;
    entry_i_s3 <= entry_i_s2;
    entry_q_s3 <= entry_q_s2;
    entry_i_s4 <= entry_i_s3;
    entry_q_s4 <= entry_q_s3;
  end

  // Apply the pending update
  // Subtracting the rounded product is folded into one sum: a - floor((p + 2^15) / 2^16)
  // equals floor((a * 2^16 - p + 2^15 - 1) / 2^16).
  assign update_i = 38'(entry_i_s4) * 38'sd65536 - 38'(product_ii) + 38'(product_qq) + 38'sd32767;
  assign update_q = 38'(entry_q_s4) * 38'sd65536 - 38'(product_iq) - 38'(product_qi) + 38'sd32767;
  assign updated_i = saturate18(update_i >>> 16);
  assign updated_q = saturate18(update_q >>> 16);

  // Accumulate the inner product
  always_ff @(posedge gated_clk) begin
    if (valid_s4 && kind_s4 == gre_pkg::OP_INNER) begin
      if (row_s4 == 2'd0) begin
        inner_i <= gre_pkg::INNER_BITS'(product_ii) + gre_pkg::INNER_BITS'(product_qq);
        inner_q <= gre_pkg::INNER_BITS'(product_iq) - gre_pkg::INNER_BITS'(product_qi);
      end else begin
        inner_i <= inner_i + gre_pkg::INNER_BITS'(product_ii) + gre_pkg::INNER_BITS'(product_qq);
        inner_q <= inner_q + gre_pkg::INNER_BITS'(product_iq) - gre_pkg::INNER_BITS'(product_qi);
      end
    end
  end

  // Round the normalized pivot entry
  assign round_bias = 36'sd1 <<< (5'd17 - shift);

  always_ff @(posedge gated_clk) begin
    if (valid_s4 && kind_s4 == gre_pkg::OP_NORMALIZE) begin
      rounded_i <= product_ii + round_bias;
      rounded_q <= product_qi + round_bias;
    end
  end

  // Scale and store the pivot entry
  // The shift is read from the broadcast without a copy, because the sequencer never changes it
  // while a normalize is in flight.
  assign scaled_i = rounded_i >>> (5'd18 - shift);
  assign scaled_q = rounded_q >>> (5'd18 - shift);

  always_ff @(posedge gated_clk) begin
    if (valid_s5) begin
      q_i[qsel_s5][row_s5] <= saturate18(38'(scaled_i));
      q_q[qsel_s5][row_s5] <= saturate18(38'(scaled_q));
    end
  end

  // Capture channel words
  always_ff @(posedge gated_clk) begin
    if (load_valid_s1) begin
      load_data <= load_used_s1 ? chan_rdata : 64'd0;
    end
  end

  assign sample = load_valid_s2 ? load_data[31:0] : load_data[63:32];

  // Square the sample being written
  always_ff @(posedge gated_clk) begin
    square_low_i <= $signed(sample[15:0]) * $signed({1'b0, sample[7:0]});
    square_high_i <= $signed(sample[15:0]) * $signed(sample[15:8]);
    square_low_q <= $signed(sample[31:16]) * $signed({1'b0, sample[23:16]});
    square_high_q <= $signed(sample[31:16]) * $signed(sample[31:24]);
    square_first <= load_valid_s2 && !load_word_s2;
  end

  assign square_sum = gre_pkg::PART_BITS'({square_high_i, 8'b0}) + gre_pkg::PART_BITS'(square_low_i)
                    + gre_pkg::PART_BITS'({square_high_q, 8'b0}) + gre_pkg::PART_BITS'(square_low_q);

  // Accumulate the partial norm
  always_ff @(posedge gated_clk) begin
    if (load_valid_s3 || load_valid_s4) begin
      if (square_first) begin
        norm_part <= square_sum;
      end else begin
        norm_part <= norm_part + square_sum;
      end
    end
  end

  // Write updated entries and loaded samples
  always_ff @(posedge clk) begin
    if (rst) begin
      write_en <= 1'b0;
    end else begin
      write_en <= (valid_s4 && kind_s4 == gre_pkg::OP_UPDATE) || load_valid_s2 || load_valid_s3;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_s4 && kind_s4 == gre_pkg::OP_UPDATE) begin
      write_addr <= {half_s4, column_s4, row_s4};
      write_data <= {32'(updated_q), 32'(updated_i)};
    end else if (load_valid_s2) begin
      write_addr <= {load_half_s2, load_column_s2, load_word_s2, 1'b0};
      write_data <= {32'($signed(load_data[31:16])), 32'($signed(load_data[15:0]))};
    end else begin
      write_addr <= {load_half_s3, load_column_s3, load_word_s3, 1'b1};
      write_data <= {32'($signed(load_data[63:48])), 32'($signed(load_data[47:32]))};
    end
  end

  // Check the write schedule
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(valid_s4 && kind_s4 == gre_pkg::OP_UPDATE && (load_valid_s2 || load_valid_s3)))
        else $error("gre_lane: update and load write in the same cycle");
      assert (!(load_valid_s2 && load_valid_s3))
        else $error("gre_lane: two loads in consecutive cycles");
    end
  end

endmodule
