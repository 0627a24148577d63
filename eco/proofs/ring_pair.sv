// Ring reset harness
module ring_pair
  import che_pkg::*;
#(
  parameter bit PIN_HIGH = 0,
  parameter bit SCAN = 0,
  parameter bit CHECK_OUTPUTS = 0,
  parameter bit CHECK_SAME = 0,
  parameter bit [3:0] CHECK_STILL = '0,
  parameter bit CHECK_NONE = 0,
  parameter bit CHECK_SCAN = 0,
  parameter int RESET_CYCLES = 4
) (
  input logic ring_clk,
  input logic core_clk,
  input logic ring_rst_n,
  input logic core_rst_n,
  input logic scan_mode,
  input logic scan_en,
  input logic ring_in_valid,
  input logic ring_in_start,
  input logic [15:0] ring_in_data,
  input logic kw_done,
  input status_t status
);

  // Outputs of the two copies
  logic base_rst_n;
  logic base_port_rst_n;
  logic base_out_valid;
  logic base_out_start;
  logic [15:0] base_out_data;
  logic base_cfg_enable;
  logic base_cfg_valid;
  logic [3:0] base_cfg_count;
  logic [31:0] base_cfg_threshold;
  logic base_kw_valid;
  logic [7:0] base_kw_addr;
  logic [127:0] base_kw_data;

  logic patched_rst_n;
  logic patched_port_rst_n;
  logic patched_out_valid;
  logic patched_out_start;
  logic [15:0] patched_out_data;
  logic patched_cfg_enable;
  logic patched_cfg_valid;
  logic [3:0] patched_cfg_count;
  logic [31:0] patched_cfg_threshold;
  logic patched_kw_valid;
  logic [7:0] patched_kw_addr;
  logic [127:0] patched_kw_data;

  ring_unit_base u_base (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .core_clk(core_clk),
    .core_rst_n_sync(core_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(base_out_valid),
    .ring_out_start(base_out_start),
    .ring_out_data(base_out_data),
    .cfg_enable(base_cfg_enable),
    .cfg_valid(base_cfg_valid),
    .cfg_count(base_cfg_count),
    .cfg_threshold(base_cfg_threshold),
    .kw_valid(base_kw_valid),
    .kw_addr(base_kw_addr),
    .kw_data(base_kw_data),
    .kw_done(kw_done),
    .status(status),
    .ring_rst_n_sync(base_rst_n),
    .ring_port_rst_n(base_port_rst_n)
  );

  ring_unit_patched u_patched (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .core_clk(core_clk),
    .core_rst_n_sync(core_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(patched_out_valid),
    .ring_out_start(patched_out_start),
    .ring_out_data(patched_out_data),
    .cfg_enable(patched_cfg_enable),
    .cfg_valid(patched_cfg_valid),
    .cfg_count(patched_cfg_count),
    .cfg_threshold(patched_cfg_threshold),
    .kw_valid(patched_kw_valid),
    .kw_addr(patched_kw_addr),
    .kw_data(patched_kw_data),
    .kw_done(kw_done),
    .status(status),
    .ring_rst_n_sync(patched_rst_n),
    .ring_port_rst_n(patched_port_rst_n)
  );

  // Input modes
  always_comb begin
    if (SCAN)
      scan_test: assume (scan_mode);
    else
      functional: assume (!scan_mode && !scan_en);
    if (PIN_HIGH)
      pin_high: assume (ring_rst_n);
  end

  // Pin samples at the last three ring_clk edges, as the first stage takes them. The start
  // state ties them to the synchronizer, so that they read as samples taken before the start.
  // The driver's constraints name these registers, so they are kept in every job.
  (* keep *) logic pin_1;
  (* keep *) logic pin_2;
  (* keep *) logic pin_3;
  (* keep *) logic window;
  (* keep *) logic entered = 1'b0;
  (* keep *) logic in_window = 1'b0;
  logic [2:0] low_run = '0;
  (* keep *) logic held;

  // A window edge is one whose logic reset, if it entered with the stage, would be low
  // before it. The first of a run is the acting edge E3, and the last is the release E3'.
  assign window = !(pin_2 && pin_3);

  always_ff @(posedge ring_clk) begin
    pin_1 <= ring_rst_n;
    pin_2 <= pin_1;
    pin_3 <= pin_2;
    in_window <= window;
    entered <= entered || window;
    if (ring_rst_n)
      low_run <= '0;
    else if (low_run != '1)
      low_run <= low_run + 1'b1;
  end

  // A reset seen for RESET_CYCLES samples, whose state the driver checks
  assign held = low_run >= RESET_CYCLES;

  // Outputs of the ring and of the synchronizer
  always_comb begin
    if (CHECK_OUTPUTS) begin
      equal_rst_n: assert (patched_rst_n == base_rst_n);
      equal_port_rst_n: assert (patched_port_rst_n == base_port_rst_n);
      equal_far_port_rst_n: assert (u_patched.u_ring_rst_sync.far_port_rst_n_out
                                    == u_base.u_ring_rst_sync.far_port_rst_n_out);
      equal_out_valid: assert (patched_out_valid == base_out_valid);
      equal_out_start: assert (patched_out_start == base_out_start);
      equal_out_data: assert (patched_out_data == base_out_data);
      equal_cfg_enable: assert (patched_cfg_enable == base_cfg_enable);
      equal_cfg_valid: assert (patched_cfg_valid == base_cfg_valid);
      equal_cfg_count: assert (patched_cfg_count == base_cfg_count);
      equal_cfg_threshold: assert (patched_cfg_threshold == base_cfg_threshold);
      equal_kw_valid: assert (patched_kw_valid == base_kw_valid);
      equal_kw_addr: assert (patched_kw_addr == base_kw_addr);
      equal_kw_data: assert (patched_kw_data == base_kw_data);
    end
  end

  // Patched registers as they were before the last edge
  logic before_ctrl_enable;
  logic [3:0] before_shadow_count;
  logic [31:0] before_shadow_threshold;
  logic [3:0] before_committed_count;
  logic [31:0] before_committed_threshold;
  logic [2:0] before_error;
  logic before_kernel_request;
  logic before_config_request;
  logic before_set_pending;

  always_ff @(posedge ring_clk) begin
    before_ctrl_enable <= u_patched.u_ring.ctrl_enable;
    before_shadow_count <= u_patched.u_ring.shadow_count;
    before_shadow_threshold <= u_patched.u_ring.shadow_threshold;
    before_committed_count <= u_patched.u_ring.committed_count;
    before_committed_threshold <= u_patched.u_ring.committed_threshold;
    before_error <= u_patched.u_ring.error;
    before_kernel_request <= u_patched.u_ring.kernel_request;
    before_config_request <= u_patched.u_ring.config_request;
    before_set_pending <= u_patched.u_ring.set_pending;
  end

  // Same actions as RTL 2.0 at every edge before the first window edge
  always_comb begin
    if (CHECK_SAME && !entered) begin
      same_ctrl_enable: assert (u_patched.u_ring.ctrl_enable == u_base.u_ring.ctrl_enable);
      same_shadow_count: assert (u_patched.u_ring.shadow_count == u_base.u_ring.shadow_count);
      same_shadow_threshold: assert (u_patched.u_ring.shadow_threshold == u_base.u_ring.shadow_threshold);
      same_committed_count: assert (u_patched.u_ring.committed_count == u_base.u_ring.committed_count);
      same_committed_threshold: assert (u_patched.u_ring.committed_threshold
                                        == u_base.u_ring.committed_threshold);
      same_error: assert (u_patched.u_ring.error == u_base.u_ring.error);
      same_kernel_request: assert (u_patched.u_ring.kernel_request == u_base.u_ring.kernel_request);
      same_config_request: assert (u_patched.u_ring.config_request == u_base.u_ring.config_request);
      same_set_pending: assert (u_patched.u_ring.set_pending == u_base.u_ring.set_pending);
    end
  end

  // No action at a window edge: each register holds or takes its reset value. CHECK_STILL
  // selects the written registers (bit 0), the errors (bit 1), the kernel request (bit 2) and
  // the committed set's request and pending flag (bit 3).
  always_comb begin
    if (CHECK_STILL[0] && in_window) begin
      still_ctrl_enable: assert (u_patched.u_ring.ctrl_enable == before_ctrl_enable
                                 || u_patched.u_ring.ctrl_enable == 1'b0);
      still_shadow_count: assert (u_patched.u_ring.shadow_count == before_shadow_count
                                  || u_patched.u_ring.shadow_count == 4'd12);
      still_shadow_threshold: assert (u_patched.u_ring.shadow_threshold == before_shadow_threshold
                                      || u_patched.u_ring.shadow_threshold == '0);
      still_committed_count: assert (u_patched.u_ring.committed_count == before_committed_count
                                     || u_patched.u_ring.committed_count == 4'd12);
      still_committed_threshold: assert (u_patched.u_ring.committed_threshold == before_committed_threshold
                                         || u_patched.u_ring.committed_threshold == '0);
    end
    if (CHECK_STILL[1] && in_window)
      still_error: assert (u_patched.u_ring.error == before_error || u_patched.u_ring.error == '0);
    if (CHECK_STILL[2] && in_window)
      still_kernel_request: assert (!u_patched.u_ring.kernel_request || before_kernel_request);
    if (CHECK_STILL[3] && in_window) begin
      still_config_request: assert (u_patched.u_ring.config_request == before_config_request
                                    || !u_patched.u_ring.config_request);
      still_set_pending: assert (u_patched.u_ring.set_pending == before_set_pending
                                 || u_patched.u_ring.set_pending);
    end
  end

  // Every register in reset after a window edge
  always_comb begin
    if (CHECK_NONE && in_window) begin
      none_ctrl_enable: assert (u_patched.u_ring.ctrl_enable == 1'b0);
      none_shadow_count: assert (u_patched.u_ring.shadow_count == 4'd12);
      none_shadow_threshold: assert (u_patched.u_ring.shadow_threshold == '0);
      none_committed_count: assert (u_patched.u_ring.committed_count == 4'd12);
      none_committed_threshold: assert (u_patched.u_ring.committed_threshold == '0);
      none_error: assert (u_patched.u_ring.error == '0);
      none_kernel_request: assert (!u_patched.u_ring.kernel_request);
      none_config_request: assert (!u_patched.u_ring.config_request);
      none_set_pending: assert (u_patched.u_ring.set_pending);
    end
  end

  // Scan test takes the pin straight through
  always_comb begin
    if (CHECK_SCAN) begin
      scan_base_rst_n: assert (base_rst_n == ring_rst_n);
      scan_base_port_rst_n: assert (base_port_rst_n == ring_rst_n);
      scan_patched_rst_n: assert (patched_rst_n == ring_rst_n);
      scan_patched_port_rst_n: assert (patched_port_rst_n == ring_rst_n);
    end
  end

endmodule
