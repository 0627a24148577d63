// Request spacing filter for the row factor proofs
//
// Passes a request on only if none was passed on in the GAP - 1 cycles before, counting from the last
// reset edge. che_rowfactor_hold_miter feeds the row factor unit through it, and
// che_seq_request_spacing proves that it passes every request that che_seq makes.
module che_request_gap #(
  parameter int GAP = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request_in,
  output logic request_out
);

  logic [4:0] wait_count;

  assign request_out = request_in && wait_count == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_count <= 5'd0;
    else if (request_out)
      wait_count <= 5'(GAP - 1);
    else if (wait_count != 5'd0)
      wait_count <= wait_count - 5'd1;
  end

endmodule
