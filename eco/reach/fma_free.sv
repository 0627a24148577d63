// FMA with a free result
//
// Stands in for che_fma in the index proofs. The result is a new free value at every cycle, which
// covers every operand and every rounding.
module che_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] y
);
endmodule
