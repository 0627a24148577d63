// Library cell models for the read proofs
//
// Each SRAM macro reads as a free value at every cycle, which covers any contents. The clock gate
// passes every edge. The proof script rewrites each register behind a gate in che_refit to load on
// the main clock under the gate's enable, so the extra edges reach no register there.
module fakeram7_128x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [6:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
