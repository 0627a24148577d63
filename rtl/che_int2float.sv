// Integer to binary32 conversion
module che_int2float (
  input  logic               clk,
  input  logic signed [47:0] value,
  output logic [31:0]        y
);

  // Take the magnitude (stage 1)
  logic [47:0] s0_magnitude;
  logic        s0_sign;
  logic        s0_zero;

  always_ff @(posedge clk) begin
    s0_magnitude <= value[47] ? 48'(-value) : value;
    s0_sign <= value[47];
    s0_zero <= (value == 48'sd0);
  end

  // Count the leading zeros (stage 2)
  logic [5:0] leading_zeros;

  always_comb begin
    leading_zeros = 6'd48;
    for (int i = 0; i < 48; i++) begin
      if (s0_magnitude[i]) begin
        leading_zeros = 6'(47 - i);
      end
    end
  end

  logic [47:0] s1_magnitude;
  logic [5:0]  s1_shift;
  logic [7:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_zero;

  // Take the input in units of 2^-30, so a leading one at bit 47 has biased exponent 144.
  always_ff @(posedge clk) begin
    s1_magnitude <= s0_magnitude;
    s1_shift <= leading_zeros;
    s1_exponent <= 8'd144 - {2'b00, leading_zeros};
    s1_sign <= s0_sign;
    s1_zero <= s0_zero;
  end

  // Normalize (stage 3)
  logic [47:0] s2_normal;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_normal <= s1_magnitude << s1_shift;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
  end

  // Round to nearest even (stage 4)
  logic        round_up;
  logic [23:0] rounded;

  // A carry out of the significand leaves the leading bit clear and the fraction zero
  assign round_up = s2_normal[23] & ((|s2_normal[22:0]) | s2_normal[24]);
  assign rounded = s2_normal[47:24] + {23'd0, round_up};

  always_ff @(posedge clk) begin
    if (s2_zero) begin
      y <= 32'd0;
    end else begin
      y <= {s2_sign, s2_exponent + {7'd0, !rounded[23]}, rounded[22:0]};
    end
  end

endmodule
