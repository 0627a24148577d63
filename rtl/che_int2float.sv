// Integer to binary32 conversion
module che_int2float (
  input  logic               clk,
  input  logic signed [47:0] value,
  output logic [31:0]        y
);

  // Normalize the magnitude (stage 1)
  logic [47:0] magnitude;
  logic [5:0]  leading_zeros;

  assign magnitude = value[47] ? 48'(-value) : value;

  always_comb begin
    leading_zeros = 6'd48;
    for (int i = 0; i < 48; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 6'(47 - i);
      end
    end
  end

  logic [47:0] s1_normal;
  logic [7:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_zero;

  // Take the input in units of 2^-30, so a leading one at bit 47 has biased exponent 144.
  always_ff @(posedge clk) begin
    s1_normal <= magnitude << leading_zeros;
    s1_exponent <= 8'd144 - {2'b00, leading_zeros};
    s1_sign <= value[47];
    s1_zero <= (value == 48'sd0);
  end

  // Round to nearest even (stage 2)
  logic        round_up;
  logic [23:0] rounded;

  // A carry out of the significand leaves the leading bit clear and the fraction zero
  assign round_up = s1_normal[23] & ((|s1_normal[22:0]) | s1_normal[24]);
  assign rounded = s1_normal[47:24] + {23'd0, round_up};

  always_ff @(posedge clk) begin
    if (s1_zero) begin
      y <= 32'd0;
    end else begin
      y <= {s1_sign, s1_exponent + {7'd0, !rounded[23]}, rounded[22:0]};
    end
  end

endmodule
