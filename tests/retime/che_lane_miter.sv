// Lane two-copy miter
module che_lane_miter #(
  parameter bit ODD = 1'b0,
  parameter bit CLAIM_ONLY = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,
  input  logic [1:0] op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] coef,
  input  logic [35:0] factor
);

  logic [31:0] y_gold, y_gate, power_gold, power_gate;
  logic signed [34:0] product_re_gold, product_re_gate, product_im_gold, product_im_gate;

  // Release 1.4 and current copies
  che_lane_release #(.ODD(ODD)) gold (
    .clk, .rst_n, .scan_en, .active, .op, .a, .b, .coef, .factor,
    .y(y_gold), .power(power_gold), .product_re(product_re_gold), .product_im(product_im_gold)
  );

  che_lane #(.ODD(ODD)) gate (
    .clk, .rst_n, .scan_en, .active, .op, .a, .b, .coef, .factor,
    .y(y_gate), .power(power_gate), .product_re(product_re_gate), .product_im(product_im_gate)
  );

  // Count gated edges up to 7
  // An edge of clk counts only where the enable was high in the step before, when clk was low and the gate
  // latches were open. Both copies load at exactly these edges, so stage s has filled once fill reaches s.
  logic [2:0] fill = 3'd0;

  always_ff @(posedge clk) begin
    if ((active | !rst_n | scan_en) && fill != 3'd7) begin
      fill <= fill + 3'd1;
    end
  end

  // Compare the ports
  always_comb begin
    if (fill >= 3'd4) begin
      assert (product_re_gold == product_re_gate);
      assert (product_im_gold == product_im_gate);
    end
    if (fill >= 3'd5) begin
      assert (y_gold == y_gate);
    end
    if (fill >= 3'd7) begin
      assert (power_gold == power_gate);
    end
  end

  // Assume the product lemmas
  // The lemma jobs prove these for all operands. Each lemma forms its products with the lane's own expressions
  // so that they merge with the copies' multipliers, and the script counts the multipliers after the merge.
  che_lane_low_lemma #(.ASSUME(1'b1)) u_low_rr (
    .x_byte(gold.x1_re), .c_byte(gold.c1_re[7:0]), .x_nibble(gate.x1_re), .c_nibble(gate.c1_re[7:0])
  );
  che_lane_high_lemma #(.ASSUME(1'b1)) u_high_rr (
    .x_byte(gold.x1_re), .c_byte(gold.c1_re[15:8]), .x_nibble(gate.x1_re), .c_nibble(gate.c1_re[15:8])
  );
  che_lane_low_lemma #(.ASSUME(1'b1)) u_low_ii (
    .x_byte(gold.x1_im), .c_byte(gold.c1_im[7:0]), .x_nibble(gate.x1_im), .c_nibble(gate.c1_im[7:0])
  );
  che_lane_high_lemma #(.ASSUME(1'b1)) u_high_ii (
    .x_byte(gold.x1_im), .c_byte(gold.c1_im[15:8]), .x_nibble(gate.x1_im), .c_nibble(gate.c1_im[15:8])
  );
  che_lane_low_lemma #(.ASSUME(1'b1)) u_low_ri (
    .x_byte(gold.x1_re), .c_byte(gold.c1_im[7:0]), .x_nibble(gate.x1_re), .c_nibble(gate.c1_im[7:0])
  );
  che_lane_high_lemma #(.ASSUME(1'b1)) u_high_ri (
    .x_byte(gold.x1_re), .c_byte(gold.c1_im[15:8]), .x_nibble(gate.x1_re), .c_nibble(gate.c1_im[15:8])
  );
  che_lane_low_lemma #(.ASSUME(1'b1)) u_low_ir (
    .x_byte(gold.x1_im), .c_byte(gold.c1_re[7:0]), .x_nibble(gate.x1_im), .c_nibble(gate.c1_re[7:0])
  );
  che_lane_high_lemma #(.ASSUME(1'b1)) u_high_ir (
    .x_byte(gold.x1_im), .c_byte(gold.c1_re[15:8]), .x_nibble(gate.x1_im), .c_nibble(gate.c1_re[15:8])
  );

  // Add two nibble parts
  function automatic logic signed [33:0] pair(input logic signed [21:0] low, input logic signed [21:0] high);
    pair = 34'(low) + (34'(high) <<< 4);
  endfunction

  // Check the stage invariants
  // These are assertions, so they are proved and not assumed. The controls leave them out with CLAIM_ONLY,
  // because their difference must show at a port.
  always_comb begin
    if (!CLAIM_ONLY && fill >= 3'd1) begin
      assert (gold.op1 == gate.op1 && gold.point1 == gate.point1);
      assert (gold.sum1_re == gate.sum1_re && gold.sum1_im == gate.sum1_im);
      assert (gold.c1_re == gate.c1_re && gold.c1_im == gate.c1_im);
      assert (gold.x1_re == gate.x1_re && gold.x1_im == gate.x1_im);
    end

    // Sum the nibble parts of stage 2
    if (!CLAIM_ONLY && fill >= 3'd2) begin
      assert (gold.op2 == gate.op2 && gold.point2 == gate.point2);
      assert (gold.sum2_re == gate.sum2_re && gold.sum2_im == gate.sum2_im);
      assert (34'(gold.low_rr) == pair(gate.part_rr[0], gate.part_rr[1]));
      assert (34'(gold.low_ii) == pair(gate.part_ii[0], gate.part_ii[1]));
      assert (34'(gold.low_ri) == pair(gate.part_ri[0], gate.part_ri[1]));
      assert (34'(gold.low_ir) == pair(gate.part_ir[0], gate.part_ir[1]));
      assert (34'(gold.high_rr) == pair(gate.part_rr[2], gate.part_rr[3]));
      assert (34'(gold.high_ii) == pair(gate.part_ii[2], gate.part_ii[3]));
      assert (34'(gold.high_ri) == pair(gate.part_ri[2], gate.part_ri[3]));
      assert (34'(gold.high_ir) == pair(gate.part_ir[2], gate.part_ir[3]));
    end

    if (!CLAIM_ONLY && fill >= 3'd3) begin
      assert (gold.op3 == gate.op3 && gold.point3 == gate.point3);
      assert (gold.sum3_re == gate.sum3_re && gold.sum3_im == gate.sum3_im);
      assert (gold.product_rr == gate.product_rr && gold.product_ii == gate.product_ii);
      assert (gold.product_ri == gate.product_ri && gold.product_ir == gate.product_ir);
    end

    if (!CLAIM_ONLY && fill >= 3'd4) begin
      assert (gold.op4 == gate.op4 && gold.point4 == gate.point4);
      assert (gold.sum4_re == gate.sum4_re && gold.sum4_im == gate.sum4_im);
    end

    if (!CLAIM_ONLY && fill >= 3'd6) begin
      assert (gold.square_high_re == gate.square_high_re && gold.square_high_im == gate.square_high_im);
      assert (gold.square_low_re == gate.square_low_re && gold.square_low_im == gate.square_low_im);
      assert (gold.cross_re == gate.cross_re && gold.cross_im == gate.cross_im);
    end
  end

endmodule
