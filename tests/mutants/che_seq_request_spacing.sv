// Spacing of the row factor requests that the sequencer makes, for a model checker
//
// Bound into che_seq, whose inputs are otherwise free. The first cycle is a reset unless RESET_FIRST
// is 0, which a control uses. The claim is that che_request_gap, as che_rowfactor_hold_miter uses it,
// passes on every request that che_seq makes to the row factor unit, in every cycle, reset or not.
module che_seq_request_spacing #(
  parameter int GAP = 4,
  parameter bit RESET_FIRST = 1
) (
  input logic clk,
  input logic rst_n,
  input logic ka_request
);

  logic started = 1'b0;
  logic passed;

  always_ff @(posedge clk) started <= 1'b1;

  che_request_gap #(.GAP(GAP)) u_gap (.clk, .rst_n, .request_in(ka_request), .request_out(passed));

  always_comb begin
    if (!started) begin
      if (RESET_FIRST)
        assume (!rst_n);
    end else if (ka_request) begin
      assert (passed);
    end
  end

endmodule
