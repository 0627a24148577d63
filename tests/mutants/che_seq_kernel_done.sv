// Sequencer with the kernel word handshake
module che_seq_kernel_done #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cfg_enable,
  input  logic cfg_valid,
  input  logic [3:0] cfg_count,
  input  logic [31:0] cfg_threshold,
  input  logic [7:0] kw_addr,
  input  logic [127:0] kw_data,
  input  logic kernel_request,
  output logic kernel_done_flag,

  input  logic grid_ready,
  output logic rd_en,
  output logic [7:0] rd_addr,
  output logic grid_release,
  input  logic [7:0] frames_dropped,

  output logic xb_rd_valid,
  output logic xb_rd_set,
  output logic [LANES/2-1:0] xb_rd_slot_valid,
  output logic [LANES/2-1:0][4:0] xb_rd_row,
  output logic [LANES/2-1:0][4:0] xb_rd_col,
  output logic xb_rd_intake,
  output logic xb_rd_half,
  output logic xb_rd_butterfly,
  output logic xb_wr_valid,
  output logic xb_wr_set,
  output logic [LANES/2-1:0][4:0] xb_wr_row,
  output logic [LANES/2-1:0][4:0] xb_wr_col,
  output logic xb_wr_column_order,
  input  logic [15:0] bank_conflicts,

  output logic lane_active,
  output logic [1:0] lane_op,
  output logic [LANES-1:0][31:0] lane_coef,
  output logic [LANES-1:0][35:0] lane_factor,
  input  logic signed [LANES-1:0][34:0] lane_product_re,
  input  logic signed [LANES-1:0][34:0] lane_product_im,

  output logic pk_search_valid,
  output logic pk_search_first,
  output logic pk_column_order,
  output logic [LANES/2-1:0][4:0] pk_row,
  output logic [LANES/2-1:0][4:0] pk_col,
  output logic pk_probe_valid,
  output logic [1:0] pk_probe_index,
  output logic pk_probe_point,
  input  logic [31:0] pk_best_power,
  input  logic [4:0] pk_best_angle,
  input  logic [5:0] pk_best_delay,
  input  logic pk_refine_done,
  input  logic [7:0] pk_pos_a,
  input  logic [8:0] pk_pos_d,

  output logic rf_grid_clear,
  output logic rf_start,
  output logic [3:0] rf_k,
  output logic [7:0] rf_pos_a,
  output logic [8:0] rf_pos_d,
  output logic signed [47:0] rf_corr_re,
  output logic signed [47:0] rf_corr_im,
  input  logic rf_done,
  input  logic rf_pivot_fail,
  input  logic rf_kt_rd,
  input  logic [7:0] rf_kt_addr,
  output logic [127:0] rf_kt_data,
  output logic [7:0] rf_q_pos_a,
  output logic [8:0] rf_q_pos_d,
  input  logic rf_dup,
  output logic [3:0] rf_rd_index,
  input  logic [7:0] rf_rd_pos_a,
  input  logic [8:0] rf_rd_pos_d,
  input  logic signed [17:0] rf_rd_dq_re,
  input  logic signed [17:0] rf_rd_dq_im,
  input  logic signed [13:0] rf_rd_gain_i,
  input  logic signed [13:0] rf_rd_gain_q,

  output logic rec_valid,
  output logic [45:0] rec_data,
  output logic rec_last,
  input  logic rec_ready,
  output logic [31:0] grid_stamp,
  output logic [31:0] cycle_now,
  input  logic grid_sent,
  input  logic [31:0] grid_cycles,

  output che_pkg::status_t status
);

  logic kw_valid;
  logic kw_done;
  logic kernel_request_seen;

  // Copy the core side of the ring's kernel handshake, the only reader of kw_done
  che_sync u_kernel_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(kernel_request),
    .q(kernel_request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      kernel_done_flag <= 1'b0;
    else
      kernel_done_flag <= kernel_request_seen && (kernel_done_flag || kw_done);
  end

  assign kw_valid = kernel_request_seen && !kernel_done_flag;

  che_seq #(.LANES(LANES)) u_seq (.*);

endmodule
