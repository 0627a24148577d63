// Clock for the ring reset harness

// Toggle ring_clk at every model step. core_clk is a free input, so its edges may come at
// any step, with or without a ring_clk edge.
module ring_pair_clocked (
  input core_clk,
  input ring_rst_n,
  input core_rst_n,
  input scan_mode,
  input scan_en,
  input ring_in_valid,
  input ring_in_start,
  input [15:0] ring_in_data,
  input kw_done,
  input [142:0] status
);

  reg ring_clk;

  always @($global_clock)
    ring_clk <= !ring_clk;

  ring_pair u_check (
    .ring_clk(ring_clk),
    .core_clk(core_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .kw_done(kw_done),
    .status(status)
  );

endmodule
