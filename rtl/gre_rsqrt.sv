// Reciprocal square root
module gre_rsqrt #(
  // Cycles from in_valid to out_valid, fixed by the stages below
  parameter int LATENCY = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [35:0] in_norm,
  output logic        out_valid,
  output logic [16:0] out_z,
  output logic [4:0]  out_shift,
  output logic        out_saturated,
  output logic [23:0] out_diagonal
);

  localparam logic [17:0] THREE_HALVES = 18'd196608;

  logic [LATENCY-1:0] valid_pipe;

  logic [17:0] pair_nonzero;
  logic [17:0] leading_pair;
  logic [51:0] norm_extended;
  logic [17:0] top_next;
  logic [4:0]  shift_next;
  logic        zero_next;

  logic [17:0] top_s1;
  logic [4:0]  shift_s1;
  logic        zero_s1;

  logic [5:0]  seed_index;
  logic [16:0] seed;
  logic [16:0] seed_square;
  logic [17:0] top_s2;
  logic [16:0] seed_s2;
  logic [16:0] square_s2;
  logic [4:0]  shift_s2;
  logic        zero_s2;

  logic [69:0] weight_rows;
  logic [17:0] weight_low;
  logic [17:0] weight_sum_s3;
  logic [17:0] weight_carry_s3;
  logic        weight_carry_in_s3;
  logic [17:0] top_s3;
  logic [16:0] seed_s3;
  logic [4:0]  shift_s3;
  logic        zero_s3;

  logic [17:0] factor_s4;
  logic [17:0] top_s4;
  logic [16:0] seed_s4;
  logic [4:0]  shift_s4;
  logic        zero_s4;

  logic [69:0] newton_rows;
  logic [17:0] newton_low;
  logic [16:0] newton_sum_s5;
  logic [16:0] newton_carry_s5;
  logic        newton_carry_in_s5;
  logic [17:0] top_s5;
  logic [4:0]  shift_s5;
  logic        zero_s5;

  logic [16:0] refined;
  logic [15:0] z_s6;
  logic [17:0] top_s6;
  logic [4:0]  shift_s6;
  logic        zero_s6;

  logic [69:0] root_rows;
  logic [16:0] root_low;
  logic [5:0]  root_low_s7;
  logic [17:0] root_sum_s7;
  logic [17:0] root_carry_s7;
  logic        root_carry_in_s7;
  logic [15:0] z_s7;
  logic [4:0]  shift_s7;
  logic        zero_s7;

  logic [17:0] root_high;

  // Reduce the partial products of a * b to a sum row and a carry row
  // The product is taken modulo 2^35; every product formed here is below that.
  function automatic logic [69:0] multiply_carry_save(logic [17:0] a, logic [17:0] b);
    logic [34:0] rows [18];
    logic [34:0] reduced [18];
    int count;
    int kept;
    for (int row = 0; row < 18; row++) begin
      rows[row] = b[row] ? 35'(a) << row : '0;
    end
    count = 18;
    while (count > 2) begin
      kept = 0;
      for (int row = 0; row < 18; row++) begin
        reduced[row] = '0;
      end
      for (int group = 0; group < count / 3; group++) begin
        reduced[kept] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
        reduced[kept+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2])
                          | (rows[3*group+1] & rows[3*group+2])) << 1;
        kept += 2;
      end
      for (int row = count - count % 3; row < count; row++) begin
        reduced[kept] = rows[row];
        kept += 1;
      end
      for (int row = 0; row < 18; row++) begin
        rows[row] = reduced[row];
      end
      count = kept;
    end
    return {rows[1], rows[0]};
  endfunction

  // Track valid inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // Find the leading nonzero bit pair
  always_comb begin
    for (int pair = 0; pair < 18; pair++) begin
      pair_nonzero[pair] = |in_norm[2*pair +: 2];
    end
    for (int pair = 0; pair < 18; pair++) begin
      leading_pair[pair] = pair_nonzero[pair] & ~|(pair_nonzero >> (pair + 1));
    end
  end

  // Normalize by an even shift
  assign norm_extended = {in_norm, 16'b0};
  assign zero_next = ~|pair_nonzero;

  always_comb begin
    top_next = '0;
    shift_next = '0;
    for (int pair = 0; pair < 18; pair++) begin
      top_next |= {18{leading_pair[pair]}} & norm_extended[2*pair +: 18];
      shift_next |= {5{leading_pair[pair]}} & 5'(17 - pair);
    end
    if (zero_next) begin
      shift_next = 5'd17;
    end
  end

  always_ff @(posedge clk) begin
    top_s1 <= top_next;
    shift_s1 <= shift_next;
    zero_s1 <= zero_next;
  end

  // Look up the seed and its square
  assign seed_index = top_s1[17:12];

  always_comb begin
    case (seed_index)
      6'd16: seed = 17'd129071;
      6'd17: seed = 17'd125329;
      6'd18: seed = 17'd121894;
      6'd19: seed = 17'd118728;
      6'd20: seed = 17'd115796;
      6'd21: seed = 17'd113071;
      6'd22: seed = 17'd110530;
      6'd23: seed = 17'd108152;
      6'd24: seed = 17'd105922;
      6'd25: seed = 17'd103824;
      6'd26: seed = 17'd101847;
      6'd27: seed = 17'd99978;
      6'd28: seed = 17'd98208;
      6'd29: seed = 17'd96529;
      6'd30: seed = 17'd94934;
      6'd31: seed = 17'd93415;
      6'd32: seed = 17'd91966;
      6'd33: seed = 17'd90583;
      6'd34: seed = 17'd89261;
      6'd35: seed = 17'd87995;
      6'd36: seed = 17'd86781;
      6'd37: seed = 17'd85616;
      6'd38: seed = 17'd84497;
      6'd39: seed = 17'd83420;
      6'd40: seed = 17'd82384;
      6'd41: seed = 17'd81385;
      6'd42: seed = 17'd80422;
      6'd43: seed = 17'd79492;
      6'd44: seed = 17'd78594;
      6'd45: seed = 17'd77726;
      6'd46: seed = 17'd76885;
      6'd47: seed = 17'd76072;
      6'd48: seed = 17'd75283;
      6'd49: seed = 17'd74519;
      6'd50: seed = 17'd73778;
      6'd51: seed = 17'd73058;
      6'd52: seed = 17'd72359;
      6'd53: seed = 17'd71679;
      6'd54: seed = 17'd71019;
      6'd55: seed = 17'd70376;
      6'd56: seed = 17'd69750;
      6'd57: seed = 17'd69141;
      6'd58: seed = 17'd68548;
      6'd59: seed = 17'd67969;
      6'd60: seed = 17'd67405;
      6'd61: seed = 17'd66855;
      6'd62: seed = 17'd66318;
      6'd63: seed = 17'd65794;
      default: seed = '0;
    endcase
  end

  // The square of the seed depends on the index alone, so a table replaces a multiplier
  always_comb begin
    case (seed_index)
      6'd16: seed_square = 17'd127100;
      6'd17: seed_square = 17'd119837;
      6'd18: seed_square = 17'd113358;
      6'd19: seed_square = 17'd107546;
      6'd20: seed_square = 17'd102300;
      6'd21: seed_square = 17'd97542;
      6'd22: seed_square = 17'd93207;
      6'd23: seed_square = 17'd89239;
      6'd24: seed_square = 17'd85597;
      6'd25: seed_square = 17'd82240;
      6'd26: seed_square = 17'd79138;
      6'd27: seed_square = 17'd76260;
      6'd28: seed_square = 17'd73584;
      6'd29: seed_square = 17'd71089;
      6'd30: seed_square = 17'd68759;
      6'd31: seed_square = 17'd66576;
      6'd32: seed_square = 17'd64527;
      6'd33: seed_square = 17'd62601;
      6'd34: seed_square = 17'd60787;
      6'd35: seed_square = 17'd59075;
      6'd36: seed_square = 17'd57456;
      6'd37: seed_square = 17'd55924;
      6'd38: seed_square = 17'd54471;
      6'd39: seed_square = 17'd53092;
      6'd40: seed_square = 17'd51781;
      6'd41: seed_square = 17'd50533;
      6'd42: seed_square = 17'd49344;
      6'd43: seed_square = 17'd48209;
      6'd44: seed_square = 17'd47126;
      6'd45: seed_square = 17'd46091;
      6'd46: seed_square = 17'd45099;
      6'd47: seed_square = 17'd44150;
      6'd48: seed_square = 17'd43239;
      6'd49: seed_square = 17'd42366;
      6'd50: seed_square = 17'd41528;
      6'd51: seed_square = 17'd40721;
      6'd52: seed_square = 17'd39946;
      6'd53: seed_square = 17'd39198;
      6'd54: seed_square = 17'd38480;
      6'd55: seed_square = 17'd37786;
      6'd56: seed_square = 17'd37117;
      6'd57: seed_square = 17'd36472;
      6'd58: seed_square = 17'd35849;
      6'd59: seed_square = 17'd35246;
      6'd60: seed_square = 17'd34663;
      6'd61: seed_square = 17'd34100;
      6'd62: seed_square = 17'd33554;
      6'd63: seed_square = 17'd33026;
      default: seed_square = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    top_s2 <= top_s1;
    seed_s2 <= seed;
    square_s2 <= seed_square;
    shift_s2 <= shift_s1;
    zero_s2 <= zero_s1;
  end

  // Multiply mantissa by squared seed
  // Only bits 34:17 of each product are used, so the low bits are added here and only their carry is kept.
  assign weight_rows = multiply_carry_save(top_s2, 18'(square_s2));
  assign weight_low = 18'(weight_rows[16:0]) + 18'(weight_rows[51:35]);

  always_ff @(posedge clk) begin
    weight_sum_s3 <= weight_rows[34:17];
    weight_carry_s3 <= weight_rows[69:52];
    weight_carry_in_s3 <= weight_low[17];
    top_s3 <= top_s2;
    seed_s3 <= seed_s2;
    shift_s3 <= shift_s2;
    zero_s3 <= zero_s2;
  end

  // Form the Newton factor
  always_ff @(posedge clk) begin
    factor_s4 <= THREE_HALVES - weight_sum_s3 - weight_carry_s3 - 18'(weight_carry_in_s3);
    top_s4 <= top_s3;
    seed_s4 <= seed_s3;
    shift_s4 <= shift_s3;
    zero_s4 <= zero_s3;
  end

  // Multiply seed by factor
  assign newton_rows = multiply_carry_save(18'(seed_s4), factor_s4);
  assign newton_low = 18'(newton_rows[16:0]) + 18'(newton_rows[51:35]);

  always_ff @(posedge clk) begin
    newton_sum_s5 <= newton_rows[33:17];
    newton_carry_s5 <= newton_rows[68:52];
    newton_carry_in_s5 <= newton_low[17];
    top_s5 <= top_s4;
    shift_s5 <= shift_s4;
    zero_s5 <= zero_s4;
  end

  // Clamp the refined root
  // Over every mantissa the refined value lies in 65535 to 131026, so only the lower limit can act,
  // and the clamped root always has bit 16 set. Only bits 15:0 are kept.
  assign refined = newton_sum_s5 + newton_carry_s5 + 17'(newton_carry_in_s5);

  always_ff @(posedge clk) begin
    z_s6 <= (refined[15:0] & {16{refined[16]}}) | {16{zero_s5}};
    top_s6 <= top_s5;
    shift_s6 <= shift_s5;
    zero_s6 <= zero_s5;
  end

  // Multiply mantissa by root
  // The low 16 bits of the final add are done here, to leave room for the shift.
  assign root_rows = multiply_carry_save(top_s6, {2'b01, z_s6});
  assign root_low = 17'(root_rows[15:0]) + 17'(root_rows[50:35]);

  always_ff @(posedge clk) begin
    root_low_s7 <= root_low[15:10];
    root_sum_s7 <= root_rows[33:16];
    root_carry_s7 <= root_rows[68:51];
    root_carry_in_s7 <= root_low[16];
    z_s7 <= z_s6;
    shift_s7 <= shift_s6;
    zero_s7 <= zero_s6;
  end

  // Scale the diagonal
  // The product stays below 2^34 for every mantissa, so the 24-bit result never saturates.
  assign root_high = root_sum_s7 + root_carry_s7 + 18'(root_carry_in_s7);

  always_ff @(posedge clk) begin
    out_diagonal <= {root_high, root_low_s7} >> shift_s7;
    out_z <= {1'b1, z_s7};
    out_shift <= shift_s7;
    out_saturated <= zero_s7;
  end

endmodule
