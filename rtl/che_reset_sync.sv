// Reset synchronizer
module che_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic port_rst_n_out
);

  logic [1:0] stage;
  logic logic_copy;
  logic port_copy;

  // sample the pin through two stages, assertion and release alike
  always_ff @(posedge clk)
    stage <= {stage[0], rst_n_in};

  // Load the logic's copy and the port gates' copy from the same stage, so that the
  // ports and every register enter and leave reset at one edge.
  always_ff @(posedge clk) begin
    logic_copy <= stage[1];
    port_copy <= stage[1];
  end

  // Hand the pin straight through in scan test. Each select is an instantiated AND-OR cell,
  // because synthesis may add a consensus term that passes the pin whatever scan_mode holds.
  logic scan_mode_n;
  assign scan_mode_n = !scan_mode;

  AO22x1_ASAP7_75t_L u_logic_select (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(scan_mode_n),
    .B2(logic_copy),
    .Y(rst_n_out)
  );

  AO22x1_ASAP7_75t_L u_port_select (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(scan_mode_n),
    .B2(port_copy),
    .Y(port_rst_n_out)
  );

endmodule
