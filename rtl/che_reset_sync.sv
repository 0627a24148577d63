// Reset synchronizer
module che_reset_sync #(
  // Cycles for which every copy stays low after any low pulse that the stages take; 1 follows the stages
  parameter int HOLD_CYCLES = 1,
  // 1 gives far_port_rst_n_out a copy of its own, which the layout can place next to distant port gates.
  // 0 drives it from port_rst_n_out and adds no register.
  parameter bit FAR_PORT_COPY = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic port_rst_n_out,
  output logic far_port_rst_n_out
);

  logic [1:0] stage;
  logic logic_copy;
  logic port_copy;
  logic far_port_copy;

  // sample the pin through two stages, assertion and release alike
  always_ff @(posedge clk)
    stage <= {stage[0], rst_n_in};

  // Stretch every reset that the stages take to HOLD_CYCLES cycles, so that the other
  // domain's synchronizer takes it too. A pulse starts where the stage falls while the copies
  // are high; it loads a thermometer that drains one cycle at a time. Zeros shift in, so the
  // thermometer leaves an unknown state within HOLD_CYCLES - 1 cycles of reset. A pulse of
  // HOLD_CYCLES cycles or longer releases at the same edge as without the stretch.
  logic release_ok;

  if (HOLD_CYCLES > 1) begin : g_hold
    logic [HOLD_CYCLES-2:0] hold;
    logic start;

    assign start = !stage[1] && logic_copy;

    always_ff @(posedge clk)
      hold <= {start, {(HOLD_CYCLES-2){start}} | hold[HOLD_CYCLES-2:1]};

    assign release_ok = !hold[0];
  end else begin : g_no_hold
    assign release_ok = 1'b1;
  end

  // Load the logic's copy and the port gates' copies from the same stage, so that the
  // ports and every register enter and leave reset at one edge.
  always_ff @(posedge clk) begin
    logic_copy <= stage[1] && release_ok;
    port_copy <= stage[1] && release_ok;
  end

  // Hand the pin straight through in scan test. Each select is an instantiated AND-OR cell,
  // because synthesis may add a consensus term that passes the pin whatever scan_mode holds.
  logic scan_mode_n;
  assign scan_mode_n = !scan_mode;

  AO22x1_ASAP7_75t_L u_logic_select (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(scan_mode_n),
    .B2(logic_copy),
    .Y(rst_n_out)
  );

  AO22x1_ASAP7_75t_L u_port_select (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(scan_mode_n),
    .B2(port_copy),
    .Y(port_rst_n_out)
  );

  // Load the far copy and its select, or pass the port copy on
  if (FAR_PORT_COPY) begin : g_far_port
    always_ff @(posedge clk)
      far_port_copy <= stage[1] && release_ok;

    AO22x1_ASAP7_75t_L u_far_port_select (
      .A1(scan_mode),
      .A2(rst_n_in),
      .B1(scan_mode_n),
      .B2(far_port_copy),
      .Y(far_port_rst_n_out)
    );
  end else begin : g_near_port
    assign far_port_copy = port_copy;
    assign far_port_rst_n_out = port_rst_n_out;
  end

endmodule
