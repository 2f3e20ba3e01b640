// Norm downdate and pivot select
module gre_pivot #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [LANES*gre_pkg::INNER_BITS-1:0] lane_inner_i,
  input  logic [LANES*gre_pkg::INNER_BITS-1:0] lane_inner_q,
  input  logic [LANES*gre_pkg::PART_BITS-1:0]  lane_norm,
  input  logic                        op_valid,
  input  logic [1:0]                  op_kind,
  input  logic [2:0]                  op_column,
  input  logic [1:0]                  op_row,
  input  logic                        op_half,
  input  logic                        op_first,
  input  logic                        op_last,
  input  logic                        load_valid,
  input  logic [2:0]                  load_column,
  input  logic                        load_word,
  input  logic                        load_half,
  input  logic                        load_used,
  input  logic                        want_pick,
  input  logic                        want_set,
  output logic                        pick_valid,
  output logic [2:0]                  pick_column,
  output logic [35:0]                 pick_norm,
  output logic [35:0]                 pending,
  output logic                        entry_valid,
  output logic [47:0]                 entry
);

  localparam int SUM_BITS = gre_pkg::INNER_BITS + 2;

  // Inner-product events in flight from the last row issue to the lane accumulators
  logic [gre_pkg::INNER_DELAY-1:0] inner_pipe;
  logic [2:0]  inner_column_pipe [gre_pkg::INNER_DELAY];
  logic        inner_half_pipe [gre_pkg::INNER_DELAY];
  logic        inner_first_pipe [gre_pkg::INNER_DELAY];
  logic        inner_last_pipe [gre_pkg::INNER_DELAY];

  logic [gre_pkg::NORM_DELAY-1:0] part_pipe;
  logic [2:0]  part_column_pipe [gre_pkg::NORM_DELAY];
  logic        part_half_pipe [gre_pkg::NORM_DELAY];
  logic        part_used_pipe [gre_pkg::NORM_DELAY];

  logic        inner_event;
  logic        part_event;

  logic [LANES*gre_pkg::INNER_BITS-1:0] inner_i_s1;
  logic [LANES*gre_pkg::INNER_BITS-1:0] inner_q_s1;
  logic        inner_s1;
  logic [2:0]  inner_column_s1;
  logic        inner_half_s1;
  logic        inner_first_s1;
  logic        inner_last_s1;

  logic signed [SUM_BITS-1:0] r24_i_wide;
  logic signed [SUM_BITS-1:0] r24_q_wide;
  logic signed [SUM_BITS-1:0] r18_i_wide;
  logic signed [SUM_BITS-1:0] r18_q_wide;

  logic        inner_s2;
  logic [2:0]  inner_column_s2;
  logic        inner_half_s2;
  logic        inner_first_s2;
  logic        inner_last_s2;
  logic signed [17:0] r18_i;
  logic signed [17:0] r18_q;

  logic        inner_s3;
  logic [2:0]  inner_column_s3;
  logic        inner_half_s3;
  logic        inner_first_s3;
  logic        inner_last_s3;
  logic [26:0] square_low_i;
  logic [26:0] square_high_i;
  logic [26:0] square_low_q;
  logic [26:0] square_high_q;

  logic [35:0] norm_s3;
  logic [36:0] downdated;

  logic        inner_s4;
  logic [2:0]  inner_column_s4;
  logic        inner_half_s4;
  logic        inner_first_s4;
  logic        inner_last_s4;
  logic [35:0] inner_norm_s4;

  logic [LANES*gre_pkg::PART_BITS-1:0] part_s1;
  logic        part_s1_valid;
  logic [2:0]  part_column_s1;
  logic        part_half_s1;
  logic        part_used_s1;
  logic [35:0] part_total;

  logic        part_s2;
  logic [2:0]  part_column_s2;
  logic        part_half_s2;
  logic        part_used_s2;
  logic [35:0] part_norm_s2;

  logic [35:0] norm [2][8];
  logic [7:0]  active [2];
  logic [35:0] pending_r18 [8];

  logic [35:0] minimum_norm [2];
  logic [2:0]  minimum_column [2];
  logic        minimum_inactive [2];
  logic [1:0]  final_set;
  logic        pick_set;

  logic        inner_wins;
  logic        part_wins;
  logic        inner_done;
  logic        part_done;

  function automatic logic signed [17:0] saturate18(input logic signed [SUM_BITS-1:0] value);
    if (value > SUM_BITS'(131071)) begin
      saturate18 = 18'sd131071;
    end else if (value < -SUM_BITS'(131072)) begin
      saturate18 = -18'sd131072;
    end else begin
      saturate18 = value[17:0];
    end
  endfunction

  function automatic logic [23:0] saturate24(input logic signed [SUM_BITS-1:0] value);
    if (value > SUM_BITS'(8388607)) begin
      saturate24 = 24'h7fffff;
    end else if (value < -SUM_BITS'(8388608)) begin
      saturate24 = 24'h800000;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  // Delay the issue events to the lane results
  assign inner_event = op_valid && op_kind == gre_pkg::OP_INNER && op_row == 2'd3;
  assign part_event = load_valid && load_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_pipe <= '0;
      part_pipe <= '0;
    end else begin
      inner_pipe <= {inner_pipe[gre_pkg::INNER_DELAY-2:0], inner_event};
      part_pipe <= {part_pipe[gre_pkg::NORM_DELAY-2:0], part_event};
    end
  end

  always_ff @(posedge clk) begin
    inner_column_pipe[0] <= op_column;
    inner_half_pipe[0] <= op_half;
    inner_first_pipe[0] <= op_first;
    inner_last_pipe[0] <= op_last;
    part_column_pipe[0] <= load_column;
    part_half_pipe[0] <= load_half;
    part_used_pipe[0] <= load_used;
    for (int stage = 1; stage < gre_pkg::INNER_DELAY; stage++) begin
      inner_column_pipe[stage] <= inner_column_pipe[stage-1];
      inner_half_pipe[stage] <= inner_half_pipe[stage-1];
      inner_first_pipe[stage] <= inner_first_pipe[stage-1];
      inner_last_pipe[stage] <= inner_last_pipe[stage-1];
    end
    for (int stage = 1; stage < gre_pkg::NORM_DELAY; stage++) begin
      part_column_pipe[stage] <= part_column_pipe[stage-1];
      part_half_pipe[stage] <= part_half_pipe[stage-1];
      part_used_pipe[stage] <= part_used_pipe[stage-1];
    end
  end

  // Take the lane sums across the die
  always_ff @(posedge clk) begin
    if (rst) begin
      inner_s1 <= 1'b0;
      part_s1_valid <= 1'b0;
    end else begin
      inner_s1 <= inner_pipe[gre_pkg::INNER_DELAY-1];
      part_s1_valid <= part_pipe[gre_pkg::NORM_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (inner_pipe[gre_pkg::INNER_DELAY-1]) begin
      inner_i_s1 <= lane_inner_i;
      inner_q_s1 <= lane_inner_q;
      inner_column_s1 <= inner_column_pipe[gre_pkg::INNER_DELAY-1];
      inner_half_s1 <= inner_half_pipe[gre_pkg::INNER_DELAY-1];
      inner_first_s1 <= inner_first_pipe[gre_pkg::INNER_DELAY-1];
      inner_last_s1 <= inner_last_pipe[gre_pkg::INNER_DELAY-1];
    end
    if (part_pipe[gre_pkg::NORM_DELAY-1]) begin
      part_s1 <= lane_norm;
      part_column_s1 <= part_column_pipe[gre_pkg::NORM_DELAY-1];
      part_half_s1 <= part_half_pipe[gre_pkg::NORM_DELAY-1];
      part_used_s1 <= part_used_pipe[gre_pkg::NORM_DELAY-1];
    end
  end

  // Reduce the lanes and round r
  // Each rounding constant enters the lane sum as a fifth operand, so one carry chain forms each result.
  always_comb begin
    r24_i_wide = SUM_BITS'(512);
    r24_q_wide = SUM_BITS'(512);
    r18_i_wide = SUM_BITS'(32768);
    r18_q_wide = SUM_BITS'(32768);
    for (int lane = 0; lane < LANES; lane++) begin
      r24_i_wide += SUM_BITS'($signed(inner_i_s1[lane*gre_pkg::INNER_BITS +: gre_pkg::INNER_BITS]));
      r24_q_wide += SUM_BITS'($signed(inner_q_s1[lane*gre_pkg::INNER_BITS +: gre_pkg::INNER_BITS]));
      r18_i_wide += SUM_BITS'($signed(inner_i_s1[lane*gre_pkg::INNER_BITS +: gre_pkg::INNER_BITS]));
      r18_q_wide += SUM_BITS'($signed(inner_q_s1[lane*gre_pkg::INNER_BITS +: gre_pkg::INNER_BITS]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_s2 <= 1'b0;
    end else begin
      inner_s2 <= inner_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (inner_s1) begin
      inner_column_s2 <= inner_column_s1;
      inner_half_s2 <= inner_half_s1;
      inner_first_s2 <= inner_first_s1;
      inner_last_s2 <= inner_last_s1;
      r18_i <= saturate18(r18_i_wide >>> 16);
      r18_q <= saturate18(r18_q_wide >>> 16);
      entry <= {saturate24(r24_q_wide >>> 10), saturate24(r24_i_wide >>> 10)};
    end
  end

  assign entry_valid = inner_s2;

  // Keep r for the next step's update
  always_ff @(posedge clk) begin
    if (inner_s2) begin
      pending_r18[inner_column_s2] <= {r18_q, r18_i};
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_r18[op_column];
  end

  // Square r
  always_ff @(posedge clk) begin
    if (rst) begin
      inner_s3 <= 1'b0;
    end else begin
      inner_s3 <= inner_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (inner_s2) begin
      inner_column_s3 <= inner_column_s2;
      inner_half_s3 <= inner_half_s2;
      inner_first_s3 <= inner_first_s2;
      inner_last_s3 <= inner_last_s2;
      norm_s3 <= norm[inner_half_s2][inner_column_s2];
      square_low_i <= $signed(r18_i) * $signed({1'b0, r18_i[8:0]});
      square_high_i <= $signed(r18_i) * $signed(r18_i[17:9]);
      square_low_q <= $signed(r18_q) * $signed({1'b0, r18_q[8:0]});
      square_high_q <= $signed(r18_q) * $signed(r18_q[17:9]);
    end
  end

  // Downdate the norm and clamp it at zero
  assign downdated = {1'b0, norm_s3} - {1'b0, square_high_i, 9'b0} - 37'($signed(square_low_i))
                   - {1'b0, square_high_q, 9'b0} - 37'($signed(square_low_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_s4 <= 1'b0;
    end else begin
      inner_s4 <= inner_s3;
    end
  end

  always_ff @(posedge clk) begin
    if (inner_s3) begin
      inner_column_s4 <= inner_column_s3;
      inner_half_s4 <= inner_half_s3;
      inner_first_s4 <= inner_first_s3;
      inner_last_s4 <= inner_last_s3;
      inner_norm_s4 <= downdated[36] ? 36'd0 : downdated[35:0];
    end
  end

  // Add the lane parts of an initial norm
  always_comb begin
    part_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      part_total += 36'(part_s1[lane*gre_pkg::PART_BITS +: gre_pkg::PART_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_s2 <= 1'b0;
    end else begin
      part_s2 <= part_s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_s1_valid) begin
      part_column_s2 <= part_column_s1;
      part_half_s2 <= part_half_s1;
      part_used_s2 <= part_used_s1;
      part_norm_s2 <= part_total;
    end
  end

  // Store norms and activity
  always_ff @(posedge clk) begin
    if (inner_s4) begin
      norm[inner_half_s4][inner_column_s4] <= inner_norm_s4;
    end
    if (part_s2) begin
      norm[part_half_s2][part_column_s2] <= part_norm_s2;
      active[part_half_s2][part_column_s2] <= part_used_s2;
    end
  end

  // Keep the running minimum of (inactive, norm, column)
  // Columns arrive in ascending order, so a tie keeps the earlier column.
  assign inner_wins = inner_first_s4
                    || {!active[inner_half_s4][inner_column_s4], inner_norm_s4}
                     < {minimum_inactive[inner_half_s4], minimum_norm[inner_half_s4]};
  assign part_wins = part_column_s2 == 3'd0
                   || {!part_used_s2, part_norm_s2} < {minimum_inactive[part_half_s2], minimum_norm[part_half_s2]};

  always_ff @(posedge clk) begin
    if (inner_s4 && inner_wins) begin
      minimum_norm[inner_half_s4] <= inner_norm_s4;
      minimum_column[inner_half_s4] <= inner_column_s4;
      minimum_inactive[inner_half_s4] <= !active[inner_half_s4][inner_column_s4];
    end
    if (part_s2 && part_wins) begin
      minimum_norm[part_half_s2] <= part_norm_s2;
      minimum_column[part_half_s2] <= part_column_s2;
      minimum_inactive[part_half_s2] <= !part_used_s2;
    end
  end

  // Release the pivot when the sequencer wants it
  assign inner_done = inner_s4 && inner_last_s4;
  assign part_done = part_s2 && part_column_s2 == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_set <= '0;
      pick_valid <= 1'b0;
      pick_set <= 1'b0;
    end else begin
      pick_valid <= 1'b0;
      if (inner_done) begin
        final_set[inner_half_s4] <= 1'b1;
      end
      if (part_done) begin
        final_set[part_half_s2] <= 1'b1;
      end
      if (want_pick && !pick_valid
          && (final_set[want_set]
              || (inner_done && inner_half_s4 == want_set)
              || (part_done && part_half_s2 == want_set))) begin
        final_set[want_set] <= 1'b0;
        pick_valid <= 1'b1;
        pick_set <= want_set;
      end
    end
  end

  assign pick_column = minimum_column[pick_set];
  assign pick_norm = minimum_norm[pick_set];

endmodule
