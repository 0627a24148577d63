// Row index witness for the row factor unit
//
// Bound into che_rowfactor, whose inputs are otherwise free. The first cycle is a reset. ACTIVE
// set asks for a row past the end while a factor pass runs, which a control expects never to see.
module che_rowfactor_read_index #(
  parameter int SLOTS = 2,
  parameter int STEP_BITS = 2,
  parameter bit ACTIVE = 0
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 step_active,
  input logic                 step_correlate,
  input logic [STEP_BITS-1:0] step_row
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    else if (!ACTIVE || (step_active && !step_correlate))
      cover (step_row >= STEP_BITS'(SLOTS));
  end

endmodule
