// Binary32 to fixed point conversion
module che_float2fix #(
  parameter int FRACTION = 15,
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic [31:0]             x,
  output logic signed [WIDTH-1:0] y
);

  localparam logic signed [WIDTH-1:0] LARGEST = {1'b0, {(WIDTH-1){1'b1}}};
  localparam logic signed [WIDTH-1:0] SMALLEST = {1'b1, {(WIDTH-1){1'b0}}};

  // Shift the significand right so that bits 49:26 hold the integer part
  logic signed [9:0] right_shift;
  logic [4:0]        shift;

  assign right_shift = 10'sd150 - 10'(FRACTION) - $signed({2'b00, x[30:23]});
  assign shift = (right_shift > 10'sd26) ? 5'd26 : right_shift[4:0];

  logic [49:0] shifted;
  logic        sign;
  logic        zero;
  logic        huge;

  always_ff @(posedge clk) begin
    shifted <= {1'b1, x[22:0], 26'd0} >> shift;
    sign <= x[31];
    zero <= (x[30:23] == 8'd0);
    huge <= (right_shift <= 10'sd0);
  end

  // Round to nearest even and saturate
  logic        round_up;
  logic [24:0] rounded;
  logic        too_large;

  assign round_up = shifted[25] & ((|shifted[24:0]) | shifted[26]);
  assign rounded = {1'b0, shifted[49:26]} + {24'd0, round_up};
  assign too_large = huge || (rounded >= 25'(1) << (WIDTH - 1));

  always_comb begin
    if (zero) begin
      y = '0;
    end else if (too_large) begin
      y = sign ? SMALLEST : LARGEST;
    end else if (sign) begin
      y = -$signed(rounded[WIDTH-1:0]);
    end else begin
      y = $signed(rounded[WIDTH-1:0]);
    end
  end

endmodule
