// Residual bank crossbar
module che_xbar #(
  parameter int LANES = 8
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

  localparam int SLOTS = LANES / 2;
  localparam int HALF = SLOTS / 2;

  function automatic logic [1:0] bank_of(input logic [4:0] row, input logic [4:0] col);
    bank_of = {row[1] ^ row[4] ^ col[1] ^ col[4], row[0] ^ col[0]};
  endfunction

  function automatic logic group_conflict(input logic [SLOTS-1:0] valid, input logic [SLOTS-1:0][1:0] bank);
    group_conflict = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (valid[i] && valid[j] && bank[i] == bank[j]) begin
          group_conflict = 1'b1;
        end
      end
    end
  endfunction

  // Macro pins of set A (0 to 3) and set B (4 to 7)
  logic [7:0] pin_ce;
  logic [7:0] pin_we;
  logic [7:0][7:0] pin_addr;
  logic [7:0][63:0] pin_wdata;
  logic [7:0][63:0] macro_rdata;
  logic [7:0][63:0] read_q;

  // Bank of each read slot
  logic [SLOTS-1:0][1:0] rd_bank;
  logic [SLOTS-1:0] rd_active;

  for (genvar i = 0; i < SLOTS; i++) begin : g_read_bank
    assign rd_bank[i] = bank_of(rd_row[i], rd_col[i]);
    assign rd_active[i] = rd_valid && rd_slot_valid[i] && !rd_intake;
  end

  // Route the write words to the four banks of the write set
  logic [SLOTS-1:0][63:0] wr_word;
  logic [SLOTS-1:0][1:0] wr_bank;
  logic [3:0] route_valid;
  logic [3:0][7:0] route_addr;
  logic [3:0][63:0] route_data;

  for (genvar i = 0; i < SLOTS; i++) begin : g_write_word
    localparam int M = i / 2;
    localparam int E = i % 2;
    assign wr_bank[i] = bank_of(wr_row[i], wr_col[i]);
    assign wr_word[i] = wr_column_order ? {lane_y[4*M+2+E], lane_y[4*M+E]} : {lane_y[2*i+1], lane_y[2*i]};
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      route_valid[b] = 1'b0;
      route_addr[b] = '0;
      route_data[b] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (wr_bank[i] == 2'(b)) begin
          route_valid[b] = wr_valid;
          route_addr[b] = {wr_row[i], wr_col[i][4:2]};
          route_data[b] = wr_word[i];
        end
      end
    end
  end

  // Load the registers next to each macro, writes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ce <= '0;
      pin_we <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        pin_ce[m] <= 1'b0;
        pin_we[m] <= 1'b0;
        if (route_valid[m % 4] && wr_set == (m >= 4)) begin
          pin_ce[m] <= 1'b1;
          pin_we[m] <= 1'b1;
        end else begin
          for (int i = 0; i < SLOTS; i++) begin
            if (rd_active[i] && rd_set == (m >= 4) && rd_bank[i] == 2'(m % 4)) begin
              pin_ce[m] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      pin_wdata[m] <= route_data[m % 4];
      if (route_valid[m % 4] && wr_set == (m >= 4)) begin
        pin_addr[m] <= route_addr[m % 4];
      end else begin
        pin_addr[m] <= '0;
        for (int i = 0; i < SLOTS; i++) begin
          if (rd_bank[i] == 2'(m % 4)) begin
            pin_addr[m] <= {rd_row[i], rd_col[i][4:2]};
          end
        end
      end
    end
  end

  // Residual banks
  che_sram_256x64 u_res_a0 (
    .clk(clk),
    .ce(pin_ce[0]),
    .we(pin_we[0]),
    .addr(pin_addr[0]),
    .wdata(pin_wdata[0]),
    .rdata(macro_rdata[0])
  );

  che_sram_256x64 u_res_a1 (
    .clk(clk),
    .ce(pin_ce[1]),
    .we(pin_we[1]),
    .addr(pin_addr[1]),
    .wdata(pin_wdata[1]),
    .rdata(macro_rdata[1])
  );

  che_sram_256x64 u_res_a2 (
    .clk(clk),
    .ce(pin_ce[2]),
    .we(pin_we[2]),
    .addr(pin_addr[2]),
    .wdata(pin_wdata[2]),
    .rdata(macro_rdata[2])
  );

  che_sram_256x64 u_res_a3 (
    .clk(clk),
    .ce(pin_ce[3]),
    .we(pin_we[3]),
    .addr(pin_addr[3]),
    .wdata(pin_wdata[3]),
    .rdata(macro_rdata[3])
  );

  che_sram_256x64 u_res_b0 (
    .clk(clk),
    .ce(pin_ce[4]),
    .we(pin_we[4]),
    .addr(pin_addr[4]),
    .wdata(pin_wdata[4]),
    .rdata(macro_rdata[4])
  );

  che_sram_256x64 u_res_b1 (
    .clk(clk),
    .ce(pin_ce[5]),
    .we(pin_we[5]),
    .addr(pin_addr[5]),
    .wdata(pin_wdata[5]),
    .rdata(macro_rdata[5])
  );

  che_sram_256x64 u_res_b2 (
    .clk(clk),
    .ce(pin_ce[6]),
    .we(pin_we[6]),
    .addr(pin_addr[6]),
    .wdata(pin_wdata[6]),
    .rdata(macro_rdata[6])
  );

  che_sram_256x64 u_res_b3 (
    .clk(clk),
    .ce(pin_ce[7]),
    .we(pin_we[7]),
    .addr(pin_addr[7]),
    .wdata(pin_wdata[7]),
    .rdata(macro_rdata[7])
  );

  // Capture read data next to each macro
  always_ff @(posedge clk) begin
    read_q <= macro_rdata;
  end

  // Carry the read routing to the data return
  logic [3:1][SLOTS-1:0][1:0] bank_delay;
  logic [3:1] set_delay;
  logic [3:1] intake_delay;
  logic [3:1] half_delay;
  logic [4:1] butterfly_delay;
  logic [4:1] valid_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[3:1], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    bank_delay[1] <= rd_bank;
    set_delay[1] <= rd_set;
    intake_delay[1] <= rd_intake;
    half_delay[1] <= rd_half;
    butterfly_delay[1] <= rd_butterfly;
    for (int k = 2; k <= 3; k++) begin
      bank_delay[k] <= bank_delay[k-1];
      set_delay[k] <= set_delay[k-1];
      intake_delay[k] <= intake_delay[k-1];
      half_delay[k] <= half_delay[k-1];
    end
    for (int k = 2; k <= 4; k++) begin
      butterfly_delay[k] <= butterfly_delay[k-1];
    end
  end

  // Stop the return and lane stages while no read is in flight
  logic data_clk;

  che_clock_gate u_clock_gate (
    .clk(clk),
    .en(valid_delay[3] | valid_delay[4] | !rst_n),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  // Return the bank words in slot order
  logic [SLOTS-1:0][63:0] slot_word;

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (intake_delay[3]) begin
        if (i < HALF) begin
          slot_word[i] <= inb_data0[64*(i + (half_delay[3] ? HALF : 0)) +: 64];
        end else begin
          slot_word[i] <= inb_data1[64*(i - HALF + (half_delay[3] ? HALF : 0)) +: 64];
        end
      end else begin
        slot_word[i] <= read_q[{set_delay[3], bank_delay[3][i]}];
      end
    end
  end

  // Hand each lane its butterfly operands or its own point
  always_ff @(posedge data_clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (butterfly_delay[4]) begin
        lane_a[p] <= slot_word[p / 4][32*((p / 2) % 2) +: 32];
        lane_b[p] <= slot_word[HALF + p / 4][32*((p / 2) % 2) +: 32];
      end else begin
        lane_a[p] <= slot_word[p / 2][32*(p % 2) +: 32];
        lane_b[p] <= slot_word[p / 2][32*(p % 2) +: 32];
      end
    end
  end

  // Count access groups with two words in one bank
  logic read_conflict;
  logic write_conflict;
  logic [SLOTS-1:0] wr_all;

  assign wr_all = {SLOTS{wr_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_conflict <= 1'b0;
      write_conflict <= 1'b0;
      bank_conflicts <= '0;
    end else begin
      read_conflict <= group_conflict(rd_active, rd_bank);
      write_conflict <= group_conflict(wr_all, wr_bank);
      if (read_conflict && write_conflict && bank_conflicts >= 16'hfffe) begin
        bank_conflicts <= 16'hffff;
      end else if (read_conflict && write_conflict) begin
        bank_conflicts <= bank_conflicts + 16'd2;
      end else if ((read_conflict || write_conflict) && bank_conflicts != 16'hffff) begin
        bank_conflicts <= bank_conflicts + 16'd1;
      end
    end
  end

endmodule
