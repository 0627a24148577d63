// SRAM wrapper 128x64
module che_sram_128x64 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro's clock runs only in cycles that access it. The macro does nothing on an edge with ce low,
  // so gating its clock with ce keeps every read and write, and saves the clock pin's energy in idle cycles.
  // The test enable is held low: in shift mode too, an edge with ce low does nothing.
  logic macro_clk;

  che_clock_gate u_clock_gate (
    .clk(clk),
    .en(ce),
    .test_en(1'b0),
    .gclk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
