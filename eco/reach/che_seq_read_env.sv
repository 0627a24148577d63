// Refit environment of the sequencer for the read proofs
//
// Bound into che_seq, whose inputs are otherwise free. The first cycle is a reset unless
// RESET_FIRST is 0. CHECK 1 claims that every refit start carries k within K_LIMIT. CHECK 2 claims
// that while the refit runs, the kernel table takes no sweep or row factor read, so the table
// address from the refit is used only with the refit's own read strobe.
module che_seq_read_env #(
  parameter int CHECK = 1,
  parameter bit RESET_FIRST = 1,
  parameter int K_LIMIT = 11
) (
  input logic       clk,
  input logic       rst_n,
  input logic       rf_start,
  input logic [3:0] rf_k,
  input logic       refit_running,
  input logic       kw_write,
  input logic       issue_delay_read,
  input logic       ka_request
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      if (RESET_FIRST)
        assume (!rst_n);
    end else begin
      if (CHECK == 1 && rf_start)
        assert (rf_k <= 4'(K_LIMIT));
      if (CHECK == 2 && refit_running && !kw_write)
        assert (!issue_delay_read && !ka_request);
    end
  end

endmodule
