// Reset stretch equality harness
module stretch_equal #(
  parameter int HOLD_CYCLES = 8,
  parameter bit FAR_PORT_COPY = 0,
  parameter int POWER_UP_CYCLES = 29,
  parameter int MIN_LOW_CYCLES = 29,
  parameter int FIRST_CHECKED = 3
) (
  input logic clk,
  input logic rst_n_in,
  input logic scan_mode
);

  logic base_rst_n;
  logic base_port_rst_n;
  logic patched_rst_n;
  logic patched_port_rst_n;
  logic patched_far_port_rst_n;

  che_reset_sync_base u_base (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_mode(scan_mode),
    .rst_n_out(base_rst_n),
    .port_rst_n_out(base_port_rst_n)
  );

  che_reset_sync #(
    .HOLD_CYCLES(HOLD_CYCLES),
    .FAR_PORT_COPY(FAR_PORT_COPY)
  ) u_patched (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_mode(scan_mode),
    .rst_n_out(patched_rst_n),
    .port_rst_n_out(patched_port_rst_n),
    .far_port_rst_n_out(patched_far_port_rst_n)
  );

  // Input monitor
  logic [5:0] cycles = '0;
  logic [5:0] low_run = '0;

  always_ff @(posedge clk) begin
    if (cycles != '1)
      cycles <= cycles + 1'b1;
    if (rst_n_in)
      low_run <= '0;
    else if (low_run != '1)
      low_run <= low_run + 1'b1;
  end

  // Constrain only the steps before a rising edge, because those are the values the flops take.
  always_comb begin
    if (!clk) begin
      if (cycles < POWER_UP_CYCLES)
        power_up: assume (!rst_n_in);
      if (rst_n_in && low_run != '0)
        long_runs: assume (low_run >= MIN_LOW_CYCLES);
    end
  end

  // Outputs, the far port copy against the base unit's port copy
  always_comb begin
    if (cycles >= FIRST_CHECKED) begin
      equal_logic: assert (patched_rst_n == base_rst_n);
      equal_port: assert (patched_port_rst_n == base_port_rst_n);
      equal_far: assert (patched_far_port_rst_n == base_port_rst_n);
    end
  end

endmodule
