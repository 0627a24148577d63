// Binary32 fused multiply-add
module che_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] y
);

  // Form partial products and alignment (stage 1)
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic signed [10:0] align_raw;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign c_zero = (c[30:23] == 8'd0);
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};
  assign align_raw = $signed({3'b000, a[30:23]}) + $signed({3'b000, b[30:23]})
                   - $signed({3'b000, c[30:23]}) - 11'sd100;

  logic [27:0] s1_part [6];
  logic        s1_product_zero;
  logic [23:0] s1_c_mantissa;
  logic [6:0]  s1_align;
  logic        s1_c_top;
  logic signed [10:0] s1_exponent_c;
  logic signed [10:0] s1_exponent_product;
  logic        s1_product_sign;
  logic        s1_c_sign;

  // The product of the significands is formed as six parts, one for each nibble of b's, and summed in stage 2.
  // A 24x4 part fits the 625 ps clock with its operands' wires; a 24x8 byte part did not.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      s1_part[k] <= 28'(a_mantissa) * 28'(b_mantissa[4*k +: 4]);
    end
    s1_product_zero <= a_zero | b_zero;
    s1_c_mantissa <= c_zero ? 24'd0 : {1'b1, c[22:0]};
    s1_product_sign <= a[31] ^ b[31];
    s1_c_sign <= c[31];
    s1_exponent_c <= $signed({3'b000, c[30:23]}) + 11'sd1;
    s1_exponent_product <= $signed({3'b000, a[30:23]}) + $signed({3'b000, b[30:23]}) - 11'sd99;

    // Place the addend at the top of the window when the product is zero or far below it.
    // The product then stays under a quarter of the addend's last place, so the rounding is unchanged.
    if (a_zero || b_zero || align_raw < 0) begin
      s1_align <= 7'd0;
      s1_c_top <= 1'b1;
    end else begin
      s1_align <= (align_raw > 11'sd74) ? 7'd74 : align_raw[6:0];
      s1_c_top <= 1'b0;
    end
  end

  // Sum the product and align the addend (stage 2)
  logic [97:0] c_shifted;
  assign c_shifted = {s1_c_mantissa, 74'd0} >> s1_align;

  logic [47:0] s2_product;
  logic [73:0] s2_c_window;
  logic        s2_c_sticky;
  logic signed [10:0] s2_exponent;
  logic        s2_product_sign;
  logic        s2_c_sign;

  always_ff @(posedge clk) begin
    if (s1_product_zero) begin
      s2_product <= 48'd0;
    end else begin
      s2_product <= 48'(s1_part[0]) + (48'(s1_part[1]) << 4) + (48'(s1_part[2]) << 8) + (48'(s1_part[3]) << 12)
                  + (48'(s1_part[4]) << 16) + (48'(s1_part[5]) << 20);
    end
    s2_c_window <= c_shifted[97:24];
    s2_c_sticky <= |c_shifted[23:0];
    s2_exponent <= s1_c_top ? s1_exponent_c : s1_exponent_product;
    s2_product_sign <= s1_product_sign;
    s2_c_sign <= s1_c_sign;
  end

  // Add as sign and magnitude (stage 3)
  logic [74:0] sum_add;
  logic [75:0] sum_product_first;
  logic [74:0] sum_c_first;
  logic        subtract;

  // Addend bits below the window are only present when the product is the larger term,
  // so borrowing one unit and keeping the sticky bit gives the exact difference.
  assign subtract = s2_product_sign ^ s2_c_sign;
  assign sum_add = {27'd0, s2_product} + {1'b0, s2_c_window};
  assign sum_product_first = {28'd0, s2_product} - {2'b00, s2_c_window} - {75'd0, s2_c_sticky};
  assign sum_c_first = {1'b0, s2_c_window} - {27'd0, s2_product};

  logic [74:0] s3_magnitude;
  logic        s3_sticky;
  logic        s3_sign;
  logic signed [10:0] s3_exponent;

  always_ff @(posedge clk) begin
    s3_sticky <= s2_c_sticky;
    s3_exponent <= s2_exponent;
    if (!subtract) begin
      s3_magnitude <= sum_add;
      s3_sign <= s2_product_sign;
    end else if (sum_product_first[75]) begin
      s3_magnitude <= sum_c_first;
      s3_sign <= s2_c_sign;
    end else begin
      s3_magnitude <= sum_product_first[74:0];
      s3_sign <= s2_product_sign;
    end
  end

  // Normalize (stage 4)
  logic [6:0] leading_zeros;

  always_comb begin
    leading_zeros = 7'd75;
    for (int i = 0; i < 75; i++) begin
      if (s3_magnitude[i]) begin
        leading_zeros = 7'(74 - i);
      end
    end
  end

  logic [74:0] s4_coarse;
  logic [2:0]  s4_fine;
  logic        s4_sticky;
  logic        s4_sign;
  logic        s4_zero;
  logic signed [10:0] s4_exponent;

  // Shift by whole bytes here and by the remaining bits in the round stage, which has time to spare
  always_ff @(posedge clk) begin
    s4_coarse <= s3_magnitude << {leading_zeros[6:3], 3'b000};
    s4_fine <= leading_zeros[2:0];
    s4_sticky <= s3_sticky;
    s4_sign <= s3_sign;
    s4_zero <= (s3_magnitude == 75'd0);
    s4_exponent <= s3_exponent - $signed({4'b0000, leading_zeros});
  end

  // Round, flush and saturate (stage 5)
  logic [74:0] s4_normal;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic signed [10:0] final_exponent;

  assign s4_normal = s4_coarse << s4_fine;

  // A carry out of the significand leaves the leading bit clear and the fraction zero
  assign guard = s4_normal[50];
  assign sticky = (|s4_normal[49:0]) | s4_sticky;
  assign round_up = guard & (sticky | s4_normal[51]);
  assign rounded = s4_normal[74:51] + {23'd0, round_up};
  assign final_exponent = s4_exponent + {10'd0, !rounded[23]};

  always_ff @(posedge clk) begin
    if (s4_zero || final_exponent <= 0) begin
      y <= 32'd0;
    end else if (final_exponent >= 255) begin
      y <= {s4_sign, 8'hff, 23'd0};
    end else begin
      y <= {s4_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
