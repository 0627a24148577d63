// Kernel word handshake around the sequencer
module che_seq_kernel_handshake #(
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
  input  logic grid_ready,
  input  logic [7:0] frames_dropped,
  input  logic [15:0] bank_conflicts,
  input  logic signed [LANES-1:0][34:0] lane_product_re,
  input  logic signed [LANES-1:0][34:0] lane_product_im,
  input  logic [31:0] pk_best_power,
  input  logic [4:0] pk_best_angle,
  input  logic [5:0] pk_best_delay,
  input  logic pk_refine_done,
  input  logic [7:0] pk_pos_a,
  input  logic [8:0] pk_pos_d,
  input  logic rf_done,
  input  logic rf_pivot_fail,
  input  logic rf_kt_rd,
  input  logic [7:0] rf_kt_addr,
  input  logic rf_dup,
  input  logic [7:0] rf_rd_pos_a,
  input  logic [8:0] rf_rd_pos_d,
  input  logic signed [17:0] rf_rd_dq_re,
  input  logic signed [17:0] rf_rd_dq_im,
  input  logic signed [13:0] rf_rd_gain_i,
  input  logic signed [13:0] rf_rd_gain_q,
  input  logic rec_ready,
  input  logic grid_sent,
  input  logic [31:0] grid_cycles,

  input  logic kernel_request,
  output logic kernel_done_flag
);

  logic kw_valid;
  logic kw_done;
  logic kernel_request_seen;

  // Leave every other output open. The sequencer reads kw_done nowhere, so the mutation reaches
  // no other output.
  logic rd_en;
  logic [7:0] rd_addr;
  logic grid_release;
  logic xb_rd_valid;
  logic xb_rd_set;
  logic [LANES/2-1:0] xb_rd_slot_valid;
  logic [LANES/2-1:0][4:0] xb_rd_row;
  logic [LANES/2-1:0][4:0] xb_rd_col;
  logic xb_rd_intake;
  logic xb_rd_half;
  logic xb_rd_butterfly;
  logic xb_wr_valid;
  logic xb_wr_set;
  logic [LANES/2-1:0][4:0] xb_wr_row;
  logic [LANES/2-1:0][4:0] xb_wr_col;
  logic xb_wr_column_order;
  logic lane_active;
  logic [1:0] lane_op;
  logic [LANES-1:0][31:0] lane_coef;
  logic [LANES-1:0][35:0] lane_factor;
  logic pk_search_valid;
  logic pk_search_first;
  logic pk_column_order;
  logic [LANES/2-1:0][4:0] pk_row;
  logic [LANES/2-1:0][4:0] pk_col;
  logic pk_probe_valid;
  logic [1:0] pk_probe_index;
  logic pk_probe_point;
  logic rf_grid_clear;
  logic rf_start;
  logic [3:0] rf_k;
  logic [7:0] rf_pos_a;
  logic [8:0] rf_pos_d;
  logic signed [47:0] rf_corr_re;
  logic signed [47:0] rf_corr_im;
  logic [127:0] rf_kt_data;
  logic [7:0] rf_q_pos_a;
  logic [8:0] rf_q_pos_d;
  logic [3:0] rf_rd_index;
  logic rec_valid;
  logic [45:0] rec_data;
  logic rec_last;
  logic [31:0] grid_stamp;
  logic [31:0] cycle_now;
  che_pkg::status_t status;

  // copy the core side of the ring's kernel handshake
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
