// Pipelined complex multiplier
module gre_cmul (
  input  logic               clk,
  input  logic signed [17:0] x_i,
  input  logic signed [17:0] x_q,
  input  logic signed [17:0] y_i,
  input  logic signed [17:0] y_q,
  output logic signed [35:0] product_ii,
  output logic signed [35:0] product_qq,
  output logic signed [35:0] product_iq,
  output logic signed [35:0] product_qi
);

  logic signed [17:0] x_i_s1;
  logic signed [17:0] x_q_s1;
  logic signed [17:0] y_i_s1;
  logic signed [17:0] y_q_s1;

  logic signed [26:0] low_ii;
  logic signed [26:0] low_qq;
  logic signed [26:0] low_iq;
  logic signed [26:0] low_qi;
  logic signed [26:0] high_ii;
  logic signed [26:0] high_qq;
  logic signed [26:0] high_iq;
  logic signed [26:0] high_qi;

  // Register the operands
  always_ff @(posedge clk) begin
    x_i_s1 <= x_i;
    x_q_s1 <= x_q;
    y_i_s1 <= y_i;
    y_q_s1 <= y_q;
  end

  // Form partial products on 9-bit halves of y
  always_ff @(posedge clk) begin
    low_ii <= x_i_s1 * $signed({1'b0, y_i_s1[8:0]});
    low_qq <= x_q_s1 * $signed({1'b0, y_q_s1[8:0]});
    low_iq <= x_i_s1 * $signed({1'b0, y_q_s1[8:0]});
    low_qi <= x_q_s1 * $signed({1'b0, y_i_s1[8:0]});
    high_ii <= x_i_s1 * $signed(y_i_s1[17:9]);
    high_qq <= x_q_s1 * $signed(y_q_s1[17:9]);
    high_iq <= x_i_s1 * $signed(y_q_s1[17:9]);
    high_qi <= x_q_s1 * $signed(y_i_s1[17:9]);
  end

  // Add the halves
  always_ff @(posedge clk) begin
    product_ii <= {high_ii, 9'b0} + 36'(low_ii);
    product_qq <= {high_qq, 9'b0} + 36'(low_qq);
    product_iq <= {high_iq, 9'b0} + 36'(low_iq);
    product_qi <= {high_qi, 9'b0} + 36'(low_qi);
  end

endmodule
