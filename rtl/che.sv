// Binnacle-CHE top
module che #(
  parameter int LANES = 4
) (
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic pilot_tvalid,
  output logic pilot_tready,
  input  logic [127:0] pilot_tdata,
  input  logic pilot_tlast,

  output logic atom_tvalid,
  input  logic atom_tready,
  output logic [63:0] atom_tdata,
  output logic atom_tlast,

  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_start,
  output logic [15:0] ring_out_data,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int SLOTS = LANES / 2;

  // Stop the elaboration at any other lane count, because only four and eight lanes fit a butterfly group to one access group
  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    che_lanes_must_be_4_or_8 u_lanes_check ();
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  // Each domain's synchronizer gives the port gates a copy of their own, so that they stay off
  // the reset tree of every register while entering reset at the same edge.
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_port_rst_n;
  logic core_far_port_rst_n;
  logic ring_port_rst_n;

  // Hold every core reset for at least nine core cycles (5.625 ns at 625 ps), more than a ring_clk period
  // and the set-up and hold of the ring's synchronizer, so that the ring takes every core reset.
  // The atom stream's port gate takes a third copy, so that the layout can place it at the east edge,
  // away from the shared copy by the reset pin.
  che_reset_sync #(
    .HOLD_CYCLES(9),
    .FAR_PORT_COPY(1)
  ) u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n_sync),
    .port_rst_n_out(core_port_rst_n),
    .far_port_rst_n_out(core_far_port_rst_n)
  );

  che_reset_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_rst_n_sync),
    .port_rst_n_out(ring_port_rst_n),
    .far_port_rst_n_out()
  );

  // Intake
  logic inb_rd_en;
  logic [7:0] inb_rd_addr;
  logic [127:0] inb_rd_data0;
  logic [127:0] inb_rd_data1;
  logic grid_ready;
  logic grid_release;
  logic [7:0] frames_dropped;

  che_intake u_intake (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .port_rst_n(core_port_rst_n),
    .scan_en(scan_en),
    .pilot_tvalid(pilot_tvalid),
    .pilot_tready(pilot_tready),
    .pilot_tdata(pilot_tdata),
    .pilot_tlast(pilot_tlast),
    .rd_en(inb_rd_en),
    .rd_addr(inb_rd_addr),
    .rd_data0(inb_rd_data0),
    .rd_data1(inb_rd_data1),
    .grid_ready(grid_ready),
    .grid_release(grid_release),
    .frames_dropped(frames_dropped)
  );

  // Register ring
  logic cfg_enable;
  logic cfg_valid;
  logic [3:0] cfg_count;
  logic [31:0] cfg_threshold;
  logic kw_valid;
  logic [7:0] kw_addr;
  logic [127:0] kw_data;
  logic kw_done;
  che_pkg::status_t status;

  che_ring #(.LANES(LANES)) u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .ring_port_rst_n(ring_port_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .cfg_enable(cfg_enable),
    .cfg_valid(cfg_valid),
    .cfg_count(cfg_count),
    .cfg_threshold(cfg_threshold),
    .kw_valid(kw_valid),
    .kw_addr(kw_addr),
    .kw_data(kw_data),
    .kw_done(kw_done),
    .status(status)
  );

  // Refit
  logic rf_grid_clear;
  logic rf_start;
  logic [3:0] rf_k;
  logic [7:0] rf_pos_a;
  logic [8:0] rf_pos_d;
  logic signed [47:0] rf_corr_re;
  logic signed [47:0] rf_corr_im;
  logic rf_done;
  logic rf_pivot_fail;
  logic rf_kt_rd;
  logic [7:0] rf_kt_addr;
  logic [127:0] rf_kt_data;
  logic [7:0] rf_q_pos_a;
  logic [8:0] rf_q_pos_d;
  logic rf_dup;
  logic [3:0] rf_rd_index;
  logic [7:0] rf_rd_pos_a;
  logic [8:0] rf_rd_pos_d;
  logic signed [17:0] rf_rd_dq_re;
  logic signed [17:0] rf_rd_dq_im;
  logic signed [13:0] rf_rd_gain_i;
  logic signed [13:0] rf_rd_gain_q;

  che_refit u_refit (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .grid_clear(rf_grid_clear),
    .start(rf_start),
    .k(rf_k),
    .pos_a(rf_pos_a),
    .pos_d(rf_pos_d),
    .corr_re(rf_corr_re),
    .corr_im(rf_corr_im),
    .done(rf_done),
    .pivot_fail(rf_pivot_fail),
    .kt_rd(rf_kt_rd),
    .kt_addr(rf_kt_addr),
    .kt_data(rf_kt_data),
    .q_pos_a(rf_q_pos_a),
    .q_pos_d(rf_q_pos_d),
    .dup(rf_dup),
    .rd_index(rf_rd_index),
    .rd_pos_a(rf_rd_pos_a),
    .rd_pos_d(rf_rd_pos_d),
    .rd_dq_re(rf_rd_dq_re),
    .rd_dq_im(rf_rd_dq_im),
    .rd_gain_i(rf_rd_gain_i),
    .rd_gain_q(rf_rd_gain_q)
  );

  // Atom output
  logic rec_valid;
  logic [45:0] rec_data;
  logic rec_last;
  logic rec_ready;
  logic [31:0] grid_stamp;
  logic [31:0] cycle_now;
  logic grid_sent;
  logic [31:0] grid_cycles;
  logic draining;

  che_atom_out u_atom_out (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .port_rst_n(core_far_port_rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready),
    .grid_stamp(grid_stamp),
    .cycle_now(cycle_now),
    .atom_tvalid(atom_tvalid),
    .atom_tready(atom_tready),
    .atom_tdata(atom_tdata),
    .atom_tlast(atom_tlast),
    .grid_sent(grid_sent),
    .grid_cycles(grid_cycles),
    .draining(draining)
  );

  // Sequencer, crossbar, lanes and peak search
  logic xb_rd_valid;
  logic xb_rd_set;
  logic [SLOTS-1:0] xb_rd_slot_valid;
  logic [SLOTS-1:0][4:0] xb_rd_row;
  logic [SLOTS-1:0][4:0] xb_rd_col;
  logic xb_rd_intake;
  logic xb_rd_half;
  logic xb_rd_butterfly;
  logic xb_wr_valid;
  logic xb_wr_set;
  logic [SLOTS-1:0][4:0] xb_wr_row;
  logic [SLOTS-1:0][4:0] xb_wr_col;
  logic xb_wr_column_order;
  logic [15:0] bank_conflicts;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic lane_active;
  logic [1:0] lane_op;
  logic [LANES-1:0][31:0] lane_coef;
  logic [LANES-1:0][35:0] lane_factor;
  logic [LANES-1:0][31:0] lane_y;
  logic [LANES-1:0][31:0] lane_power;
  logic signed [LANES-1:0][34:0] lane_product_re;
  logic signed [LANES-1:0][34:0] lane_product_im;
  logic pk_search_valid;
  logic pk_search_first;
  logic pk_column_order;
  logic [SLOTS-1:0][4:0] pk_row;
  logic [SLOTS-1:0][4:0] pk_col;
  logic pk_probe_valid;
  logic [1:0] pk_probe_index;
  logic pk_probe_point;
  logic [31:0] pk_best_power;
  logic [4:0] pk_best_angle;
  logic [5:0] pk_best_delay;
  logic pk_refine_done;
  logic [7:0] pk_pos_a;
  logic [8:0] pk_pos_d;

  che_seq #(.LANES(LANES)) u_seq (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .cfg_enable(cfg_enable),
    .cfg_valid(cfg_valid),
    .cfg_count(cfg_count),
    .cfg_threshold(cfg_threshold),
    .kw_valid(kw_valid),
    .kw_addr(kw_addr),
    .kw_data(kw_data),
    .kw_done(kw_done),
    .grid_ready(grid_ready),
    .rd_en(inb_rd_en),
    .rd_addr(inb_rd_addr),
    .grid_release(grid_release),
    .frames_dropped(frames_dropped),
    .xb_rd_valid(xb_rd_valid),
    .xb_rd_set(xb_rd_set),
    .xb_rd_slot_valid(xb_rd_slot_valid),
    .xb_rd_row(xb_rd_row),
    .xb_rd_col(xb_rd_col),
    .xb_rd_intake(xb_rd_intake),
    .xb_rd_half(xb_rd_half),
    .xb_rd_butterfly(xb_rd_butterfly),
    .xb_wr_valid(xb_wr_valid),
    .xb_wr_set(xb_wr_set),
    .xb_wr_row(xb_wr_row),
    .xb_wr_col(xb_wr_col),
    .xb_wr_column_order(xb_wr_column_order),
    .bank_conflicts(bank_conflicts),
    .lane_active(lane_active),
    .lane_op(lane_op),
    .lane_coef(lane_coef),
    .lane_factor(lane_factor),
    .lane_product_re(lane_product_re),
    .lane_product_im(lane_product_im),
    .pk_search_valid(pk_search_valid),
    .pk_search_first(pk_search_first),
    .pk_column_order(pk_column_order),
    .pk_row(pk_row),
    .pk_col(pk_col),
    .pk_probe_valid(pk_probe_valid),
    .pk_probe_index(pk_probe_index),
    .pk_probe_point(pk_probe_point),
    .pk_best_power(pk_best_power),
    .pk_best_angle(pk_best_angle),
    .pk_best_delay(pk_best_delay),
    .pk_refine_done(pk_refine_done),
    .pk_pos_a(pk_pos_a),
    .pk_pos_d(pk_pos_d),
    .rf_grid_clear(rf_grid_clear),
    .rf_start(rf_start),
    .rf_k(rf_k),
    .rf_pos_a(rf_pos_a),
    .rf_pos_d(rf_pos_d),
    .rf_corr_re(rf_corr_re),
    .rf_corr_im(rf_corr_im),
    .rf_done(rf_done),
    .rf_pivot_fail(rf_pivot_fail),
    .rf_kt_rd(rf_kt_rd),
    .rf_kt_addr(rf_kt_addr),
    .rf_kt_data(rf_kt_data),
    .rf_q_pos_a(rf_q_pos_a),
    .rf_q_pos_d(rf_q_pos_d),
    .rf_dup(rf_dup),
    .rf_rd_index(rf_rd_index),
    .rf_rd_pos_a(rf_rd_pos_a),
    .rf_rd_pos_d(rf_rd_pos_d),
    .rf_rd_dq_re(rf_rd_dq_re),
    .rf_rd_dq_im(rf_rd_dq_im),
    .rf_rd_gain_i(rf_rd_gain_i),
    .rf_rd_gain_q(rf_rd_gain_q),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready),
    .grid_stamp(grid_stamp),
    .cycle_now(cycle_now),
    .grid_sent(grid_sent),
    .grid_cycles(grid_cycles),
    .status(status)
  );

  che_xbar #(.LANES(LANES)) u_xbar (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .rd_valid(xb_rd_valid),
    .rd_set(xb_rd_set),
    .rd_slot_valid(xb_rd_slot_valid),
    .rd_row(xb_rd_row),
    .rd_col(xb_rd_col),
    .rd_intake(xb_rd_intake),
    .rd_half(xb_rd_half),
    .rd_butterfly(xb_rd_butterfly),
    .inb_data0(inb_rd_data0),
    .inb_data1(inb_rd_data1),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .wr_valid(xb_wr_valid),
    .wr_set(xb_wr_set),
    .wr_row(xb_wr_row),
    .wr_col(xb_wr_col),
    .wr_column_order(xb_wr_column_order),
    .lane_y(lane_y),
    .bank_conflicts(bank_conflicts)
  );

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    che_lane #(.ODD(p % 2 == 1)) u_lane (
      .clk(core_clk),
      .rst_n(core_rst_n_sync),
      .scan_en(scan_en),
      .active(lane_active),
      .op(lane_op),
      .a(lane_a[p]),
      .b(lane_b[p]),
      .coef(lane_coef[p]),
      .factor(lane_factor[p]),
      .y(lane_y[p]),
      .power(lane_power[p]),
      .product_re(lane_product_re[p]),
      .product_im(lane_product_im[p])
    );
  end

  che_peak #(.LANES(LANES)) u_peak (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .power(lane_power),
    .search_valid(pk_search_valid),
    .search_first(pk_search_first),
    .column_order(pk_column_order),
    .row(pk_row),
    .col(pk_col),
    .probe_valid(pk_probe_valid),
    .probe_index(pk_probe_index),
    .probe_point(pk_probe_point),
    .best_power(pk_best_power),
    .best_angle(pk_best_angle),
    .best_delay(pk_best_delay),
    .refine_done(pk_refine_done),
    .pos_a(pk_pos_a),
    .pos_d(pk_pos_d)
  );

endmodule
