// Core sequencer
module che_seq #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cfg_enable,
  input  logic cfg_valid,
  input  logic [3:0] cfg_count,
  input  logic [31:0] cfg_threshold,
  input  logic kw_valid,
  input  logic [7:0] kw_addr,
  input  logic [127:0] kw_data,
  output logic kw_done,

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

  import che_pkg::*;

  localparam int SLOTS = LANES / 2;
  localparam int HALF = SLOTS / 2;
  localparam int GROUP_BITS = (LANES == 8) ? 3 : 4;
  localparam int COUNT_BITS = 5 + GROUP_BITS;
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = '1;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = '1;

  // Idle issue cycles between chained passes and sweeps
  localparam int GAP = 10;

  // Cycles from the last issue until the peak register holds the result
  localparam int PEAK_DRAIN = 15 + GROUP_BITS;

  // Cycles from the last issue until the lane products reach the row sums
  localparam int CORR_DRAIN = 11;

  localparam logic [2:0] KIND_ROW = 3'd0;
  localparam logic [2:0] KIND_COL = 3'd1;
  localparam logic [2:0] KIND_CORR = 3'd2;
  localparam logic [2:0] KIND_UPDATE = 3'd3;
  localparam logic [2:0] KIND_PROBE = 3'd4;

  localparam logic [1:0] OP_TRANSFORM = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_CORRELATE = 2'd2;
  localparam logic [1:0] OP_PASS = 2'd3;

  localparam int DEPTH = 12;

  typedef struct packed {
    logic valid;
    logic [2:0] kind;
    logic [3:0] pass;
    logic [COUNT_BITS-1:0] count;
    logic set;
    logic peak;
    logic [1:0] probe_index;
    logic probe_point;
  } desc_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_RUN,
    S_DRAIN,
    S_CHECK,
    S_PROBE,
    S_REFINE,
    S_DUPLICATE,
    S_REFIT,
    S_PROLOGUE,
    S_RECORD_WAIT,
    S_RECORD
  } state_t;

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    reverse5 = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    reverse6 = {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    reverse4 = {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic logic [2:0] reverse3(input logic [2:0] value);
    reverse3 = {value[0], value[1], value[2]};
  endfunction

  // Find the canonical index (p + 4) >> 3 of a position in eighths
  function automatic logic [4:0] angle_index(input logic [7:0] position);
    angle_index = position[7:3] + 5'(position[2]);
  endfunction

  function automatic logic [5:0] delay_index(input logic [8:0] position);
    delay_index = position[8:3] + 6'(position[2]);
  endfunction

  function automatic logic [GROUP_BITS-1:0] major_of(input desc_t desc);
    if (desc.kind == KIND_CORR || desc.kind == KIND_UPDATE) begin
      major_of = desc.count[COUNT_BITS-1:5];
    end else begin
      major_of = '0;
    end
  endfunction

  // Word column of a sweep issue
  function automatic logic [4:0] sweep_col(input desc_t desc);
    sweep_col = desc.count[4:0];
  endfunction

  // Row or word column of a transform issue, and the group in it
  function automatic logic [4:0] pass_line(input desc_t desc);
    pass_line = desc.count[COUNT_BITS-1:GROUP_BITS];
  endfunction

  function automatic logic [GROUP_BITS-1:0] pass_group(input desc_t desc);
    pass_group = desc.count[GROUP_BITS-1:0];
  endfunction

  state_t state;
  state_t drain_next;
  logic [4:0] drain_count;
  logic grid_active;

  // Grid configuration, taken between grids
  logic [3:0] atom_count;
  logic [31:0] threshold;

  // Chain of passes or sweeps
  logic [2:0] chain_kind;
  logic [3:0] chain_index;
  logic [3:0] chain_last;
  logic [COUNT_BITS-1:0] issue_count;
  logic [3:0] gap_count;
  logic issuing;
  logic current_set;

  // Atom of the running sweep and of the next one
  logic [7:0] sweep_pos_a;
  logic [8:0] sweep_pos_d;
  logic [35:0] sweep_dq;
  logic [7:0] next_pos_a;
  logic [8:0] next_pos_d;
  logic [35:0] next_dq;

  // Search state
  logic [3:0] atoms;
  logic [1:0] stop_reason;
  logic [2:0] probe_count;
  logic [4:0] probe_row;
  logic [4:0] probe_col;
  logic [7:0] candidate_pos_a;
  logic [8:0] candidate_pos_d;
  logic refit_running;

  // Records
  logic [3:0] record_index;
  logic record_fetch;
  logic record_fetch_last;
  logic record_empty;

  // Kernel table pins and handshake
  logic kt_ce;
  logic kt_we;
  logic [7:0] kt_addr;
  logic [127:0] kt_wdata;
  logic [127:0] kt_rdata;
  logic [127:0] kt_read_q;
  logic kw_seen;
  logic kw_write;

  // Issue register and descriptors, indexed by the cycles after the issue
  desc_t issue_q;
  desc_t desc [1:DEPTH];

  // Status counters
  logic [31:0] cycle_count;
  logic [31:0] issue_cycles;
  logic [31:0] issue_cycles_last;
  logic [31:0] lane_points;
  logic [31:0] lane_points_last;
  logic [1:0] stop_reason_last;
  logic [3:0] atoms_last;
  logic [15:0] grids_done;

  // Canonical forms of the sweep atom
  logic [4:0] sweep_ia;
  logic [2:0] sweep_oa;
  logic [5:0] sweep_id;
  logic [2:0] sweep_od;
  logic [4:0] next_ia;
  logic [2:0] next_oa;

  assign sweep_ia = angle_index(sweep_pos_a);
  assign sweep_oa = sweep_pos_a[2:0] ^ 3'b100;
  assign sweep_id = delay_index(sweep_pos_d);
  assign sweep_od = sweep_pos_d[2:0] ^ 3'b100;
  assign next_ia = angle_index(next_pos_a);
  assign next_oa = next_pos_a[2:0] ^ 3'b100;

  // Decode the issue stage
  desc_t issue;
  logic issue_sweep;
  logic issue_delay_read;
  logic issue_angle_read;
  logic issue_angle_next;
  logic [4:0] angle_row;
  logic [7:0] angle_addr;
  logic [7:0] delay_addr;
  logic [3:0] delay_e;
  logic [2:0] angle_e;

  assign issue = issue_q;
  assign issue_sweep = issue.valid && (issue.kind == KIND_CORR || issue.kind == KIND_UPDATE);
  assign issue_delay_read = issue_sweep && !sweep_col(issue)[0];

  always_comb begin
    issue_angle_read = 1'b0;
    issue_angle_next = 1'b0;
    angle_row = {major_of(issue), {(5 - GROUP_BITS){1'b0}}};
    if (issue_sweep && issue.kind == KIND_CORR && sweep_col(issue) == 5'd31) begin
      issue_angle_read = 1'b1;
    end
    if (issue_sweep && issue.kind == KIND_UPDATE && sweep_col(issue) == 5'd3) begin
      if (major_of(issue) != LAST_GROUP) begin
        issue_angle_read = 1'b1;
        angle_row = {major_of(issue) + 1'b1, {(5 - GROUP_BITS){1'b0}}};
      end else if (chain_index != chain_last) begin
        issue_angle_read = 1'b1;
        issue_angle_next = 1'b1;
        angle_row = '0;
      end
    end
  end

  assign delay_e = reverse4(sweep_col(issue)[4:1]) - sweep_id[3:0];
  assign delay_addr = 8'd64 + {1'b0, sweep_od, delay_e};
  assign angle_e = reverse3(angle_row[4:2]) - (issue_angle_next ? next_ia[2:0] : sweep_ia[2:0]);
  assign angle_addr = {2'b00, (issue_angle_next ? next_oa : sweep_oa), angle_e};

  // Prologue request for the first row group of atom 0
  logic prologue_request;

  // Row factor and correlation unit
  logic ka_request;
  logic [4:0] ka_index;
  logic [35:0] ka_dq;
  logic factor_advance;
  logic rowfactor_busy;
  logic [SLOTS-1:0][35:0] row_factor;
  logic corr_clear;
  logic [127:0] kt_word;

  assign ka_request = issue_angle_read || prologue_request;
  assign ka_index = issue_angle_next ? next_ia : sweep_ia;
  assign ka_dq = issue_angle_next ? next_dq : sweep_dq;
  assign kt_word = kt_read_q;

  che_rowfactor #(.LANES(LANES)) u_rowfactor (
    .clk(clk),
    .rst_n(rst_n),
    .ka_request(ka_request),
    .ka_correlate(issue.kind == KIND_CORR),
    .ka_row(prologue_request ? 5'd0 : angle_row),
    .ka_index(ka_index),
    .ka_dq(ka_dq),
    .kt_word(kt_word),
    .factor_advance(factor_advance),
    .factor(row_factor),
    .corr_clear(corr_clear),
    .corr_valid(desc[8].valid && desc[8].kind == KIND_CORR),
    .corr_first(sweep_col(desc[8]) == 5'd0),
    .corr_last(sweep_col(desc[8]) == 5'd31),
    .product_re(lane_product_re),
    .product_im(lane_product_im),
    .corr_re(rf_corr_re),
    .corr_im(rf_corr_im),
    .busy(rowfactor_busy)
  );

  // Kernel table, shared by ring writes, refit reads and sweep reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kt_ce <= 1'b0;
      kt_we <= 1'b0;
    end else begin
      kt_ce <= kw_write || (refit_running && rf_kt_rd) || issue_delay_read || ka_request;
      kt_we <= kw_write;
    end
  end

  // Load the kernel word only on a write, because it crosses from the ring and is held only while requested
  always_ff @(posedge clk) begin
    if (kw_write) begin
      kt_wdata <= kw_data;
      kt_addr <= kw_addr;
    end else if (refit_running) begin
      kt_addr <= rf_kt_addr;
    end else if (issue_delay_read) begin
      kt_addr <= delay_addr;
    end else begin
      kt_addr <= angle_addr;
    end
  end

  che_sram_256x128 u_ktab (
    .clk(clk),
    .ce(kt_ce),
    .we(kt_we),
    .addr(kt_addr),
    .wdata(kt_wdata),
    .rdata(kt_rdata)
  );

  always_ff @(posedge clk) begin
    kt_read_q <= kt_rdata;
  end

  assign rf_kt_data = kt_read_q;

  // Hold each delay word for its two word columns
  logic [KT_RD_LAT:1] delay_read_delay;
  logic [127:0] delay_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_read_delay <= '0;
    end else begin
      delay_read_delay <= {delay_read_delay[KT_RD_LAT-1:1], issue_delay_read};
    end
  end

  always_ff @(posedge clk) begin
    if (delay_read_delay[KT_RD_LAT]) begin
      delay_word <= kt_read_q;
    end
  end

  // Accept one kernel word each time the request rises
  assign kw_write = state == S_IDLE && kw_valid && !kw_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kw_seen <= 1'b0;
      kw_done <= 1'b0;
    end else begin
      kw_done <= kw_write;
      if (kw_write) begin
        kw_seen <= 1'b1;
      end else if (!kw_valid) begin
        kw_seen <= 1'b0;
      end
    end
  end

  // Twiddles for the transform passes
  logic [SLOTS-1:0][31:0] twiddle;
  logic [4:0] twiddle_base;

  assign twiddle_base = (issue.kind == KIND_COL) ? 5'(pass_group(issue) * HALF) : 5'(pass_group(issue) * SLOTS);

  che_twiddle #(.LANES(LANES), .LATENCY(4)) u_twiddle (
    .clk(clk),
    .column(issue.kind == KIND_COL),
    .stage(issue.pass >= 4'd6 ? 3'(issue.pass - 4'd6) : issue.pass[2:0]),
    .base(twiddle_base),
    .twiddle(twiddle)
  );

  // Read request to the crossbar and the intake buffer
  always_comb begin
    xb_rd_valid = issue.valid;
    xb_rd_set = issue.set;
    xb_rd_intake = issue.valid && issue.kind == KIND_ROW && issue.pass == 4'd0;
    xb_rd_butterfly = issue.kind == KIND_ROW || issue.kind == KIND_COL;
    xb_rd_half = (LANES == 4) ? pass_group(issue)[0] : 1'b0;
    xb_rd_slot_valid = (issue.kind == KIND_PROBE) ? SLOTS'(1) : '1;
    for (int i = 0; i < SLOTS; i++) begin
      logic [4:0] offset;
      offset = 5'((i % HALF) + (i / HALF) * 16);
      case (issue.kind)
        KIND_ROW: begin
          xb_rd_row[i] = pass_line(issue);
          xb_rd_col[i] = 5'(pass_group(issue) * HALF) + offset;
        end
        KIND_COL: begin
          xb_rd_row[i] = 5'(pass_group(issue) * HALF) + offset;
          xb_rd_col[i] = pass_line(issue);
        end
        KIND_PROBE: begin
          xb_rd_row[i] = probe_row;
          xb_rd_col[i] = probe_col;
        end
        default: begin
          xb_rd_row[i] = 5'(major_of(issue) * SLOTS + i);
          xb_rd_col[i] = sweep_col(issue);
        end
      endcase
    end
  end

  assign rd_en = xb_rd_intake;
  assign rd_addr = (LANES == 8) ? {pass_line(issue), 3'(pass_group(issue))} : {pass_line(issue), 3'(pass_group(issue) >> 1)};

  // Lane controls, one cycle ahead of the lane inputs
  desc_t lane_desc;
  logic [1:0][5:0] kernel_distance;
  logic [1:0][31:0] kernel_value;

  assign lane_desc = desc[4];

  for (genvar parity = 0; parity < 2; parity++) begin : g_kernel
    assign kernel_distance[parity] = {1'(parity), sweep_col(lane_desc)[0], reverse4(sweep_col(lane_desc)[4:1])} - sweep_id;
    assign kernel_value[parity] = delay_word[32*kernel_distance[parity][5:4] +: 32];
  end

  always_ff @(posedge clk) begin
    case (lane_desc.kind)
      KIND_UPDATE: lane_op <= OP_UPDATE;
      KIND_CORR: lane_op <= OP_CORRELATE;
      KIND_PROBE: lane_op <= OP_PASS;
      default: lane_op <= OP_TRANSFORM;
    endcase
    for (int p = 0; p < LANES; p++) begin
      if (lane_desc.kind == KIND_ROW || lane_desc.kind == KIND_COL) begin
        lane_coef[p] <= twiddle[p / 2];
      end else begin
        lane_coef[p] <= kernel_value[p % 2];
      end
    end
  end

  // Open the lane clocks from the lane input stage to the squared magnitude
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
    end else begin
      lane_active <= desc[4].valid || desc[5].valid || desc[6].valid || desc[7].valid || desc[8].valid || desc[9].valid || desc[10].valid;
    end
  end

  assign factor_advance = lane_desc.valid && lane_desc.kind == KIND_UPDATE && sweep_col(lane_desc) == 5'd0;

  for (genvar p = 0; p < LANES; p++) begin : g_factor
    assign lane_factor[p] = row_factor[p / 2];
  end

  // Write request, aligned with the lane results
  desc_t write_desc;

  assign write_desc = desc[10];

  always_comb begin
    xb_wr_valid = write_desc.valid && (write_desc.kind == KIND_ROW || write_desc.kind == KIND_COL || write_desc.kind == KIND_UPDATE);
    xb_wr_set = !write_desc.set;
    xb_wr_column_order = write_desc.kind == KIND_COL;
    for (int i = 0; i < SLOTS; i++) begin
      case (write_desc.kind)
        KIND_ROW: begin
          xb_wr_row[i] = pass_line(write_desc);
          xb_wr_col[i] = 5'(pass_group(write_desc) * SLOTS + i);
        end
        KIND_COL: begin
          xb_wr_row[i] = 5'(pass_group(write_desc) * SLOTS + i);
          xb_wr_col[i] = pass_line(write_desc);
        end
        default: begin
          xb_wr_row[i] = 5'(major_of(write_desc) * SLOTS + i);
          xb_wr_col[i] = sweep_col(write_desc);
        end
      endcase
    end
  end

  // Peak search on the written points of the last pass or sweep
  logic [SLOTS-1:0][4:0] peak_row_q;
  logic [SLOTS-1:0][4:0] peak_col_q;
  logic [SLOTS-1:0][4:0] peak_row_q2;
  logic [SLOTS-1:0][4:0] peak_col_q2;

  always_ff @(posedge clk) begin
    peak_row_q <= xb_wr_row;
    peak_col_q <= xb_wr_col;
    peak_row_q2 <= peak_row_q;
    peak_col_q2 <= peak_col_q;
  end

  assign pk_search_valid = desc[DEPTH].valid && desc[DEPTH].peak;
  assign pk_search_first = desc[DEPTH].count == '0;
  assign pk_column_order = desc[DEPTH].kind == KIND_COL;
  assign pk_row = peak_row_q2;
  assign pk_col = peak_col_q2;
  assign pk_probe_valid = desc[DEPTH].valid && desc[DEPTH].kind == KIND_PROBE;
  assign pk_probe_index = desc[DEPTH].probe_index;
  assign pk_probe_point = desc[DEPTH].probe_point;

  // Move the descriptors down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= DEPTH; k++) begin
        desc[k] <= '0;
      end
    end else begin
      desc[1] <= issue_q;
      for (int k = 2; k <= DEPTH; k++) begin
        desc[k] <= desc[k-1];
      end
    end
  end

  // Release the intake buffer once its last word is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_release <= 1'b0;
    end else begin
      grid_release <= desc[INB_RD_LAT-1].valid && desc[INB_RD_LAT-1].kind == KIND_ROW && desc[INB_RD_LAT-1].pass == 4'd0 && desc[INB_RD_LAT-1].count == LAST_COUNT;
    end
  end

  // Neighbour addresses through the bit reversal
  logic [4:0] neighbour_angle;
  logic [5:0] neighbour_delay;
  logic [5:0] neighbour_col;

  always_comb begin
    neighbour_angle = pk_best_angle;
    neighbour_delay = pk_best_delay;
    case (probe_count[1:0])
      2'd0: neighbour_angle = pk_best_angle - 5'd1;
      2'd1: neighbour_angle = pk_best_angle + 5'd1;
      2'd2: neighbour_delay = pk_best_delay - 6'd1;
      default: neighbour_delay = pk_best_delay + 6'd1;
    endcase
    neighbour_col = reverse6(neighbour_delay);
  end

  // Grid start and end
  logic grid_start;
  logic grid_end;

  assign grid_start = state == S_IDLE && !kw_write && grid_ready && cfg_enable && cfg_valid;
  assign grid_end = state == S_RECORD && (record_empty || record_index + 4'd1 == atoms);

  // Main sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      drain_next <= S_IDLE;
      drain_count <= '0;
      grid_active <= 1'b0;
      issue_q <= '0;
      issuing <= 1'b0;
      gap_count <= '0;
      issue_count <= '0;
      chain_kind <= KIND_ROW;
      chain_index <= '0;
      chain_last <= '0;
      current_set <= 1'b0;
      atoms <= '0;
      stop_reason <= STOP_COUNT;
      probe_count <= '0;
      refit_running <= 1'b0;
      rf_grid_clear <= 1'b0;
      rf_start <= 1'b0;
      rf_rd_index <= '0;
      prologue_request <= 1'b0;
      corr_clear <= 1'b0;
      record_fetch <= 1'b0;
      record_fetch_last <= 1'b0;
      record_empty <= 1'b0;
      record_index <= '0;
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      issue_cycles <= '0;
      lane_points <= '0;
    end else begin
      rf_grid_clear <= 1'b0;
      rf_start <= 1'b0;
      prologue_request <= 1'b0;
      corr_clear <= 1'b0;
      issue_q <= '0;
      record_fetch <= 1'b0;
      rec_valid <= 1'b0;
      rec_last <= 1'b0;

      case (state)
        S_IDLE: begin
          grid_active <= 1'b0;
          if (grid_start) begin
            grid_active <= 1'b1;
            atoms <= '0;
            current_set <= 1'b0;
            rf_grid_clear <= 1'b1;
            issue_cycles <= '0;
            lane_points <= '0;
            chain_kind <= KIND_ROW;
            chain_index <= '0;
            chain_last <= 4'd10;
            issue_count <= '0;
            gap_count <= '0;
            issuing <= 1'b1;
            drain_next <= S_CHECK;
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (issuing) begin
            issue_q.valid <= 1'b1;
            issue_q.count <= issue_count;
            issue_cycles <= issue_cycles + 32'd1;
            if (chain_kind == KIND_ROW || chain_kind == KIND_COL) begin
              issue_q.kind <= (chain_index >= 4'd6) ? KIND_COL : KIND_ROW;
              issue_q.pass <= chain_index;
              issue_q.set <= !chain_index[0];
              issue_q.peak <= chain_index == 4'd10;
            end else begin
              issue_q.kind <= chain_kind;
              issue_q.set <= current_set;
              issue_q.peak <= chain_kind == KIND_UPDATE && chain_index == chain_last;
            end
            issue_count <= issue_count + 1'b1;
            if (issue_count == LAST_COUNT) begin
              issuing <= 1'b0;
              gap_count <= 4'(GAP);
              if (chain_kind == KIND_UPDATE) begin
                current_set <= !current_set;
              end
            end
          end else if (gap_count != 4'd1 && gap_count != 4'd0) begin
            gap_count <= gap_count - 4'd1;
          end else if (chain_index != chain_last) begin
            chain_index <= chain_index + 4'd1;
            issuing <= 1'b1;
            gap_count <= '0;
            if (chain_kind == KIND_UPDATE) begin
              sweep_pos_a <= next_pos_a;
              sweep_pos_d <= next_pos_d;
              sweep_dq <= next_dq;
            end
          end else begin
            state <= S_DRAIN;
            drain_count <= 5'(GAP);
          end
          if (chain_kind == KIND_UPDATE) begin
            rf_rd_index <= chain_index + 4'd1;
          end
        end

        S_DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_next == S_REFIT) begin
            if (drain_count >= 5'(CORR_DRAIN) && !rowfactor_busy) begin
              rf_start <= 1'b1;
              refit_running <= 1'b1;
              state <= S_REFIT;
            end
          end else if (drain_count >= 5'(PEAK_DRAIN)) begin
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          if (pk_best_power < threshold) begin
            stop_reason <= STOP_THRESHOLD;
            state <= S_RECORD_WAIT;
          end else begin
            probe_count <= '0;
            state <= S_PROBE;
          end
        end

        S_PROBE: begin
          issue_q.valid <= 1'b1;
          issue_q.kind <= KIND_PROBE;
          issue_q.set <= current_set;
          issue_q.probe_index <= probe_count[1:0];
          issue_q.probe_point <= neighbour_col[0];
          probe_row <= reverse5(neighbour_angle);
          probe_col <= neighbour_col[5:1];
          probe_count <= probe_count + 3'd1;
          if (probe_count == 3'd3) begin
            state <= S_REFINE;
          end
        end

        S_REFINE: begin
          if (pk_refine_done) begin
            candidate_pos_a <= pk_pos_a;
            candidate_pos_d <= pk_pos_d;
            state <= S_DUPLICATE;
          end
        end

        S_DUPLICATE: begin
          if (rf_dup) begin
            stop_reason <= STOP_DUPLICATE;
            state <= S_RECORD_WAIT;
          end else begin
            sweep_pos_a <= candidate_pos_a;
            sweep_pos_d <= candidate_pos_d;
            corr_clear <= 1'b1;
            chain_kind <= KIND_CORR;
            chain_index <= '0;
            chain_last <= '0;
            issue_count <= '0;
            issuing <= 1'b1;
            drain_next <= S_REFIT;
            state <= S_RUN;
          end
        end

        S_REFIT: begin
          if (rf_done) begin
            refit_running <= 1'b0;
            if (rf_pivot_fail) begin
              stop_reason <= STOP_PIVOT;
              state <= S_RECORD_WAIT;
            end else begin
              atoms <= atoms + 4'd1;
              if (atoms + 4'd1 == atom_count || atoms + 4'd1 == 4'(MAX_ATOMS)) begin
                stop_reason <= STOP_COUNT;
                state <= S_RECORD_WAIT;
              end else begin
                rf_rd_index <= '0;
                drain_count <= '0;
                state <= S_PROLOGUE;
              end
            end
          end
        end

        S_PROLOGUE: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == 5'd2) begin
            sweep_pos_a <= rf_rd_pos_a;
            sweep_pos_d <= rf_rd_pos_d;
            sweep_dq <= {rf_rd_dq_re, rf_rd_dq_im};
          end
          if (drain_count == 5'd3) begin
            prologue_request <= 1'b1;
          end
          if (drain_count >= 5'd6 && !rowfactor_busy) begin
            chain_kind <= KIND_UPDATE;
            chain_index <= '0;
            chain_last <= atoms - 4'd1;
            issue_count <= '0;
            issuing <= 1'b1;
            drain_next <= S_CHECK;
            rf_rd_index <= 4'd1;
            state <= S_RUN;
          end
        end

        S_RECORD_WAIT: begin
          record_index <= '0;
          record_empty <= atoms == 4'd0;
          if (rec_ready) begin
            rf_rd_index <= '0;
            state <= S_RECORD;
          end
        end

        S_RECORD: begin
          record_fetch <= 1'b1;
          record_fetch_last <= record_empty || record_index + 4'd1 == atoms;
          record_index <= record_index + 4'd1;
          rf_rd_index <= record_index + 4'd1;
          if (grid_end) begin
            grid_active <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // Count the points that passes and sweeps read, divided by the lane count
      if (issue_q.valid && issue_q.kind != KIND_PROBE && &xb_rd_slot_valid) begin
        lane_points <= lane_points + 32'd1;
      end

      // Form each record from the refit's registered read
      if (record_fetch) begin
        rec_valid <= 1'b1;
        rec_last <= record_fetch_last;
      end
    end
  end

  // Record fields: canonical index and offset of each axis, then the gains
  logic [4:0] record_ia;
  logic [5:0] record_id;

  assign record_ia = angle_index(rf_rd_pos_a);
  assign record_id = delay_index(rf_rd_pos_d);

  always_ff @(posedge clk) begin
    if (record_fetch) begin
      if (record_empty) begin
        rec_data <= 46'h2000_0000_0000;
      end else begin
        rec_data <= {1'b0, record_ia, rf_rd_pos_a[2:0], record_id, rf_rd_pos_d[2:0], rf_rd_gain_i, rf_rd_gain_q};
      end
    end
  end

  // Keep the next atom of an update chain ready for its row factors
  always_ff @(posedge clk) begin
    next_pos_a <= rf_rd_pos_a;
    next_pos_d <= rf_rd_pos_d;
    next_dq <= {rf_rd_dq_re, rf_rd_dq_im};
  end

  // Refit controls
  assign rf_k = atoms;
  assign rf_pos_a = candidate_pos_a;
  assign rf_pos_d = candidate_pos_d;
  assign rf_q_pos_a = candidate_pos_a;
  assign rf_q_pos_d = candidate_pos_d;

  // Free-running cycle counter and grid stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  assign cycle_now = cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_stamp <= '0;
    end else if (issue_q.valid && issue_q.kind == KIND_ROW && issue_q.pass == 4'd0 && issue_q.count == '0) begin
      grid_stamp <= cycle_count;
    end
  end

  // Gate the configuration and the status of the last grid, which load once a grid
  logic grid_clk;

  che_clock_gate u_grid_gate (
    .clk(clk),
    .en(grid_start | grid_end | !rst_n),
    .test_en(scan_en),
    .gclk(grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    if (grid_start) begin
      atom_count <= cfg_count;
      threshold <= cfg_threshold;
    end
  end

  always_ff @(posedge grid_clk) begin
    if (!rst_n) begin
      issue_cycles_last <= '0;
      lane_points_last <= '0;
      stop_reason_last <= STOP_COUNT;
      atoms_last <= '0;
    end else if (grid_end) begin
      issue_cycles_last <= issue_cycles;
      lane_points_last <= lane_points;
      stop_reason_last <= stop_reason;
      atoms_last <= atoms;
    end
  end

  // Count the grids whose last record has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grids_done <= '0;
    end else if (grid_sent) begin
      grids_done <= grids_done + 16'd1;
    end
  end

  always_comb begin
    status = '0;
    status.core_busy = grid_active;
    status.stop_reason = stop_reason_last;
    status.atoms_last = atoms_last;
    status.frames_dropped = frames_dropped;
    status.grids_done = grids_done;
    status.bank_conflicts = bank_conflicts;
    status.grid_cycles = grid_cycles;
    status.issue_cycles = issue_cycles_last;
    status.lane_points = lane_points_last;
  end

endmodule
