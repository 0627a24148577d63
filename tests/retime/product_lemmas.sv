// Byte and nibble product lemmas

// Lane low byte
module che_lane_low_lemma #(
  parameter bit ASSUME = 1'b0
) (
  input  logic signed [17:0] x_byte,
  input  logic [7:0]         c_byte,
  input  logic signed [17:0] x_nibble,
  input  logic [7:0]         c_nibble
);

  // Form the release 1.4 product
  logic signed [8:0] c_low;
  logic signed [26:0] product;

  assign c_low = {1'b0, c_byte};
  assign product = x_byte * c_low;

  // Form the current nibble parts
  logic signed [21:0] low;
  logic signed [21:0] high;

  assign low = 22'(x_nibble * signed'({1'b0, c_nibble[3:0]}));
  assign high = 22'(x_nibble * signed'({1'b0, c_nibble[7:4]}));

  // Compare where the operands agree
  // The byte and nibble sides take separate operands so that a miter can bind them to its two copies. The
  // lemma jobs prove the claim with ASSUME 0, and the miters take it as an assumption with ASSUME 1.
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

// Lane high byte
module che_lane_high_lemma #(
  parameter bit ASSUME = 1'b0
) (
  input  logic signed [17:0] x_byte,
  input  logic [7:0]         c_byte,
  input  logic signed [17:0] x_nibble,
  input  logic [7:0]         c_nibble
);

  // Form the release 1.4 product
  logic signed [7:0] c_high;
  logic signed [25:0] product;

  assign c_high = c_byte;
  assign product = x_byte * c_high;

  // Form the current nibble parts
  logic signed [21:0] low;
  logic signed [21:0] high;

  assign low = 22'(x_nibble * signed'({1'b0, c_nibble[3:0]}));
  assign high = 22'(x_nibble * signed'(c_nibble[7:4]));

  // Compare where the operands agree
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

// FMA significand byte
module che_fma_product_lemma #(
  parameter bit ASSUME = 1'b0
) (
  input  logic [23:0] a_byte,
  input  logic [7:0]  b_byte,
  input  logic [23:0] a_nibble,
  input  logic [7:0]  b_nibble
);

  // Form the release 1.4 product
  logic [31:0] product;

  assign product = a_byte * b_byte;

  // Form the current nibble parts
  logic [27:0] low;
  logic [27:0] high;

  assign low = 28'(a_nibble) * 28'(b_nibble[3:0]);
  assign high = 28'(a_nibble) * 28'(b_nibble[7:4]);

  // Compare where the operands agree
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
