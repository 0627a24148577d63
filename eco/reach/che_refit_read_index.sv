// Read index checks for the refit unit
//
// Bound into che_refit, whose inputs are otherwise free. CHECK picks the claim of a job, and BOUND
// is the array size that the claim tests against, so that a control can tighten it. A job expects
// the GRAM_REACHED claim to fail, which shows a read past the end. The first
// cycle is a reset unless RESET_FIRST is 0. K_LIMIT is the largest k that start may carry, the
// environment that che_seq_read_env proves for the sequencer. Without the reset the claims are
// checked from the first cycle, in every state of the registers.
module che_refit_read_index #(
  parameter int CHECK = 0,
  parameter int BOUND = 12,
  parameter bit RESET_FIRST = 1,
  parameter int K_LIMIT = 11
) (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic [3:0] k,
  input logic [3:0] gram_entry,
  input logic       kernel_read,
  input logic [2:0] slot,
  input logic [2:0] next_plan_slot,
  input logic [2:0] next_decide_slot,
  input logic [3:0] k_now,
  input logic [5:0] thread_steps,
  input logic [5:0][3:0] thread_m,
  input logic       deciding_steps,
  input logic [3:0] deciding_m,
  input logic       planned_steps,
  input logic       planned_s5,
  input logic [3:0] planned_m,
  input logic [3:0] slack_index,
  input logic       idle,
  input logic       run,
  input logic [3:0] gram_cycle,
  input logic       kt_rd,
  input logic [3:0] tag_valid,
  input logic [3:0] tag_delay,
  input logic       kernel_pair_valid,
  input logic       piece_valid,
  input logic       product_valid,
  input logic       gram_sum_valid,
  input logic [3:0] convert_valid
);

  localparam int GRAM_READ = 1;
  localparam int GRAM_REACHED = 2;
  localparam int DECIDE_SLOT = 3;
  localparam int PLAN_SLOT = 4;
  localparam int KEEP_SLOT = 5;
  localparam int LROW_S5 = 6;
  localparam int SLACK = 7;
  localparam int GRAM_TAINT = 8;

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // Take the reset first and k within the atom count
  always_comb begin
    if (!started && RESET_FIRST)
      assume (!rst_n);
    if (start)
      assume (k <= 4'(K_LIMIT));
  end

  // Mark the Gram pipeline stages that hold data from a read past the end of the position banks.
  // Each mark follows its stage register in che_refit: the difference, the table address and
  // point, the kernel pair, the byte products, the exact products, the Gram entry and the four
  // stages of the conversion.
  logic taint_delta = 1'b0;
  logic taint_address = 1'b0;
  logic [3:0] taint_point = '0;
  logic taint_angle = 1'b0;
  logic taint_delay = 1'b0;
  logic taint_pieces = 1'b0;
  logic taint_products = 1'b0;
  logic taint_gram = 1'b0;
  logic [3:0] taint_convert = '0;

  always_ff @(posedge clk) begin
    taint_delta <= gram_entry >= 4'(BOUND);
    taint_address <= taint_delta;
    taint_point <= {taint_point[2:0], taint_delta};
    if (tag_valid[3] && !tag_delay[3])
      taint_angle <= taint_point[3];
    taint_delay <= taint_point[3];
    taint_pieces <= taint_angle || taint_delay;
    taint_products <= taint_pieces;
    taint_gram <= !idle && taint_products;
    taint_convert <= {taint_convert[2:0], taint_gram};
  end

  // Lemmas that make the claims inductive, a thread in step 1 or 5 being short of k_now
  always_comb begin
    if (started || !RESET_FIRST) begin
      if (CHECK == GRAM_READ || CHECK == GRAM_REACHED || CHECK == LROW_S5 || CHECK == GRAM_TAINT)
        assert (k_now <= 4'(K_LIMIT));
      if (CHECK == GRAM_REACHED)
        assert (gram_entry <= k_now + 4'd1);
      if (CHECK == LROW_S5) begin
        for (int t = 0; t < 6; t++)
          if (thread_steps[t])
            assert (thread_m[t] < k_now);
        if (deciding_steps)
          assert (deciding_m < k_now);
        if (planned_steps)
          assert (planned_m < k_now);
      end
    end
  end

  always_comb begin
    if ((started || !RESET_FIRST) && CHECK == GRAM_TAINT) begin
      for (int i = 0; i < 4; i++) begin
        if (tag_valid[i])
          assert (!taint_point[i]);
        if (convert_valid[i])
          assert (!taint_convert[i]);
      end
      if (kernel_pair_valid)
        assert (!taint_angle && !taint_delay);
      if (piece_valid)
        assert (!taint_pieces);
      if (product_valid)
        assert (!taint_products);
      if (gram_sum_valid)
        assert (!taint_gram);
      assert (!taint_angle);
      if (run && gram_cycle == 4'd0)
        assert (!taint_gram);
      for (int i = 0; i < 4; i++)
        if (run && gram_cycle == 4'(i + 1))
          assert (!taint_convert[i]);
    end
  end

  // Claims
  always_comb begin
    if (started || !RESET_FIRST) begin
      if ((CHECK == GRAM_READ || CHECK == GRAM_TAINT) && kernel_read)
        assert (gram_entry < 4'(BOUND));
      if (CHECK == GRAM_REACHED)
        assert (gram_entry < 4'(BOUND));
      if (CHECK == DECIDE_SLOT)
        assert (next_decide_slot < 3'(BOUND));
      if (CHECK == PLAN_SLOT)
        assert (next_plan_slot < 3'(BOUND));
      if (CHECK == KEEP_SLOT)
        assert (slot < 3'(BOUND));
      if (CHECK == LROW_S5 && planned_s5)
        assert (planned_m < 4'(BOUND));
      if (CHECK == SLACK)
        assert (slack_index < 4'(BOUND));
      if (CHECK == GRAM_TAINT) begin
        if (kt_rd)
          assert (!taint_address);
        if (convert_valid[3] || (run && gram_cycle == 4'd4))
          assert (!taint_convert[3]);
      end
    end
  end

endmodule
