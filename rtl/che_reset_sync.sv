// Reset synchronizer
module che_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // hand the pin straight through in scan test
  assign rst_n_out = scan_mode ? rst_n_in : stage[1];

endmodule
