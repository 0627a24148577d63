// Reset stretch width harness
module stretch_width #(
  parameter int HOLD_CYCLES = 8,
  parameter bit FAR_PORT_COPY = 1,
  parameter int REQUIRED_CYCLES = 8,
  parameter int FIRST_CHECKED = 8,
  parameter bit CHECK_CAPTURE = 0,
  parameter bit CHECK_WIDTH = 0,
  parameter bit CHECK_COPIES = 0,
  parameter bit CHECK_SELECT = 0
) (
  input logic clk,
  input logic rst_n_in
);

  logic rst_n_out;
  logic port_rst_n_out;
  logic far_port_rst_n_out;
  logic logic_copy;
  logic port_copy;
  logic far_port_copy;

  // The base unit takes no parameter and has no far port copy, so its port copy stands in
`ifdef BASE_UNIT
  che_reset_sync u_unit (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_mode(1'b0),
    .rst_n_out(rst_n_out),
    .port_rst_n_out(port_rst_n_out)
  );

  assign far_port_rst_n_out = port_rst_n_out;
  assign far_port_copy = u_unit.port_copy;
`else
  che_reset_sync #(
    .HOLD_CYCLES(HOLD_CYCLES),
    .FAR_PORT_COPY(FAR_PORT_COPY)
  ) u_unit (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_mode(1'b0),
    .rst_n_out(rst_n_out),
    .port_rst_n_out(port_rst_n_out),
    .far_port_rst_n_out(far_port_rst_n_out)
  );

  assign far_port_copy = u_unit.far_port_copy;
`endif

  assign logic_copy = u_unit.logic_copy;
  assign port_copy = u_unit.port_copy;

  // Edge count and second stage
  logic [5:0] cycles = '0;
  logic stage_was_low = 1'b0;

  always_ff @(posedge clk) begin
    if (cycles != '1)
      cycles <= cycles + 1'b1;
    stage_was_low <= !u_unit.stage[1];
  end

  // Pulse widths of the copies
  logic logic_short;
  logic port_short;
  logic far_short;

  stretch_low_run #(
    .REQUIRED_CYCLES(REQUIRED_CYCLES)
  ) u_logic_run (
    .clk(clk),
    .copy(logic_copy),
    .armed(cycles >= FIRST_CHECKED),
    .short_pulse(logic_short)
  );

  stretch_low_run #(
    .REQUIRED_CYCLES(REQUIRED_CYCLES)
  ) u_port_run (
    .clk(clk),
    .copy(port_copy),
    .armed(cycles >= FIRST_CHECKED),
    .short_pulse(port_short)
  );

  stretch_low_run #(
    .REQUIRED_CYCLES(REQUIRED_CYCLES)
  ) u_far_run (
    .clk(clk),
    .copy(far_port_copy),
    .armed(cycles >= FIRST_CHECKED),
    .short_pulse(far_short)
  );

  // Properties
  always_comb begin
    if (CHECK_CAPTURE && cycles >= 1 && stage_was_low)
      capture: assert (!logic_copy && !port_copy && !far_port_copy);
    if (CHECK_WIDTH) begin
      width_logic: assert (!logic_short);
      width_port: assert (!port_short);
      width_far: assert (!far_short);
    end
    if (CHECK_COPIES && cycles >= 1) begin
      copies_equal: assert (logic_copy == port_copy);
      copies_far: assert (logic_copy == far_port_copy);
    end
    if (CHECK_SELECT) begin
      select_logic: assert (rst_n_out == logic_copy);
      select_port: assert (port_rst_n_out == port_copy);
      select_far: assert (far_port_rst_n_out == far_port_copy);
    end
  end

endmodule

module stretch_low_run #(
  parameter int REQUIRED_CYCLES = 8
) (
  input  logic clk,
  input  logic copy,
  input  logic armed,
  output logic short_pulse
);

  logic was_high = 1'b0;
  logic counted = 1'b0;
  logic [5:0] lows = '0;

  // Count the low cycles of a pulse that fell while armed
  always_ff @(posedge clk) begin
    was_high <= copy;
    if (copy) begin
      lows <= '0;
      counted <= 1'b0;
    end else begin
      if (lows != '1)
        lows <= lows + 1'b1;
      if (was_high && armed)
        counted <= 1'b1;
    end
  end

  assign short_pulse = counted && copy && lows < REQUIRED_CYCLES;

endmodule
