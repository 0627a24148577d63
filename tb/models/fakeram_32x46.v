// Model of fakeram_32x46
module fakeram_32x46 (
  input clk,
  output reg [45:0] rd_out,
  input we_in,
  input ce_in,
  input [4:0] addr_in,
  input [45:0] wd_in
);

  reg [45:0] memory [0:31];

  // read the old word, then write it
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
