// Transform twiddles
module che_twiddle #(
  parameter int LANES = 8,
  parameter int LATENCY = 4
) (
  input  logic clk,
  input  logic column,
  input  logic [2:0] stage,
  input  logic [4:0] base,
  output logic [LANES/2-1:0][31:0] twiddle
);

  localparam int BUTTERFLIES = LANES / 2;

  // Quarter wave of round(16384 cos(2 pi e / 64)), e = 0..16
  function automatic logic [15:0] cosine_quarter(input logic [4:0] index);
    case (index)
      5'd0: cosine_quarter = 16'd16384;
      5'd1: cosine_quarter = 16'd16305;
      5'd2: cosine_quarter = 16'd16069;
      5'd3: cosine_quarter = 16'd15679;
      5'd4: cosine_quarter = 16'd15137;
      5'd5: cosine_quarter = 16'd14449;
      5'd6: cosine_quarter = 16'd13623;
      5'd7: cosine_quarter = 16'd12665;
      5'd8: cosine_quarter = 16'd11585;
      5'd9: cosine_quarter = 16'd10394;
      5'd10: cosine_quarter = 16'd9102;
      5'd11: cosine_quarter = 16'd7723;
      5'd12: cosine_quarter = 16'd6270;
      5'd13: cosine_quarter = 16'd4756;
      5'd14: cosine_quarter = 16'd3196;
      5'd15: cosine_quarter = 16'd1606;
      default: cosine_quarter = 16'd0;
    endcase
  endfunction

  // Form W_64^e = cos - j sin for e = 0..31
  function automatic logic [31:0] twiddle_of(input logic [4:0] exponent);
    logic [15:0] cosine;
    logic [15:0] sine;
    if (exponent <= 5'd16) begin
      cosine = cosine_quarter(exponent);
      sine = cosine_quarter(5'd16 - exponent);
    end else begin
      cosine = -cosine_quarter(5'd0 - exponent);
      sine = cosine_quarter(exponent - 5'd16);
    end
    twiddle_of = {cosine, -sine};
  endfunction

  logic [BUTTERFLIES-1:0][4:0] exponent;
  logic [LATENCY-1:1][BUTTERFLIES-1:0][31:0] delay;

  for (genvar i = 0; i < BUTTERFLIES; i++) begin : g_butterfly
    logic [4:0] index;
    logic [4:0] masked;

    // Pick the butterfly index of this slot
    assign index = column ? base + 5'(i / 2) : base + 5'(i);

    // Clear the low stage bits
    assign masked = (index >> stage) << stage;

    always_ff @(posedge clk) begin
      exponent[i] <= column ? {masked[3:0], 1'b0} : masked;
    end

    always_ff @(posedge clk) begin
      delay[1][i] <= twiddle_of(exponent[i]);
    end
  end

  // Align with the lane inputs
  for (genvar stage_index = 2; stage_index < LATENCY; stage_index++) begin : g_delay
    always_ff @(posedge clk) begin
      delay[stage_index] <= delay[stage_index - 1];
    end
  end

  assign twiddle = delay[LATENCY-1];

endmodule
