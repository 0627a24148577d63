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

  // hand the pin straight through in scan test
  assign rst_n_out = scan_mode ? rst_n_in : logic_copy;
  assign port_rst_n_out = scan_mode ? rst_n_in : port_copy;

endmodule
