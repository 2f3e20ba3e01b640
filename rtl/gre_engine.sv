// QR engine
module gre_engine #(
  // Each lane holds the four rows of one channel bank
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                list_start,
  input  logic [7:0]          list_count,
  input  logic [35:0]         noise_variance,
  input  logic [63:0]         user_loaded,
  output logic                cand_ce,
  output logic [6:0]          cand_addr,
  input  logic [63:0]         cand_rdata,
  output logic [LANES-1:0]    chan_ce,
  output logic [LANES*7-1:0]  chan_addr,
  input  logic [LANES*64-1:0] chan_rdata,
  input  logic                table_wr_en,
  input  logic [5:0]          table_wr_addr,
  input  logic [27:0]         table_wr_data,
  output logic                open_request,
  output logic [3:0]          open_slot,
  input  logic                open_grant,
  output logic                rs_wr_en,
  output logic [8:0]          rs_wr_addr,
  output logic [63:0]         rs_wr_data,
  output logic                result_valid,
  output logic [63:0]         result_header,
  output logic [63:0]         result_layers,
  input  logic                result_ready,
  (* keep *)
  output logic                rsqrt_saturation,
  (* keep *)
  output logic [7:0]          layer_active
);

  logic        chan_read;
  logic [6:0]  chan_word;

  logic        op_valid;
  logic [1:0]  op_kind;
  logic [2:0]  op_column;
  logic [1:0]  op_row;
  logic        op_half;
  logic        op_qsel;
  logic        op_first;
  logic        op_last;

  logic        load_valid;
  logic [2:0]  load_column;
  logic        load_word;
  logic        load_half;
  logic        load_used;

  logic [LANES*gre_pkg::INNER_BITS-1:0] lane_inner_i;
  logic [LANES*gre_pkg::INNER_BITS-1:0] lane_inner_q;
  logic [LANES*gre_pkg::PART_BITS-1:0]  lane_norm;

  logic        want_pick;
  logic        want_set;
  logic        pick_valid;
  logic [2:0]  pick_column;
  logic [35:0] pick_norm;
  logic [35:0] pending;
  logic        entry_valid;
  logic [47:0] entry;

  logic        root_valid;
  logic [16:0] root_z;
  logic [4:0]  root_shift;
  logic        root_saturated;
  logic [23:0] root_diagonal;
  logic [16:0] z;
  logic [4:0]  shift;
  logic        saturated;

  logic         group_start;
  logic         layer_valid;
  logic [2:0]   layer_index;
  logic [35:0]  layer_norm;
  logic         layer_is_active;
  logic         group_done;
  logic [127:0] layer_rates;
  logic [18:0]  group_rate;

  // Control
  gre_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .list_start       (list_start),
    .list_count       (list_count),
    .user_loaded      (user_loaded),
    .cand_ce          (cand_ce),
    .cand_addr        (cand_addr),
    .cand_rdata       (cand_rdata),
    .chan_read        (chan_read),
    .chan_addr        (chan_word),
    .open_request     (open_request),
    .open_slot        (open_slot),
    .open_grant       (open_grant),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_column        (op_column),
    .op_row           (op_row),
    .op_half          (op_half),
    .op_qsel          (op_qsel),
    .op_first         (op_first),
    .op_last          (op_last),
    .load_valid       (load_valid),
    .load_column      (load_column),
    .load_word        (load_word),
    .load_half        (load_half),
    .load_used        (load_used),
    .want_pick        (want_pick),
    .want_set         (want_set),
    .pick_valid       (pick_valid),
    .pick_column      (pick_column),
    .pick_norm        (pick_norm),
    .entry_valid      (entry_valid),
    .entry            (entry),
    .root_valid       (root_valid),
    .root_z           (root_z),
    .root_shift       (root_shift),
    .root_saturated   (root_saturated),
    .root_diagonal    (root_diagonal),
    .z                (z),
    .shift            (shift),
    .saturated        (saturated),
    .group_start      (group_start),
    .layer_valid      (layer_valid),
    .layer_index      (layer_index),
    .layer_norm       (layer_norm),
    .layer_active     (layer_is_active),
    .group_done       (group_done),
    .layer_rates      (layer_rates),
    .group_rate       (group_rate),
    .rs_wr_en         (rs_wr_en),
    .rs_wr_addr       (rs_wr_addr),
    .rs_wr_data       (rs_wr_data),
    .result_valid     (result_valid),
    .result_header    (result_header),
    .result_layers    (result_layers),
    .result_ready     (result_ready),
    .rsqrt_saturation (rsqrt_saturation),
    .finish_active    (layer_active)
  );

  // Lanes, one channel bank each
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign chan_ce[lane] = chan_read;
    assign chan_addr[7*lane +: 7] = chan_word;

    gre_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .op_valid    (op_valid),
      .op_kind     (op_kind),
      .op_column   (op_column),
      .op_row      (op_row),
      .op_half     (op_half),
      .op_qsel     (op_qsel),
      .pending     (pending),
      .z           (z),
      .shift       (shift),
      .saturated   (saturated),
      .load_valid  (load_valid),
      .load_column (load_column),
      .load_word   (load_word),
      .load_half   (load_half),
      .load_used   (load_used),
      .chan_rdata  (chan_rdata[64*lane +: 64]),
      .inner_i     (lane_inner_i[gre_pkg::INNER_BITS*lane +: gre_pkg::INNER_BITS]),
      .inner_q     (lane_inner_q[gre_pkg::INNER_BITS*lane +: gre_pkg::INNER_BITS]),
      .norm_part   (lane_norm[gre_pkg::PART_BITS*lane +: gre_pkg::PART_BITS])
    );
  end

  // Norms and pivot
  gre_pivot #(
    .LANES (LANES)
  ) u_pivot (
    .clk          (clk),
    .rst          (rst),
    .lane_inner_i (lane_inner_i),
    .lane_inner_q (lane_inner_q),
    .lane_norm    (lane_norm),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_column    (op_column),
    .op_row       (op_row),
    .op_half      (op_half),
    .op_first     (op_first),
    .op_last      (op_last),
    .load_valid   (load_valid),
    .load_column  (load_column),
    .load_word    (load_word),
    .load_half    (load_half),
    .load_used    (load_used),
    .want_pick    (want_pick),
    .want_set     (want_set),
    .pick_valid   (pick_valid),
    .pick_column  (pick_column),
    .pick_norm    (pick_norm),
    .pending      (pending),
    .entry_valid  (entry_valid),
    .entry        (entry)
  );

  // Reciprocal square root of each pivot norm
  gre_rsqrt u_rsqrt (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (pick_valid),
    .in_norm       (pick_norm),
    .out_valid     (root_valid),
    .out_z         (root_z),
    .out_shift     (root_shift),
    .out_saturated (root_saturated),
    .out_diagonal  (root_diagonal)
  );

  // Layer and group rates
  gre_capacity u_capacity (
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
    .layer_active   (layer_is_active),
    .layer_rates    (layer_rates),
    .group_rate     (group_rate),
    .group_done     (group_done)
  );

endmodule
