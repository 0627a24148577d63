// Row factor and correlation sums
module che_rowfactor #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic ka_request,
  input  logic ka_correlate,
  input  logic [4:0] ka_row,
  input  logic [4:0] ka_index,
  input  logic [35:0] ka_dq,
  input  logic [127:0] kt_word,

  input  logic factor_advance,
  output logic [LANES/2-1:0][35:0] factor,

  input  logic corr_clear,
  input  logic corr_valid,
  input  logic corr_first,
  input  logic corr_last,
  input  logic signed [LANES-1:0][34:0] product_re,
  input  logic signed [LANES-1:0][34:0] product_im,
  output logic signed [47:0] corr_re,
  output logic signed [47:0] corr_im,
  output logic busy
);

  localparam int SLOTS = LANES / 2;
  localparam int KT_RD_LAT = che_pkg::KT_RD_LAT;

  function automatic logic [1:0] reverse2(input logic [1:0] value);
    reverse2 = {value[0], value[1]};
  endfunction

  function automatic logic [2:0] reverse3(input logic [2:0] value);
    reverse3 = {value[0], value[1], value[2]};
  endfunction

  // Track the kernel read until its word arrives
  logic [KT_RD_LAT:1] request_delay;
  logic [KT_RD_LAT:1] correlate_delay;
  logic [4:0] job_row;
  logic [4:0] job_index;
  logic [35:0] job_dq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[KT_RD_LAT-1:1], ka_request};
    end
  end

  always_ff @(posedge clk) begin
    correlate_delay <= {correlate_delay[KT_RD_LAT-1:1], ka_correlate};
    if (ka_request) begin
      job_row <= ka_row;
      job_index <= ka_index;
      job_dq <= ka_dq;
    end
  end

  // Angle kernel of each row in the group
  logic [SLOTS-1:0][31:0] ka_row_value;
  logic [35:0] dq_hold;
  logic borrow;

  assign borrow = reverse3(job_row[4:2]) < job_index[2:0];

  always_ff @(posedge clk) begin
    if (request_delay[KT_RD_LAT]) begin
      dq_hold <= job_dq;
      for (int i = 0; i < SLOTS; i++) begin
        logic [4:0] row;
        logic [1:0] point;
        row = job_row + 5'(i);
        point = reverse2(row[1:0]) - job_index[4:3] - 2'(borrow);
        ka_row_value[i] <= kt_word[32*point +: 32];
      end
    end
  end

  // Register the flags one cycle ahead of the lane products, the first flag once per accumulator
  logic sum_valid;
  logic [2*SLOTS-1:0] sum_first;
  logic sum_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= corr_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= {(2 * SLOTS){corr_first}};
    sum_last <= corr_last;
  end

  // Accumulate each row over its word columns, two lanes a row
  logic signed [SLOTS-1:0][39:0] row_re;
  logic signed [SLOTS-1:0][39:0] row_im;
  logic rows_done;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int i = 0; i < SLOTS; i++) begin
        row_re[i] <= (sum_first[2*i] ? 40'sd0 : signed'(row_re[i])) + 40'(signed'(product_re[2*i])) + 40'(signed'(product_re[2*i+1]));
        row_im[i] <= (sum_first[2*i+1] ? 40'sd0 : signed'(row_im[i])) + 40'(signed'(product_im[2*i])) + 40'(signed'(product_im[2*i+1]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done <= 1'b0;
    end else begin
      rows_done <= sum_valid && sum_last;
    end
  end

  // Round each row sum once, adding the carry in a second cycle
  function automatic logic round_up(input logic signed [39:0] value);
    round_up = value[14] & (value[15] | (|value[13:0]));
  endfunction

  logic signed [SLOTS-1:0][24:0] rounded_re;
  logic signed [SLOTS-1:0][24:0] rounded_im;
  logic [SLOTS-1:0] up_re;
  logic [SLOTS-1:0] up_im;
  logic round_carry;
  logic rounded_ready;

  always_ff @(posedge clk) begin
    if (rows_done) begin
      for (int i = 0; i < SLOTS; i++) begin
        rounded_re[i] <= row_re[i][39:15];
        rounded_im[i] <= row_im[i][39:15];
        up_re[i] <= round_up(row_re[i]);
        up_im[i] <= round_up(row_im[i]);
      end
    end else if (round_carry) begin
      for (int i = 0; i < SLOTS; i++) begin
        rounded_re[i] <= rounded_re[i] + 25'(up_re[i]);
        rounded_im[i] <= rounded_im[i] + 25'(up_im[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_carry <= 1'b0;
      rounded_ready <= 1'b0;
    end else begin
      round_carry <= rows_done;
      rounded_ready <= round_carry;
    end
  end

  // Schedule the multiplier, one row a cycle for factors and two halves a row for the correlation
  localparam int STEP_BITS = (SLOTS == 4) ? 3 : 2;
  logic step_active;
  logic step_correlate;
  logic [STEP_BITS-1:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step_correlate <= 1'b0;
      step <= '0;
    end else if (request_delay[KT_RD_LAT] && !correlate_delay[KT_RD_LAT]) begin
      step_active <= 1'b1;
      step_correlate <= 1'b0;
      step <= '0;
    end else if (rounded_ready) begin
      step_active <= 1'b1;
      step_correlate <= 1'b1;
      step <= '0;
    end else if (step_active) begin
      if (step_correlate ? step == STEP_BITS'(2 * SLOTS - 1) : step == STEP_BITS'(SLOTS - 1)) begin
        step_active <= 1'b0;
      end
      step <= step + 1'b1;
    end
  end

  // Select the operands
  logic m1_valid;
  logic m1_correlate;
  logic m1_high;
  logic [STEP_BITS-1:0] m1_row;
  logic signed [17:0] m1_x_re;
  logic signed [17:0] m1_x_im;
  logic signed [15:0] m1_y_re;
  logic signed [15:0] m1_y_im;
  logic [STEP_BITS-1:0] step_row;
  logic step_high;
  logic signed [24:0] part_re;
  logic signed [24:0] part_im;

  assign step_row = step_correlate ? step >> 1 : step;
  assign step_high = step_correlate && step[0];
  assign part_re = (step_row < STEP_BITS'(SLOTS)) ? rounded_re[step_row] : 25'sd0;
  assign part_im = (step_row < STEP_BITS'(SLOTS)) ? rounded_im[step_row] : 25'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= step_active;
    end
  end

  always_ff @(posedge clk) begin
    m1_correlate <= step_correlate;
    m1_high <= step_high;
    m1_row <= step_row;
    m1_y_re <= (step_row < STEP_BITS'(SLOTS)) ? ka_row_value[step_row][31:16] : 16'd0;
    m1_y_im <= (step_row < STEP_BITS'(SLOTS)) ? ka_row_value[step_row][15:0] : 16'd0;
    if (!step_correlate) begin
      m1_x_re <= dq_hold[35:18];
      m1_x_im <= dq_hold[17:0];
    end else if (step_high) begin
      m1_x_re <= 18'(signed'(part_re[24:12]));
      m1_x_im <= 18'(signed'(part_im[24:12]));
    end else begin
      m1_x_re <= 18'({1'b0, part_re[11:0]});
      m1_x_im <= 18'({1'b0, part_im[11:0]});
    end
  end

  // Form the partial products, each kernel value split into a low and a high byte
  logic m2_valid;
  logic m2_correlate;
  logic m2_high;
  logic [STEP_BITS-1:0] m2_row;
  logic signed [26:0] low_rr;
  logic signed [26:0] low_ii;
  logic signed [26:0] low_ri;
  logic signed [26:0] low_ir;
  logic signed [25:0] high_rr;
  logic signed [25:0] high_ii;
  logic signed [25:0] high_ri;
  logic signed [25:0] high_ir;
  logic signed [8:0] y_re_low;
  logic signed [8:0] y_im_low;
  logic signed [7:0] y_re_high;
  logic signed [7:0] y_im_high;

  assign y_re_low = {1'b0, m1_y_re[7:0]};
  assign y_im_low = {1'b0, m1_y_im[7:0]};
  assign y_re_high = m1_y_re[15:8];
  assign y_im_high = m1_y_im[15:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2_correlate <= m1_correlate;
    m2_high <= m1_high;
    m2_row <= m1_row;
    low_rr <= m1_x_re * y_re_low;
    low_ii <= m1_x_im * y_im_low;
    low_ri <= m1_x_re * y_im_low;
    low_ir <= m1_x_im * y_re_low;
    high_rr <= m1_x_re * y_re_high;
    high_ii <= m1_x_im * y_im_high;
    high_ri <= m1_x_re * y_im_high;
    high_ir <= m1_x_im * y_re_high;
  end

  // Join the two halves of each product
  logic m3_valid;
  logic m3_correlate;
  logic m3_high;
  logic [STEP_BITS-1:0] m3_row;
  logic signed [33:0] product_rr;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_ri;
  logic signed [33:0] product_ir;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    m3_correlate <= m2_correlate;
    m3_high <= m2_high;
    m3_row <= m2_row;
    product_rr <= 34'(low_rr) + (34'(high_rr) <<< 8);
    product_ii <= 34'(low_ii) + (34'(high_ii) <<< 8);
    product_ri <= 34'(low_ri) + (34'(high_ri) <<< 8);
    product_ir <= 34'(low_ir) + (34'(high_ir) <<< 8);
  end

  // Add the complex parts, with the kernel conjugated for the correlation
  logic m4_valid;
  logic m4_correlate;
  logic m4_high;
  logic [STEP_BITS-1:0] m4_row;
  logic signed [34:0] m4_re;
  logic signed [34:0] m4_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m4_valid <= 1'b0;
    end else begin
      m4_valid <= m3_valid;
    end
  end

  always_ff @(posedge clk) begin
    m4_correlate <= m3_correlate;
    m4_high <= m3_high;
    m4_row <= m3_row;
    if (m3_correlate) begin
      m4_re <= 35'(product_rr) + 35'(product_ii);
      m4_im <= 35'(product_ir) - 35'(product_ri);
    end else begin
      m4_re <= 35'(product_rr) - 35'(product_ii);
      m4_im <= 35'(product_ri) + 35'(product_ir);
    end
  end

  // Round and saturate a factor
  function automatic logic [17:0] factor_round(input logic signed [34:0] value);
    logic up;
    logic signed [20:0] rounded;
    up = value[14] & (value[15] | (|value[13:0]));
    rounded = 21'(signed'(value[34:15])) + 21'(up);
    if (rounded > 21'sd131071) begin
      factor_round = 18'h1ffff;
    end else if (rounded < -21'sd131072) begin
      factor_round = 18'h20000;
    end else begin
      factor_round = rounded[17:0];
    end
  endfunction

  logic [SLOTS-1:0][35:0] factor_next;

  always_ff @(posedge clk) begin
    if (m4_valid && !m4_correlate) begin
      factor_next[m4_row] <= {factor_round(m4_re), factor_round(m4_im)};
    end
  end

  // Align each half of a row product, then add it to the correlation
  logic addend_valid;
  logic signed [47:0] addend_re;
  logic signed [47:0] addend_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addend_valid <= 1'b0;
    end else begin
      addend_valid <= m4_valid && m4_correlate;
    end
  end

  always_ff @(posedge clk) begin
    addend_re <= m4_high ? 48'(m4_re) <<< 12 : 48'(m4_re);
    addend_im <= m4_high ? 48'(m4_im) <<< 12 : 48'(m4_im);
  end

  always_ff @(posedge clk) begin
    if (corr_clear) begin
      corr_re <= '0;
      corr_im <= '0;
    end else if (addend_valid) begin
      corr_re <= corr_re + addend_re;
      corr_im <= corr_im + addend_im;
    end
  end

  // Move the factors to the lanes at the first point of a row group
  always_ff @(posedge clk) begin
    if (factor_advance) begin
      factor <= factor_next;
    end
  end

  assign busy = |request_delay || sum_valid || rows_done || round_carry || rounded_ready || step_active || m1_valid || m2_valid || m3_valid || m4_valid || addend_valid;

endmodule
