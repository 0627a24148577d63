// Peak search and refinement
module che_peak #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [LANES-1:0][31:0] power,
  input  logic search_valid,
  input  logic search_first,
  input  logic column_order,
  input  logic [LANES/2-1:0][4:0] row,
  input  logic [LANES/2-1:0][4:0] col,

  input  logic probe_valid,
  input  logic [1:0] probe_index,
  input  logic probe_point,

  output logic [31:0] best_power,
  output logic [4:0] best_angle,
  output logic [5:0] best_delay,

  output logic refine_done,
  output logic [7:0] pos_a,
  output logic [8:0] pos_d
);

  localparam int LEVELS = (LANES == 8) ? 3 : 2;
  localparam int KEY_BITS = 32 + 11;

  // Order the keys by power, then by the lower natural index 64 a + d
  logic [LEVELS:0][LANES-1:0][KEY_BITS-1:0] key;
  logic [LEVELS:0] level_first;
  logic [LEVELS:0] level_active;

  // Stop the key registers while no search is in flight
  logic tree_clk;

  che_clock_gate u_clock_gate (
    .clk(clk),
    .en(search_valid | (|level_active[LEVELS-1:0]) | !rst_n),
    .test_en(scan_en),
    .gclk(tree_clk)
  );

  for (genvar p = 0; p < LANES; p++) begin : g_lane_key
    localparam int SLOT_NORMAL = p / 2;
    localparam int POINT_NORMAL = p % 2;
    localparam int SLOT_COLUMN = 2 * (p / 4) + p % 2;
    localparam int POINT_COLUMN = (p / 2) % 2;
    logic [4:0] stored_row;
    logic [5:0] stored_col;
    logic [4:0] angle;
    logic [5:0] delay;

    // Find the stored position of this lane's point
    assign stored_row = column_order ? row[SLOT_COLUMN] : row[SLOT_NORMAL];
    assign stored_col = column_order ? {col[SLOT_COLUMN], 1'(POINT_COLUMN)} : {col[SLOT_NORMAL], 1'(POINT_NORMAL)};

    // Undo the bit reversal of both axes
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_angle
      assign angle[bit_index] = stored_row[4 - bit_index];
    end
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_delay
      assign delay[bit_index] = stored_col[5 - bit_index];
    end

    always_ff @(posedge tree_clk) begin
      key[0][p] <= {power[p], ~angle, ~delay};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_active[0] <= 1'b0;
    end else begin
      level_active[0] <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_first[0] <= search_first;
  end

  // Compare tree, one register a level
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int WIDTH = LANES >> level;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level_active[level] <= 1'b0;
      end else begin
        level_active[level] <= level_active[level-1];
      end
    end

    always_ff @(posedge tree_clk) begin
      level_first[level] <= level_first[level-1];
      for (int i = 0; i < WIDTH; i++) begin
        if (key[level-1][2*i+1] > key[level-1][2*i]) begin
          key[level][i] <= key[level-1][2*i+1];
        end else begin
          key[level][i] <= key[level-1][2*i];
        end
      end
      for (int i = WIDTH; i < LANES; i++) begin
        key[level][i] <= '0;
      end
    end
  end

  // Running maximum over the pass
  logic [KEY_BITS-1:0] best;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best <= '0;
    end else if (level_active[LEVELS]) begin
      if (level_first[LEVELS] || key[LEVELS][0] > best) begin
        best <= key[LEVELS][0];
      end
    end
  end

  assign best_power = best[KEY_BITS-1:11];
  assign best_angle = ~best[10:6];
  assign best_delay = ~best[5:0];

  // Collect the four neighbours
  logic [3:0][31:0] neighbour;
  logic neighbours_ready;

  always_ff @(posedge clk) begin
    if (probe_valid) begin
      neighbour[probe_index] <= power[probe_point];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      neighbours_ready <= 1'b0;
    end else begin
      neighbours_ready <= probe_valid && probe_index == 2'd3;
    end
  end

  // Pick the stronger side of each axis
  logic [1:0] side_plus;
  logic [1:0][31:0] side_power;

  always_ff @(posedge clk) begin
    if (neighbours_ready) begin
      for (int axis = 0; axis < 2; axis++) begin
        side_plus[axis] <= neighbour[2*axis+1] > neighbour[2*axis];
        side_power[axis] <= (neighbour[2*axis+1] > neighbour[2*axis]) ? neighbour[2*axis+1] : neighbour[2*axis];
      end
    end
  end

  // Step through the four ratio tests of each axis
  logic step_active;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step <= '0;
    end else if (neighbours_ready) begin
      step_active <= 1'b1;
      step <= '0;
    end else if (step_active) begin
      if (step == 3'd7) begin
        step_active <= 1'b0;
      end
      step <= step + 3'd1;
    end
  end

  // Form Pn (15 - 2k)^2 and P0 (2k + 1)^2 in two halves of the constant
  logic test_valid;
  logic test_axis;
  logic [3:0] side_low_factor;
  logic [3:0] side_high_factor;
  logic [3:0] peak_low_factor;
  logic [3:0] peak_high_factor;
  logic [35:0] side_low;
  logic [35:0] side_high;
  logic [35:0] peak_low;
  logic [35:0] peak_high;
  logic [31:0] step_power;

  assign step_power = side_power[step[2]];

  always_comb begin
    case (step[1:0])
      2'd0: {side_high_factor, side_low_factor, peak_high_factor, peak_low_factor} = {8'd225, 8'd1};
      2'd1: {side_high_factor, side_low_factor, peak_high_factor, peak_low_factor} = {8'd169, 8'd9};
      2'd2: {side_high_factor, side_low_factor, peak_high_factor, peak_low_factor} = {8'd121, 8'd25};
      default: {side_high_factor, side_low_factor, peak_high_factor, peak_low_factor} = {8'd81, 8'd49};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= step_active;
    end
  end

  always_ff @(posedge clk) begin
    test_axis <= step[2];
    side_low <= step_power * side_low_factor;
    side_high <= step_power * side_high_factor;
    peak_low <= best_power * peak_low_factor;
    peak_high <= best_power * peak_high_factor;
  end

  // Compare the two sides
  logic compare_valid;
  logic compare_axis;
  logic compare_pass;
  logic signed [41:0] difference;

  assign difference = 42'(side_low) + 42'({side_high, 4'b0000}) - 42'(peak_low) - 42'({peak_high, 4'b0000});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= test_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_axis <= test_axis;
    compare_pass <= !difference[41];
  end

  // Count the passed tests
  logic [1:0][2:0] count;
  logic counting_done;

  always_ff @(posedge clk) begin
    if (neighbours_ready) begin
      count <= '0;
    end else if (compare_valid && compare_pass) begin
      count[compare_axis] <= count[compare_axis] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting_done <= 1'b0;
    end else begin
      counting_done <= compare_valid && !test_valid;
    end
  end

  // Canonical positions in eighths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refine_done <= 1'b0;
    end else begin
      refine_done <= counting_done;
    end
  end

  always_ff @(posedge clk) begin
    if (counting_done) begin
      pos_a <= {best_angle, 3'b000} + (side_plus[0] ? 8'(count[0]) : -8'(count[0]));
      pos_d <= {best_delay, 3'b000} + (side_plus[1] ? 9'(count[1]) : -9'(count[1]));
    end
  end

endmodule
