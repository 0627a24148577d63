// Butterfly and kernel lane
module che_lane #(
  parameter bit ODD = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,
  input  logic [1:0] op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] coef,
  input  logic [35:0] factor,
  output logic [31:0] y,
  output logic [31:0] power,
  output logic signed [34:0] product_re,
  output logic signed [34:0] product_im
);

  localparam logic [1:0] OP_TRANSFORM = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_CORRELATE = 2'd2;

  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -21'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // Round a 35-bit product half to even at bit 15
  function automatic logic signed [19:0] round15(input logic signed [34:0] value);
    logic up;
    up = value[14] & (value[15] | (|value[13:0]));
    round15 = signed'(value[34:15]) + 20'(up);
  endfunction

  // Subtract the rounded product from a point component in one adder
  function automatic logic [15:0] subtract_round15(input logic signed [15:0] point, input logic signed [34:0] value);
    logic up;
    logic signed [20:0] difference;
    up = value[14] & (value[15] | (|value[13:0]));
    difference = 21'(point) + ~21'(signed'(value[34:15])) + 21'(!up);
    subtract_round15 = saturate16(difference);
  endfunction

  function automatic logic [15:0] half_round(input logic signed [16:0] value);
    logic up;
    logic signed [20:0] rounded;
    up = value[0] & value[1];
    rounded = 21'(signed'(value[16:1])) + 21'(up);
    half_round = saturate16(rounded);
  endfunction

  // Stop the lane clock while no point is in flight
  logic lane_clk;

  che_clock_gate u_clock_gate (
    .clk(clk),
    .en(active | !rst_n),
    .test_en(scan_en),
    .gclk(lane_clk)
  );

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = a[31:16];
  assign a_im = a[15:0];
  assign b_re = b[31:16];
  assign b_im = b[15:0];

  // Select the operands
  logic [1:0] op1;
  logic [31:0] point1;
  logic signed [16:0] sum1_re;
  logic signed [16:0] sum1_im;
  logic signed [17:0] x1_re;
  logic signed [17:0] x1_im;
  logic signed [15:0] c1_re;
  logic signed [15:0] c1_im;

  always_ff @(posedge lane_clk) begin
    op1 <= op;
    point1 <= a;
    sum1_re <= 17'(a_re) + 17'(b_re);
    sum1_im <= 17'(a_im) + 17'(b_im);
    c1_re <= coef[31:16];
    c1_im <= coef[15:0];
    case (op)
      OP_UPDATE: begin
        x1_re <= factor[35:18];
        x1_im <= factor[17:0];
      end
      OP_TRANSFORM: begin
        x1_re <= 18'(a_re) - 18'(b_re);
        x1_im <= 18'(a_im) - 18'(b_im);
      end
      default: begin
        x1_re <= 18'(a_re);
        x1_im <= 18'(a_im);
      end
    endcase
  end

  // Form the partial products, each coefficient split into four nibbles, the top one signed. A nibble product
  // is shallow enough for 625 ps; the join below sums the four parts.
  logic [1:0] op2;
  logic [31:0] point2;
  logic signed [16:0] sum2_re;
  logic signed [16:0] sum2_im;
  logic signed [21:0] part_rr [4];
  logic signed [21:0] part_ii [4];
  logic signed [21:0] part_ri [4];
  logic signed [21:0] part_ir [4];

  always_ff @(posedge lane_clk) begin
    op2 <= op1;
    point2 <= point1;
    sum2_re <= sum1_re;
    sum2_im <= sum1_im;
    for (int k = 0; k < 3; k++) begin
      part_rr[k] <= 22'(x1_re * signed'({1'b0, c1_re[4*k +: 4]}));
      part_ii[k] <= 22'(x1_im * signed'({1'b0, c1_im[4*k +: 4]}));
      part_ri[k] <= 22'(x1_re * signed'({1'b0, c1_im[4*k +: 4]}));
      part_ir[k] <= 22'(x1_im * signed'({1'b0, c1_re[4*k +: 4]}));
    end
    part_rr[3] <= 22'(x1_re * signed'(c1_re[15:12]));
    part_ii[3] <= 22'(x1_im * signed'(c1_im[15:12]));
    part_ri[3] <= 22'(x1_re * signed'(c1_im[15:12]));
    part_ir[3] <= 22'(x1_im * signed'(c1_re[15:12]));
  end

  // Join the four parts of each product
  logic [1:0] op3;
  logic [31:0] point3;
  logic signed [16:0] sum3_re;
  logic signed [16:0] sum3_im;
  logic signed [33:0] product_rr;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_ri;
  logic signed [33:0] product_ir;

  function automatic logic signed [33:0] join4(input logic signed [21:0] part [4]);
    join4 = 34'(part[0]) + (34'(part[1]) <<< 4) + (34'(part[2]) <<< 8) + (34'(part[3]) <<< 12);
  endfunction

  always_ff @(posedge lane_clk) begin
    op3 <= op2;
    point3 <= point2;
    sum3_re <= sum2_re;
    sum3_im <= sum2_im;
    product_rr <= join4(part_rr);
    product_ii <= join4(part_ii);
    product_ri <= join4(part_ri);
    product_ir <= join4(part_ir);
  end

  // Add the complex parts, with the coefficient conjugated for a correlation
  logic [1:0] op4;
  logic [31:0] point4;
  logic signed [16:0] sum4_re;
  logic signed [16:0] sum4_im;

  always_ff @(posedge lane_clk) begin
    op4 <= op3;
    point4 <= point3;
    sum4_re <= sum3_re;
    sum4_im <= sum3_im;
    if (op3 == OP_CORRELATE) begin
      product_re <= 35'(product_rr) + 35'(product_ii);
      product_im <= 35'(product_ir) - 35'(product_ri);
    end else begin
      product_re <= 35'(product_rr) - 35'(product_ii);
      product_im <= 35'(product_ri) + 35'(product_ir);
    end
  end

  // Round and saturate
  always_ff @(posedge lane_clk) begin
    case (op4)
      OP_TRANSFORM: begin
        if (ODD) begin
          y <= {saturate16(21'(round15(product_re))), saturate16(21'(round15(product_im)))};
        end else begin
          y <= {half_round(sum4_re), half_round(sum4_im)};
        end
      end
      OP_UPDATE: begin
        y <= {subtract_round15(point4[31:16], product_re), subtract_round15(point4[15:0], product_im)};
      end
      default: begin
        y <= point4;
      end
    endcase
  end

  // Squared magnitude for the peak search
  // Split each square into byte products, because a 16-bit square and the sum do not fit one cycle together.
  logic signed [7:0] high_re;
  logic signed [7:0] high_im;
  logic [7:0] low_re;
  logic [7:0] low_im;
  logic [15:0] square_high_re;
  logic [15:0] square_high_im;
  logic signed [16:0] cross_re;
  logic signed [16:0] cross_im;
  logic [15:0] square_low_re;
  logic [15:0] square_low_im;

  assign high_re = y[31:24];
  assign low_re = y[23:16];
  assign high_im = y[15:8];
  assign low_im = y[7:0];

  // Form the byte products
  always_ff @(posedge lane_clk) begin
    square_high_re <= 16'(high_re * high_re);
    square_high_im <= 16'(high_im * high_im);
    cross_re <= high_re * signed'({1'b0, low_re});
    cross_im <= high_im * signed'({1'b0, low_im});
    square_low_re <= low_re * low_re;
    square_low_im <= low_im * low_im;
  end

  // Sum both squares
  logic signed [33:0] power_sum;

  assign power_sum = 34'(signed'({1'b0, square_high_re}) <<< 16) + 34'(signed'({1'b0, square_high_im}) <<< 16)
                   + (34'(cross_re) <<< 9) + (34'(cross_im) <<< 9)
                   + 34'(signed'({1'b0, square_low_re})) + 34'(signed'({1'b0, square_low_im}));

  always_ff @(posedge lane_clk) begin
    power <= power_sum[31:0];
  end

endmodule
