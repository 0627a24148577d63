// Row factor unit against its patched copy, for a model checker
//
// Both copies take the same inputs, all free. In copy a, the frozen unit, the proof script turns
// each read past the end of rounded_re, rounded_im and ka_row_value into a new free value at every
// cycle. Copy b is che_rowfactor_patched, which reads zero there. Both copies start in the same
// state, which is otherwise free, and the first cycle is a reset. The claim is that factor,
// corr_re, corr_im and busy are equal at every cycle after the first. The other assertions make
// the claim inductive: a factor pass never runs past row SLOTS - 1, every register is equal
// except the multiplier stages, and those are equal whenever the valid bit of their stage is set.
module che_rowfactor_read_miter #(
  parameter int LANES = 4,
  parameter bit INVARIANTS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ka_request,
  input  logic ka_correlate,
  input  logic [4:0] ka_row,
  input  logic [4:0] ka_index,
  input  logic [35:0] ka_dq,
  input  logic [127:0] kt_word,
  input  logic factor_advance,
  input  logic corr_clear,
  input  logic corr_valid,
  input  logic corr_first,
  input  logic corr_last,
  input  logic signed [LANES-1:0][34:0] product_re,
  input  logic signed [LANES-1:0][34:0] product_im
);

  localparam int SLOTS = LANES / 2;

  logic [LANES/2-1:0][35:0] factor_a, factor_b;
  logic signed [47:0] corr_re_a, corr_re_b, corr_im_a, corr_im_b;
  logic busy_a, busy_b;

  che_rowfactor #(.LANES(LANES)) a (
    .clk, .rst_n, .ka_request, .ka_correlate, .ka_row, .ka_index, .ka_dq, .kt_word,
    .factor_advance, .factor(factor_a), .corr_clear, .corr_valid, .corr_first, .corr_last,
    .product_re, .product_im, .corr_re(corr_re_a), .corr_im(corr_im_a), .busy(busy_a)
  );

  che_rowfactor_patched #(.LANES(LANES)) b (
    .clk, .rst_n, .ka_request, .ka_correlate, .ka_row, .ka_index, .ka_dq, .kt_word,
    .factor_advance, .factor(factor_b), .corr_clear, .corr_valid, .corr_first, .corr_last,
    .product_re, .product_im, .corr_re(corr_re_b), .corr_im(corr_im_b), .busy(busy_b)
  );

  // Start both copies in the same state, with a reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  logic same_control;
  logic same_data;

  assign same_control =
      a.request_delay == b.request_delay && a.correlate_delay == b.correlate_delay &&
      a.job_row == b.job_row && a.job_index == b.job_index && a.job_dq == b.job_dq &&
      a.ka_row_value == b.ka_row_value && a.dq_hold == b.dq_hold &&
      a.sum_valid == b.sum_valid && a.sum_first == b.sum_first && a.sum_last == b.sum_last &&
      a.row_re == b.row_re && a.row_im == b.row_im && a.rows_done == b.rows_done &&
      a.rounded_re == b.rounded_re && a.rounded_im == b.rounded_im &&
      a.up_re == b.up_re && a.up_im == b.up_im &&
      a.round_carry == b.round_carry && a.rounded_ready == b.rounded_ready &&
      a.step_active == b.step_active && a.step_correlate == b.step_correlate && a.step == b.step &&
      a.m1_valid == b.m1_valid && a.m1_correlate == b.m1_correlate && a.m1_high == b.m1_high &&
      a.m1_row == b.m1_row && a.m1_x_re == b.m1_x_re && a.m1_x_im == b.m1_x_im &&
      a.m2_valid == b.m2_valid && a.m2_correlate == b.m2_correlate && a.m2_high == b.m2_high &&
      a.m2_row == b.m2_row &&
      a.m3_valid == b.m3_valid && a.m3_correlate == b.m3_correlate && a.m3_high == b.m3_high &&
      a.m3_row == b.m3_row &&
      a.m4_valid == b.m4_valid && a.m4_correlate == b.m4_correlate && a.m4_high == b.m4_high &&
      a.m4_row == b.m4_row &&
      a.factor_next == b.factor_next && a.addend_valid == b.addend_valid &&
      a.corr_re == b.corr_re && a.corr_im == b.corr_im && a.factor == b.factor;

  assign same_data =
      a.m1_y_re == b.m1_y_re && a.m1_y_im == b.m1_y_im &&
      a.low_rr == b.low_rr && a.low_ii == b.low_ii && a.low_ri == b.low_ri && a.low_ir == b.low_ir &&
      a.high_rr == b.high_rr && a.high_ii == b.high_ii && a.high_ri == b.high_ri && a.high_ir == b.high_ir &&
      a.product_rr == b.product_rr && a.product_ii == b.product_ii &&
      a.product_ri == b.product_ri && a.product_ir == b.product_ir &&
      a.m4_re == b.m4_re && a.m4_im == b.m4_im && a.addend_re == b.addend_re && a.addend_im == b.addend_im;

  always_comb begin
    if (!started) begin
      assume (same_control && same_data);
      assume (!rst_n);
    end
  end

  // Claim on the ports of the unit
  always_comb begin
    if (started) begin
      assert (factor_a == factor_b);
      assert (corr_re_a == corr_re_b);
      assert (corr_im_a == corr_im_b);
      assert (busy_a == busy_b);
    end
  end

  // Invariants, left out by a control
  always_comb begin
    if (INVARIANTS && started) begin
      if (a.step_active && !a.step_correlate)
        assert (a.step < 2'(SLOTS));
      assert (same_control);
      if (a.m1_valid)
        assert (a.m1_y_re == b.m1_y_re && a.m1_y_im == b.m1_y_im);
      if (a.m2_valid)
        assert (a.low_rr == b.low_rr && a.low_ii == b.low_ii && a.low_ri == b.low_ri &&
                a.low_ir == b.low_ir && a.high_rr == b.high_rr && a.high_ii == b.high_ii &&
                a.high_ri == b.high_ri && a.high_ir == b.high_ir);
      if (a.m3_valid)
        assert (a.product_rr == b.product_rr && a.product_ii == b.product_ii &&
                a.product_ri == b.product_ri && a.product_ir == b.product_ir);
      if (a.m4_valid)
        assert (a.m4_re == b.m4_re && a.m4_im == b.m4_im);
      if (a.addend_valid)
        assert (a.addend_re == b.addend_re && a.addend_im == b.addend_im);
    end
  end

endmodule
