// Crossbar with modeled residual banks
module che_xbar_read_data #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rd_valid,
  input  logic rd_set,
  input  logic [LANES/2-1:0] rd_slot_valid,
  input  logic [LANES/2-1:0][4:0] rd_row,
  input  logic [LANES/2-1:0][4:0] rd_col,
  input  logic rd_intake,
  input  logic rd_half,
  input  logic rd_butterfly,
  input  logic [127:0] inb_data0,
  input  logic [127:0] inb_data1,
  output logic [LANES-1:0][31:0] lane_a,
  output logic [LANES-1:0][31:0] lane_b,
  input  logic wr_valid,
  input  logic wr_set,
  input  logic [LANES/2-1:0][4:0] wr_row,
  input  logic [LANES/2-1:0][4:0] wr_col,
  input  logic wr_column_order,
  input  logic [LANES-1:0][31:0] lane_y,
  output logic [15:0] bank_conflicts
);

  logic [LANES/2-1:0] slot_valid;
  logic [LANES/2-1:0][4:0] slot_row;
  logic [LANES/2-1:0][4:0] slot_col;
  logic [5:1] read_delay;
  logic [LANES-1:0][31:0] xbar_lane_a;
  logic [LANES-1:0][31:0] xbar_lane_b;

  // Keep the first slot in every read and point an unused slot at its word, as the sequencer does
  assign slot_valid = {rd_slot_valid[LANES/2-1:1], 1'b1};

  for (genvar i = 0; i < LANES / 2; i++) begin : g_slot
    assign slot_row[i] = rd_slot_valid[i] ? rd_row[i] : rd_row[0];
    assign slot_col[i] = rd_slot_valid[i] ? rd_col[i] : rd_col[0];
  end

  che_xbar #(.LANES(LANES)) u_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_set(rd_set),
    .rd_slot_valid(slot_valid),
    .rd_row(slot_row),
    .rd_col(slot_col),
    .rd_intake(rd_intake),
    .rd_half(rd_half),
    .rd_butterfly(rd_butterfly),
    .inb_data0(inb_data0),
    .inb_data1(inb_data1),
    .lane_a(xbar_lane_a),
    .lane_b(xbar_lane_b),
    .wr_valid(wr_valid),
    .wr_set(wr_set),
    .wr_row(wr_row),
    .wr_col(wr_col),
    .wr_column_order(wr_column_order),
    .lane_y(lane_y),
    .bank_conflicts(bank_conflicts)
  );

  // Show the lane operands only in the cycle that carries a read's words
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_delay <= '0;
    else
      read_delay <= {read_delay[4:1], rd_valid};
  end

  assign lane_a = read_delay[5] ? xbar_lane_a : '0;
  assign lane_b = read_delay[5] ? xbar_lane_b : '0;

endmodule

// Residual bank with the macro read on every edge
module che_sram_256x64 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic [63:0] held;
  logic read_q;

  // Tie the macro's enable high and keep the old word after an edge without ce. A read changes
  // no contents, so the macro sees the same pins in both designs and only this register differs.
  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_rdata)
  );

  always_ff @(posedge clk) begin
    read_q <= ce;
    held <= rdata;
  end

  assign rdata = read_q ? macro_rdata : held;

endmodule
