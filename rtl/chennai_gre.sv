// Chennai-GRE top level
module chennai_gre #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_sched,
  input  logic         rst_core_n,
  input  logic         rst_sched_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [63:0]  m_axis_res_tdata,
  output logic         m_axis_res_tvalid,
  input  logic         m_axis_res_tready,
  output logic         m_axis_res_tlast,
  input  logic         rb_req_valid,
  output logic         rb_req_ready,
  input  logic [3:0]   rb_req_slot,
  output logic [127:0] m_axis_rb_tdata,
  output logic         m_axis_rb_tvalid,
  input  logic         m_axis_rb_tready,
  output logic         m_axis_rb_tlast
);

  logic         core_rst;
  logic         core_cross_rst;
  logic         sched_rst;

  logic         chan_wr_en;
  logic [6:0]   chan_wr_addr;
  logic [255:0] chan_wr_data;
  logic         cand_wr_en;
  logic [6:0]   cand_wr_addr;
  logic [63:0]  cand_wr_data;
  logic [35:0]  noise_variance;
  logic         table_wr_en;
  logic [5:0]   table_wr_addr;
  logic [27:0]  table_wr_data;
  logic [63:0]  user_loaded;
  logic         list_start;
  logic [7:0]   list_count;
  logic         list_done;

  logic         cand_ce;
  logic [6:0]   cand_addr;
  logic [63:0]  cand_rdata;
  logic [3:0]   chan_ce;
  logic [27:0]  chan_addr;
  logic [255:0] chan_rdata;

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

  // Hooks of the B0 respin, kept through synthesis
  (* keep *) logic       rsqrt_saturation;
  (* keep *) logic [7:0] layer_active;

  logic         slot_complete;
  logic [3:0]   complete_slot;
  logic         request_valid;
  logic [3:0]   request_slot;
  logic         request_done;

  logic         res_wr_en;
  logic [64:0]  res_wr_data;
  logic         res_almost_full;
  logic         res_read;
  logic [64:0]  res_rd_data;
  logic         res_empty;
  logic [64:0]  res_payload;

  logic         rb_wr_en;
  logic [128:0] rb_wr_data;
  logic         rb_full;
  logic         rb_almost_full;
  logic         rb_read;
  logic [128:0] rb_rd_data;
  logic         rb_empty;
  logic [128:0] rb_payload;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  gre_reset u_reset (
    .clk_core       (clk_core),
    .clk_sched      (clk_sched),
    .rst_core_n     (rst_core_n),
    .rst_sched_n    (rst_sched_n),
    .test_mode      (test_mode),
    .core_rst       (core_rst),
    .core_cross_rst (core_cross_rst),
    .sched_rst      (sched_rst)
  );

  // Input stream and stores
  gre_unpack u_unpack (
    .clk            (clk_core),
    .rst            (core_rst),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .chan_wr_en     (chan_wr_en),
    .chan_wr_addr   (chan_wr_addr),
    .chan_wr_data   (chan_wr_data),
    .cand_wr_en     (cand_wr_en),
    .cand_wr_addr   (cand_wr_addr),
    .cand_wr_data   (cand_wr_data),
    .noise_variance (noise_variance),
    .table_wr_en    (table_wr_en),
    .table_wr_addr  (table_wr_addr),
    .table_wr_data  (table_wr_data),
    .user_loaded    (user_loaded),
    .list_start     (list_start),
    .list_count     (list_count),
    .list_done      (list_done)
  );

  gre_chan_store u_chan_store (
    .clk     (clk_core),
    .wr_en   (chan_wr_en),
    .wr_addr (chan_wr_addr),
    .wr_data (chan_wr_data),
    .rd_ce   (chan_ce),
    .rd_addr (chan_addr),
    .rd_data (chan_rdata)
  );

  gre_cand_store u_cand_store (
    .clk     (clk_core),
    .wr_en   (cand_wr_en),
    .wr_addr (cand_wr_addr),
    .wr_data (cand_wr_data),
    .rd_ce   (cand_ce),
    .rd_addr (cand_addr),
    .rd_data (cand_rdata)
  );

  // QR engine
  gre_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .list_start       (list_start),
    .list_count       (list_count),
    .noise_variance   (noise_variance),
    .user_loaded      (user_loaded),
    .cand_rdata       (cand_rdata),
    .chan_rdata       (chan_rdata),
    .table_wr_en      (table_wr_en),
    .table_wr_addr    (table_wr_addr),
    .table_wr_data    (table_wr_data),
    .open_grant       (open_grant),
    .result_ready     (result_ready),
    .cand_ce          (cand_ce),
    .cand_addr        (cand_addr),
    .chan_ce          (chan_ce),
    .chan_addr        (chan_addr),
    .open_request     (open_request),
    .open_slot        (open_slot),
    .rs_wr_en         (rs_wr_en),
    .rs_wr_addr       (rs_wr_addr),
    .rs_wr_data       (rs_wr_data),
    .result_valid     (result_valid),
    .result_header    (result_header),
    .result_layers    (result_layers),
    .rsqrt_saturation (rsqrt_saturation),
    .layer_active     (layer_active)
  );

  // R store and readback
  gre_rstore u_rstore (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .rs_wr_en         (rs_wr_en),
    .rs_wr_addr       (rs_wr_addr),
    .rs_wr_data       (rs_wr_data),
    .open_request     (open_request),
    .open_slot        (open_slot),
    .open_grant       (open_grant),
    .slot_complete    (slot_complete),
    .complete_slot    (complete_slot),
    .request_valid    (request_valid),
    .request_slot     (request_slot),
    .request_done     (request_done),
    .fifo_full        (rb_full),
    .fifo_almost_full (rb_almost_full),
    .fifo_wr_en       (rb_wr_en),
    .fifo_wr_data     (rb_wr_data)
  );

  // Results
  gre_result_writer u_result (
    .clk              (clk_core),
    .rst              (core_rst),
    .result_valid     (result_valid),
    .result_header    (result_header),
    .result_layers    (result_layers),
    .result_ready     (result_ready),
    .fifo_almost_full (res_almost_full),
    .fifo_wr_en       (res_wr_en),
    .fifo_wr_data     (res_wr_data),
    .list_start       (list_start),
    .list_count       (list_count),
    .list_done        (list_done),
    .slot_complete    (slot_complete),
    .complete_slot    (complete_slot)
  );

  // Crossings to clk_sched
  gre_async_fifo #(
    .WIDTH (65)
  ) u_res_fifo (
    .wr_clk         (clk_core),
    .wr_rst         (core_cross_rst),
    .wr_en          (res_wr_en),
    .wr_data        (res_wr_data),
    .wr_full        (),
    .wr_almost_full (res_almost_full),
    .rd_clk         (clk_sched),
    .rd_rst         (sched_rst),
    .rd_en          (res_read),
    .rd_data        (res_rd_data),
    .rd_empty       (res_empty)
  );

  gre_async_fifo #(
    .WIDTH (129)
  ) u_rb_fifo (
    .wr_clk         (clk_core),
    .wr_rst         (core_cross_rst),
    .wr_en          (rb_wr_en),
    .wr_data        (rb_wr_data),
    .wr_full        (rb_full),
    .wr_almost_full (rb_almost_full),
    .rd_clk         (clk_sched),
    .rd_rst         (sched_rst),
    .rd_en          (rb_read),
    .rd_data        (rb_rd_data),
    .rd_empty       (rb_empty)
  );

  gre_req_handshake u_rb_req (
    .clk_sched     (clk_sched),
    .sched_rst     (sched_rst),
    .rb_req_valid  (rb_req_valid),
    .rb_req_slot   (rb_req_slot),
    .rb_req_ready  (rb_req_ready),
    .clk_core      (clk_core),
    .core_rst      (core_cross_rst),
    .request_valid (request_valid),
    .request_slot  (request_slot),
    .request_done  (request_done)
  );

  // Output registers
  gre_axis_out #(
    .WIDTH (65)
  ) u_res_out (
    .clk        (clk_sched),
    .rst        (sched_rst),
    .fifo_empty (res_empty),
    .fifo_data  (res_rd_data),
    .fifo_read  (res_read),
    .tready     (m_axis_res_tready),
    .tvalid     (m_axis_res_tvalid),
    .tpayload   (res_payload)
  );

  assign m_axis_res_tdata = res_payload[63:0];
  assign m_axis_res_tlast = res_payload[64];

  gre_axis_out #(
    .WIDTH (129)
  ) u_rb_out (
    .clk        (clk_sched),
    .rst        (sched_rst),
    .fifo_empty (rb_empty),
    .fifo_data  (rb_rd_data),
    .fifo_read  (rb_read),
    .tready     (m_axis_rb_tready),
    .tvalid     (m_axis_rb_tvalid),
    .tpayload   (rb_payload)
  );

  assign m_axis_rb_tdata = rb_payload[127:0];
  assign m_axis_rb_tlast = rb_payload[128];

endmodule
