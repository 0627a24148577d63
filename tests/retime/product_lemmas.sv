// Product lemmas of the retimed units. Each module states that a byte product, formed as release 1.4 forms it,
// equals the sum of the two nibble products that the current unit forms in its place, whenever both are taken
// of the same operands. The operands of the two sides are separate inputs, so that a miter can bind the byte
// side to the release copy's registers and the nibble side to the current copy's.
//
// With ASSUME = 0 the claims are assertions, and the lemma jobs of prove_retime.py prove them for all input
// values, one case for each value of the byte. The miters instantiate the same modules with ASSUME = 1, which
// takes the proved claims as assumptions at the units' own multipliers.

// Lane, low byte: an 18-bit signed operand times the unsigned low byte of a coefficient (che_lane stage 2 of
// release 1.4), against the byte's two nibbles, both unsigned.
module che_lane_low_lemma #(
  parameter bit ASSUME = 1'b0
) (
  input  logic signed [17:0] x_byte,
  input  logic [7:0]         c_byte,
  input  logic signed [17:0] x_nibble,
  input  logic [7:0]         c_nibble
);

  // As release 1.4 forms it
  logic signed [8:0] c_low;
  logic signed [26:0] product;

  assign c_low = {1'b0, c_byte};
  assign product = x_byte * c_low;

  // As the current lane forms it
  logic signed [21:0] low;
  logic signed [21:0] high;

  assign low = 22'(x_nibble * signed'({1'b0, c_nibble[3:0]}));
  assign high = 22'(x_nibble * signed'({1'b0, c_nibble[7:4]}));

  logic same;
  logic holds;

  assign same = x_byte == x_nibble && c_byte == c_nibble;
  assign holds = 34'(product) == 34'(low) + (34'(high) <<< 4);

  always_comb begin
    if (same) begin
      if (ASSUME) begin
        assume (holds);
      end else begin
        assert (holds);
      end
    end
  end

endmodule

// Lane, high byte: the same operand times the signed high byte of the coefficient, against its low nibble,
// unsigned, and its high nibble, signed.
module che_lane_high_lemma #(
  parameter bit ASSUME = 1'b0
) (
  input  logic signed [17:0] x_byte,
  input  logic [7:0]         c_byte,
  input  logic signed [17:0] x_nibble,
  input  logic [7:0]         c_nibble
);

  // As release 1.4 forms it
  logic signed [7:0] c_high;
  logic signed [25:0] product;

  assign c_high = c_byte;
  assign product = x_byte * c_high;

  // As the current lane forms it
  logic signed [21:0] low;
  logic signed [21:0] high;

  assign low = 22'(x_nibble * signed'({1'b0, c_nibble[3:0]}));
  assign high = 22'(x_nibble * signed'(c_nibble[7:4]));

  logic same;
  logic holds;

  assign same = x_byte == x_nibble && c_byte == c_nibble;
  assign holds = 34'(product) == 34'(low) + (34'(high) <<< 4);

  always_comb begin
    if (same) begin
      if (ASSUME) begin
        assume (holds);
      end else begin
        assert (holds);
      end
    end
  end

endmodule

// FMA: a 24-bit significand times one byte of the other (che_fma stage 1 of release 1.4), against the byte's
// two nibbles.
module che_fma_product_lemma #(
  parameter bit ASSUME = 1'b0
) (
  input  logic [23:0] a_byte,
  input  logic [7:0]  b_byte,
  input  logic [23:0] a_nibble,
  input  logic [7:0]  b_nibble
);

  // As release 1.4 forms it
  logic [31:0] product;

  assign product = a_byte * b_byte;

  // As the current FMA forms it
  logic [27:0] low;
  logic [27:0] high;

  assign low = 28'(a_nibble) * 28'(b_nibble[3:0]);
  assign high = 28'(a_nibble) * 28'(b_nibble[7:4]);

  logic same;
  logic holds;

  assign same = a_byte == a_nibble && b_byte == b_nibble;
  assign holds = 36'(product) == 36'(low) + (36'(high) << 4);

  always_comb begin
    if (same) begin
      if (ASSUME) begin
        assume (holds);
      end else begin
        assert (holds);
      end
    end
  end

endmodule
