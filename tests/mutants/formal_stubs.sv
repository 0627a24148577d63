// Models of the library cells under che_seq for the model checker
//
// The kernel table macro reads as a free value at every cycle, which covers any contents. The clock
// gate passes every edge: each register behind it loads only under grid_start, grid_end or the reset,
// which its enable contains, so the extra edges change nothing.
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
