// FMA two-copy miter
module che_fma_miter #(
  parameter bit CLAIM_ONLY = 1'b0
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c
);

  logic [31:0] y_gold;
  logic [31:0] y_gate;

  // Release 1.4 and current copies
  che_fma_release gold (.clk, .a, .b, .c, .y(y_gold));
  che_fma gate (.clk, .a, .b, .c, .y(y_gate));

  // Count cycles up to 5
  logic [2:0] fill = 3'd0;

  always_ff @(posedge clk) begin
    if (fill != 3'd5) begin
      fill <= fill + 3'd1;
    end
  end

  // Compare the output
  always_comb begin
    if (fill == 3'd5) begin
      assert (y_gold == y_gate);
    end
  end

  // Assume the product lemmas
  // The lemma job proves this for all operands. The lemma forms its products with the FMA's own expressions
  // so that they merge with the copies' multipliers, and the script counts the multipliers after the merge.
  for (genvar k = 0; k < 3; k++) begin : g_lemma
    che_fma_product_lemma #(.ASSUME(1'b1)) u_lemma (
      .a_byte(gold.a_mantissa), .b_byte(gold.b_mantissa[8*k +: 8]),
      .a_nibble(gate.a_mantissa), .b_nibble(gate.b_mantissa[8*k +: 8])
    );
  end

  // Add two nibble parts
  function automatic logic [35:0] pair(input logic [27:0] low, input logic [27:0] high);
    pair = 36'(low) + (36'(high) << 4);
  endfunction

  // Check the stage invariants
  // These are assertions, so they are proved and not assumed. The controls leave them out with CLAIM_ONLY,
  // because their difference must show at y.
  always_comb begin
    // Sum the nibble parts of stage 1
    if (!CLAIM_ONLY && fill >= 3'd1) begin
      assert (36'(gold.s1_product_low) == pair(gate.s1_part[0], gate.s1_part[1]));
      assert (36'(gold.s1_product_middle) == pair(gate.s1_part[2], gate.s1_part[3]));
      assert (36'(gold.s1_product_high) == pair(gate.s1_part[4], gate.s1_part[5]));
      assert (gold.s1_product_zero == gate.s1_product_zero && gold.s1_c_mantissa == gate.s1_c_mantissa);
      assert (gold.s1_align == gate.s1_align && gold.s1_c_top == gate.s1_c_top);
      assert (gold.s1_exponent_c == gate.s1_exponent_c && gold.s1_exponent_product == gate.s1_exponent_product);
      assert (gold.s1_product_sign == gate.s1_product_sign && gold.s1_c_sign == gate.s1_c_sign);
    end

    if (!CLAIM_ONLY && fill >= 3'd2) begin
      assert (gold.s2_product == gate.s2_product && gold.s2_c_window == gate.s2_c_window);
      assert (gold.s2_c_sticky == gate.s2_c_sticky && gold.s2_exponent == gate.s2_exponent);
      assert (gold.s2_product_sign == gate.s2_product_sign && gold.s2_c_sign == gate.s2_c_sign);
    end

    if (!CLAIM_ONLY && fill >= 3'd3) begin
      assert (gold.s3_magnitude == gate.s3_magnitude && gold.s3_sticky == gate.s3_sticky);
      assert (gold.s3_sign == gate.s3_sign && gold.s3_exponent == gate.s3_exponent);
    end

    if (!CLAIM_ONLY && fill >= 3'd4) begin
      assert (gold.s4_coarse == gate.s4_coarse && gold.s4_fine == gate.s4_fine);
      assert (gold.s4_sticky == gate.s4_sticky && gold.s4_sign == gate.s4_sign);
      assert (gold.s4_zero == gate.s4_zero && gold.s4_exponent == gate.s4_exponent);
    end
  end

endmodule
