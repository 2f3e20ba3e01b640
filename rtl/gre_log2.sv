// Piecewise-linear log2
module gre_log2 (
  input  logic [35:0] value,
  output logic [13:0] log_value
);

  logic [35:0] leading_one;
  logic [43:0] value_extended;
  logic [5:0]  position;
  logic [7:0]  fraction;

  // Find the leading one
  always_comb begin
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      leading_one[bit_index] = value[bit_index] & ~|(value >> (bit_index + 1));
    end
  end

  // Take its position and the eight bits below it
  assign value_extended = {value, 8'b0};

  always_comb begin
    position = '0;
    fraction = '0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      position |= {6{leading_one[bit_index]}} & 6'(bit_index);
      fraction |= {8{leading_one[bit_index]}} & value_extended[bit_index +: 8];
    end
  end

  assign log_value = {position, fraction};

endmodule
