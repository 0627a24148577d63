// Pilot intake
module che_intake (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic pilot_tvalid,
  output logic pilot_tready,
  input  logic [127:0] pilot_tdata,
  input  logic pilot_tlast,
  input  logic rd_en,
  input  logic [7:0] rd_addr,
  output logic [127:0] rd_data0,
  output logic [127:0] rd_data1,
  output logic grid_ready,
  input  logic grid_release,
  output logic [7:0] frames_dropped
);

  // framing state
  logic full;
  logic ready;
  logic discarding;
  logic [8:0] beat;
  logic last_beat;

  logic accept;
  logic grid_complete;
  logic keep_beat;
  logic write0;
  logic write1;
  logic [7:0] write_addr;
  logic drop;
  logic drop_seen;

  // macro pins
  logic ram0_ce;
  logic ram0_we;
  logic [7:0] ram0_addr;
  logic [127:0] ram0_wdata;
  logic [127:0] ram0_rdata;
  logic ram1_ce;
  logic ram1_we;
  logic [7:0] ram1_addr;
  logic [127:0] ram1_wdata;
  logic [127:0] ram1_rdata;

  // read pipeline
  logic read_at_pins;
  logic read_at_output;

  logic wdata0_clk;
  logic wdata1_clk;
  logic rdata0_clk;
  logic rdata1_clk;

  // take beats only while the buffer has room
  assign pilot_tready = ready && port_rst_n;
  assign grid_ready = full;

  assign accept = pilot_tvalid && pilot_tready;
  assign keep_beat = accept && !discarding;
  assign grid_complete = keep_beat && pilot_tlast && last_beat;
  assign write0 = keep_beat && !beat[3];
  assign write1 = keep_beat && beat[3];
  assign write_addr = {beat[8:4], beat[2:0]};

  // count a short grid, a grid without its last flag and a finished discard run
  assign drop = accept && (discarding ? pilot_tlast : (pilot_tlast != last_beat));

  // frame grids by the last flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      discarding <= 1'b1;
      beat <= '0;
      last_beat <= 1'b0;
    end else begin
      if (full && grid_release)
        full <= 1'b0;
      if (accept) begin
        if (discarding) begin
          if (pilot_tlast)
            discarding <= 1'b0;
        end else if (pilot_tlast || last_beat) begin
          beat <= '0;
          last_beat <= 1'b0;
          if (pilot_tlast && last_beat)
            full <= 1'b1;
          if (!pilot_tlast)
            discarding <= 1'b1;
        end else begin
          beat <= beat + 9'd1;
          last_beat <= beat == 9'd510;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b1;
    else
      ready <= !(grid_complete || (full && !grid_release));
  end

  // count drops a cycle late, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
      frames_dropped <= '0;
    end else begin
      drop_seen <= drop;
      if (drop_seen && frames_dropped != 8'hff)
        frames_dropped <= frames_dropped + 8'd1;
    end
  end

  // register the macro controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram0_ce <= 1'b0;
      ram0_we <= 1'b0;
      ram1_ce <= 1'b0;
      ram1_we <= 1'b0;
      read_at_pins <= 1'b0;
      read_at_output <= 1'b0;
    end else begin
      ram0_ce <= write0 || rd_en;
      ram0_we <= write0;
      ram1_ce <= write1 || rd_en;
      ram1_we <= write1;
      read_at_pins <= rd_en;
      read_at_output <= read_at_pins;
    end
  end

  // register the macro addresses
  always_ff @(posedge clk) begin
    ram0_addr <= write0 ? write_addr : rd_addr;
    ram1_addr <= write1 ? write_addr : rd_addr;
  end

  // load write data only for a kept beat
  che_clock_gate u_wdata0_gate (
    .clk(clk),
    .en(write0 || !rst_n),
    .test_en(scan_en),
    .gclk(wdata0_clk)
  );

  che_clock_gate u_wdata1_gate (
    .clk(clk),
    .en(write1 || !rst_n),
    .test_en(scan_en),
    .gclk(wdata1_clk)
  );

  always_ff @(posedge wdata0_clk)
    ram0_wdata <= pilot_tdata;

  always_ff @(posedge wdata1_clk)
    ram1_wdata <= pilot_tdata;

  // buffer macros
  che_sram_256x128 u_inb0 (
    .clk(clk),
    .ce(ram0_ce),
    .we(ram0_we),
    .addr(ram0_addr),
    .wdata(ram0_wdata),
    .rdata(ram0_rdata)
  );

  che_sram_256x128 u_inb1 (
    .clk(clk),
    .ce(ram1_ce),
    .we(ram1_we),
    .addr(ram1_addr),
    .wdata(ram1_wdata),
    .rdata(ram1_rdata)
  );

  // capture read data with no logic in front, so the gate carries the enable
  che_clock_gate u_rdata0_gate (
    .clk(clk),
    .en(read_at_output || !rst_n),
    .test_en(scan_en),
    .gclk(rdata0_clk)
  );

  che_clock_gate u_rdata1_gate (
    .clk(clk),
    .en(read_at_output || !rst_n),
    .test_en(scan_en),
    .gclk(rdata1_clk)
  );

  always_ff @(posedge rdata0_clk)
    rd_data0 <= ram0_rdata;

  always_ff @(posedge rdata1_clk)
    rd_data1 <= ram1_rdata;

endmodule
