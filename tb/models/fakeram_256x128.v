// Model of fakeram_256x128
module fakeram_256x128 (
  input clk,
  output reg [127:0] rd_out,
  input we_in,
  input ce_in,
  input [7:0] addr_in,
  input [127:0] wd_in
);

  reg [127:0] memory [0:255];

  // read the old word, then write it
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
