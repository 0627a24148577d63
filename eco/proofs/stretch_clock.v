// Clock for the stretch harnesses

// Toggle the clock at every model step, so that no step passes without an edge
module stretch_equal_clocked (
  input rst_n_in,
  input scan_mode
);

  reg clk;

  always @($global_clock)
    clk <= !clk;

  stretch_equal u_check (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_mode(scan_mode)
  );

endmodule

module stretch_width_clocked (
  input rst_n_in
);

  reg clk;

  always @($global_clock)
    clk <= !clk;

  stretch_width u_check (
    .clk(clk),
    .rst_n_in(rst_n_in)
  );

endmodule
