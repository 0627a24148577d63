// Least-squares refit
module che_refit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               grid_clear,
  input  logic               start,
  input  logic [3:0]         k,
  input  logic [7:0]         pos_a,
  input  logic [8:0]         pos_d,
  input  logic signed [47:0] corr_re,
  input  logic signed [47:0] corr_im,
  output logic               done,
  output logic               pivot_fail,
  output logic               kt_rd,
  output logic [7:0]         kt_addr,
  input  logic [127:0]       kt_data,
  input  logic [7:0]         q_pos_a,
  input  logic [8:0]         q_pos_d,
  output logic               dup,
  input  logic [3:0]         rd_index,
  output logic [7:0]         rd_pos_a,
  output logic [8:0]         rd_pos_d,
  output logic signed [17:0] rd_dq_re,
  output logic signed [17:0] rd_dq_im,
  output logic signed [13:0] rd_gain_i,
  output logic signed [13:0] rd_gain_q
);

  import che_pkg::*;

  localparam int ATOMS = MAX_ATOMS;
  localparam int ACCS = MAX_ATOMS - 1;
  localparam int THREADS = 6;
  localparam logic [6:0] Z_BASE = 7'd90;
  localparam logic [6:0] X_BASE = 7'd102;

  localparam logic [31:0] FLOAT_ZERO = 32'h00000000;
  localparam logic [31:0] FLOAT_HALF = 32'h3f000000;
  localparam logic [31:0] FLOAT_THREE_HALVES = 32'h3fc00000;
  localparam logic [31:0] FLOAT_MINUS_ONE = 32'hbf800000;

  // Give the store address of row i of the triangle
  function automatic logic [6:0] row_base(input logic [3:0] i);
    case (i)
      4'd0: row_base = 7'd0;
      4'd1: row_base = 7'd1;
      4'd2: row_base = 7'd3;
      4'd3: row_base = 7'd6;
      4'd4: row_base = 7'd10;
      4'd5: row_base = 7'd15;
      4'd6: row_base = 7'd21;
      4'd7: row_base = 7'd28;
      4'd8: row_base = 7'd36;
      4'd9: row_base = 7'd45;
      4'd10: row_base = 7'd55;
      4'd11: row_base = 7'd66;
      default: row_base = 7'd78;
    endcase
  endfunction

  // Track the refit sequence
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } refit_state_t;

  refit_state_t state;
  logic [3:0]   k_now;
  logic [6:0]   k_row;
  logic [6:0]   k_diagonal;
  logic [ATOMS-1:0] below_k;
  logic [ATOMS-1:0] up_to_k;
  logic [ATOMS-1:0] held;
  logic [7:0]   new_pos_a;
  logic [8:0]   new_pos_d;
  logic         pivot_seen;

  // Define the micro-operations
  typedef enum logic [3:0] {
    OP_CMAC,
    OP_CMSUB,
    OP_CMSUBC,
    OP_SCALE,
    OP_MOVE,
    OP_SQUARE,
    OP_RS0,
    OP_RS1,
    OP_RS2,
    OP_RS3,
    OP_RS4,
    OP_RS5,
    OP_DX,
    OP_HOLD
  } op_t;

  typedef enum logic [1:0] {
    SRC_STORE,
    SRC_LROW,
    SRC_XREG,
    SRC_FEEDBACK
  } source_t;

  typedef enum logic [2:0] {
    C_FEEDBACK,
    C_ACC,
    C_CORR,
    C_STORE,
    C_DREG,
    C_XREG
  } c_source_t;

  typedef enum logic [2:0] {
    ACT_NONE,
    ACT_ACC,
    ACT_LROW,
    ACT_Z,
    ACT_R,
    ACT_D,
    ACT_X,
    ACT_DQX
  } action_t;

  typedef struct packed {
    logic       valid;
    op_t        op;
    logic       half;
    source_t    x_source;
    source_t    y_source;
    source_t    y_later;
    c_source_t  c_source;
    logic       r_local;
    logic       a_zero;
    logic [3:0] index;
    logic [3:0] acc_index;
    logic       read_store;
    logic       use_keep;
    logic [6:0] read_address;
    action_t    action;
    logic       action_last;
    logic [3:0] action_index;
    logic [6:0] action_address;
  } micro_op_t;

  typedef struct packed {
    logic       valid;
    action_t    action;
    logic       last;
    logic [3:0] index;
    logic [6:0] address;
  } result_t;

  // Six threads take turns at the FMA pair, one issue a cycle. The FMA takes five cycles and its
  // operands one more, so a thread finds the result of its last operation on the feedback path
  // exactly when it issues again, and a chain of dependent operations needs no other storage.
  typedef enum logic [3:0] {
    WORK_FREE,
    WORK_S1,
    WORK_S5,
    WORK_SZ,
    WORK_SX,
    WORK_R1,
    WORK_R2,
    WORK_R3,
    WORK_R4,
    WORK_R5,
    WORK_HALF
  } work_t;

  typedef enum logic [2:0] {
    LAST_NONE,
    LAST_ACC,
    LAST_LROW,
    LAST_D,
    LAST_X
  } last_t;

  typedef enum logic [1:0] {
    OWN_NONE,
    OWN_ACC,
    OWN_D
  } owner_t;

  typedef struct packed {
    work_t      job;
    logic [3:0] m;
    logic       half;
    last_t      last;
    logic [3:0] last_index;
    owner_t     owner;
    logic [3:0] owner_index;
    logic       second_square;
    source_t    second_y;
    logic [3:0] second_index;
    logic [3:0] second_acc;
  } thread_t;

  thread_t     threads [THREADS];
  logic [2:0]  slot;
  logic [2:0]  decide_thread;
  micro_op_t   decided [3];
  result_t     results [THREADS];
  result_t     arriving;
  logic        result_write;
  logic        gram_write;
  logic [31:0] pivot_root;
  logic [31:0] pivot_value;
  logic [63:0] acc [ACCS];

  // Drive the store and capture its data
  logic        store_ce;
  logic        store_we;
  logic [6:0]  store_addr;
  logic [63:0] store_wdata;
  logic [63:0] store_rdata;
  logic [63:0] store_data;

  che_sram_128x64 u_gram (
    .clk(clk),
    .ce(store_ce),
    .we(store_we),
    .addr(store_addr),
    .wdata(store_wdata),
    .rdata(store_rdata)
  );

  always_ff @(posedge clk) begin
    store_data <= store_rdata;
  end

  // Declare the per-atom banks
  logic [7:0]  position_a [ATOMS];
  logic [8:0]  position_d [ATOMS];
  logic [63:0] lrow [ATOMS-1];
  logic [63:0] xreg [ATOMS];
  logic [35:0] dq_bank [ATOMS];
  logic [27:0] gain_bank [ATOMS];

  logic [ATOMS-1:0] position_load;
  logic [ATOMS-2:0] lrow_load;
  logic [ATOMS-1:0] xreg_load;
  logic [ATOMS-1:0] dq_load;
  logic [ATOMS-1:0] gain_load;
  logic [35:0]      dq_input;
  logic [27:0]      gain_input;

  // Instantiate the FMA pair
  logic [31:0] operand_a_re;
  logic [31:0] operand_b_re;
  logic [31:0] operand_c_re;
  logic [31:0] operand_a_im;
  logic [31:0] operand_b_im;
  logic [31:0] operand_c_im;
  logic [31:0] result_re;
  logic [31:0] result_im;

  che_fma u_fma_re (
    .clk(clk),
    .a(operand_a_re),
    .b(operand_b_re),
    .c(operand_c_re),
    .y(result_re)
  );

  che_fma u_fma_im (
    .clk(clk),
    .a(operand_a_im),
    .b(operand_b_im),
    .c(operand_c_im),
    .y(result_im)
  );

  // Read the kernels of the Gram row
  logic [4:0]  gram_read;
  logic [4:0]  gram_reads;
  logic [3:0]  gram_written;
  logic [3:0]  gram_cycle;
  logic [3:0]  gram_entry;
  logic [7:0]  delta_a;
  logic [8:0]  delta_d;
  logic [7:0]  rounded_a;
  logic [8:0]  rounded_d;
  logic [4:0]  distance_a;
  logic [5:0]  distance_d;
  logic        kernel_read;
  logic [7:0]  kernel_address;
  logic [1:0]  kernel_point;
  logic [KT_RD_LAT:0] tag_valid;
  logic [KT_RD_LAT:0] tag_delay;
  logic [1:0]  tag_point [KT_RD_LAT+1];
  logic [31:0] point;
  logic [31:0] kernel_angle;
  logic [31:0] kernel_delay;
  logic        kernel_pair_valid;
  logic        piece_valid;
  logic        product_valid;
  logic signed [47:0] gram_re;
  logic signed [47:0] gram_im;
  logic        gram_sum_valid;
  logic [3:0]  convert_valid;
  logic [31:0] convert_re;
  logic [31:0] convert_im;
  logic [63:0] corr_float;

  assign gram_entry = gram_read[4:1];
  assign kernel_read = (state == RUN) && (gram_read < gram_reads);

  // Take the difference to the new atom a cycle before the table address is formed, which keeps
  // the entry multiplexer and the subtraction out of the address path
  logic read_valid;
  logic read_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= kernel_read;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      new_pos_a <= pos_a;
      new_pos_d <= pos_d;
    end
    delta_a <= ((gram_entry < 4'(ATOMS)) ? position_a[gram_entry] : 8'd0) - new_pos_a;
    delta_d <= ((gram_entry < 4'(ATOMS)) ? position_d[gram_entry] : 9'd0) - new_pos_d;
    read_delay <= gram_read[0];
  end

  // Address the table by the canonical form of the position difference
  assign rounded_a = delta_a + 8'd4;
  assign rounded_d = delta_d + 9'd4;
  assign distance_a = 5'd0 - rounded_a[7:3];
  assign distance_d = 6'd0 - rounded_d[8:3];

  always_comb begin
    if (!read_delay) begin
      kernel_address = 8'(KT_ANGLE_BASE) + {2'b00, rounded_a[2:0], distance_a[2:0]};
      kernel_point = distance_a[4:3];
    end else begin
      kernel_address = 8'(KT_DELAY_BASE) + {1'b0, rounded_d[2:0], distance_d[3:0]};
      kernel_point = distance_d[5:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kt_rd <= 1'b0;
      tag_valid <= '0;
    end else begin
      kt_rd <= read_valid;
      tag_valid <= {tag_valid[KT_RD_LAT-1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    kt_addr <= kernel_address;
    tag_delay <= {tag_delay[KT_RD_LAT-1:0], read_delay};
    tag_point[0] <= kernel_point;
    for (int i = 1; i <= KT_RD_LAT; i++) begin
      tag_point[i] <= tag_point[i-1];
    end
  end

  // Pick the point of the word
  always_comb begin
    case (tag_point[KT_RD_LAT])
      2'd0: point = kt_data[31:0];
      2'd1: point = kt_data[63:32];
      2'd2: point = kt_data[95:64];
      default: point = kt_data[127:96];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel_pair_valid <= 1'b0;
      piece_valid <= 1'b0;
      product_valid <= 1'b0;
      gram_sum_valid <= 1'b0;
      convert_valid <= '0;
    end else begin
      kernel_pair_valid <= tag_valid[KT_RD_LAT] && tag_delay[KT_RD_LAT];
      piece_valid <= kernel_pair_valid;
      product_valid <= piece_valid;
      gram_sum_valid <= product_valid;
      convert_valid <= {convert_valid[2:0], gram_sum_valid};
    end
  end

  // Keep two copies of each kernel, one for each half of the byte products, to halve their fanout
  logic [31:0] kernel_angle_copy;
  logic [31:0] kernel_delay_copy;

  always_ff @(posedge clk) begin
    if (tag_valid[KT_RD_LAT] && !tag_delay[KT_RD_LAT]) begin
      kernel_angle <= point;
      kernel_angle_copy <= point;
    end
    kernel_delay <= point;
    kernel_delay_copy <= point;
  end

  // Split each 16x16 product into byte products, a signed high byte times the other factor's bytes
  // and an unsigned low byte times them, so that no stage holds more than an 8x8 multiply
  logic signed [8:0] angle_byte [4];
  logic signed [8:0] delay_byte [4];
  logic signed [8:0] angle_byte_copy [4];
  logic signed [8:0] delay_byte_copy [4];
  logic signed [17:0] pieces [4][4];

  // Order the bytes as I high, I low, Q high, Q low
  assign angle_byte[0] = $signed({kernel_angle[31], kernel_angle[31:24]});
  assign angle_byte[1] = $signed({1'b0, kernel_angle[23:16]});
  assign angle_byte[2] = $signed({kernel_angle[15], kernel_angle[15:8]});
  assign angle_byte[3] = $signed({1'b0, kernel_angle[7:0]});
  assign delay_byte[0] = $signed({kernel_delay[31], kernel_delay[31:24]});
  assign delay_byte[1] = $signed({1'b0, kernel_delay[23:16]});
  assign delay_byte[2] = $signed({kernel_delay[15], kernel_delay[15:8]});
  assign delay_byte[3] = $signed({1'b0, kernel_delay[7:0]});
  assign angle_byte_copy[0] = $signed({kernel_angle_copy[31], kernel_angle_copy[31:24]});
  assign angle_byte_copy[1] = $signed({1'b0, kernel_angle_copy[23:16]});
  assign angle_byte_copy[2] = $signed({kernel_angle_copy[15], kernel_angle_copy[15:8]});
  assign angle_byte_copy[3] = $signed({1'b0, kernel_angle_copy[7:0]});
  assign delay_byte_copy[0] = $signed({kernel_delay_copy[31], kernel_delay_copy[31:24]});
  assign delay_byte_copy[1] = $signed({1'b0, kernel_delay_copy[23:16]});
  assign delay_byte_copy[2] = $signed({kernel_delay_copy[15], kernel_delay_copy[15:8]});
  assign delay_byte_copy[3] = $signed({1'b0, kernel_delay_copy[7:0]});

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j < 2) begin
          pieces[i][j] <= (i < 2) ? angle_byte[i] * delay_byte[j] : angle_byte[i] * delay_byte_copy[j];
        end else begin
          pieces[i][j] <= (i < 2) ? angle_byte_copy[i] * delay_byte[j] : angle_byte_copy[i] * delay_byte_copy[j];
        end
      end
    end
  end

  // Sum the pieces into the four exact 16x16 products
  function automatic logic signed [31:0] join_pieces(input logic signed [17:0] high_high,
                                                     input logic signed [17:0] high_low,
                                                     input logic signed [17:0] low_high,
                                                     input logic signed [17:0] low_low);
    join_pieces = (32'(high_high) <<< 16) + (32'(high_low) <<< 8) + (32'(low_high) <<< 8) + 32'(low_low);
  endfunction

  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;

  always_ff @(posedge clk) begin
    product_ii <= join_pieces(pieces[0][0], pieces[0][1], pieces[1][0], pieces[1][1]);
    product_qq <= join_pieces(pieces[2][2], pieces[2][3], pieces[3][2], pieces[3][3]);
    product_iq <= join_pieces(pieces[0][2], pieces[0][3], pieces[1][2], pieces[1][3]);
    product_qi <= join_pieces(pieces[2][0], pieces[2][1], pieces[3][0], pieces[3][1]);
  end

  // Form the exact real and imaginary parts, or take the correlation at the start
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      gram_re <= corr_re;
      gram_im <= corr_im;
    end else begin
      gram_re <= 48'(product_ii) - 48'(product_qq);
      gram_im <= 48'(product_iq) + 48'(product_qi);
    end
  end

  // Convert the correlation first, then every Gram entry
  che_int2float u_convert_re (
    .clk(clk),
    .value(gram_re),
    .y(convert_re)
  );

  che_int2float u_convert_im (
    .clk(clk),
    .value(gram_im),
    .y(convert_im)
  );

  always_ff @(posedge clk) begin
    if (state == RUN && gram_cycle == 4'd4) begin
      corr_float <= {convert_re, convert_im};
    end
  end

  // Track flags and progress
  logic [ACCS-1:0]  e_init;
  logic [ACCS-1:0]  lrow_done;
  logic [ACCS-1:0]  b_init;
  logic [ACCS-1:0]  acc_busy;
  logic [3:0]       progress [ACCS];
  logic [ATOMS-1:0] x_done;
  logic [ATOMS-1:0] dx_done;
  logic [ACCS-1:0]  lrow_ready;
  logic [ATOMS-1:0] x_ready;
  logic [3:0]       d_progress;
  logic             d_busy;
  logic             d_final;
  logic             s_started;
  logic             r_started;
  logic             r_ready;
  logic [3:0]       gram_used;
  logic [3:0]       dx_count;

  // Tasks are planned one cycle ahead of the decision, for the thread that decides next. The plan
  // leaves out the task that the deciding thread has planned, so that two threads never take the
  // same accumulator. Readiness may lag by a cycle, which only delays a task.
  typedef enum logic [3:0] {
    PLAN_NONE,
    PLAN_JOB,
    PLAN_S,
    PLAN_SCALE_E,
    PLAN_CHAIN_E,
    PLAN_SCALE_B,
    PLAN_CHAIN_B,
    PLAN_UPDATE_E,
    PLAN_LOAD_E,
    PLAN_UPDATE_B,
    PLAN_SQUARE,
    PLAN_ROOT,
    PLAN_LOAD_B,
    PLAN_CHANGE
  } plan_kind_t;

  typedef struct packed {
    plan_kind_t kind;
    logic [3:0] index;
    logic       chain;
    logic       ready;
  } plan_t;

  thread_t   planned_thread;
  plan_t     plan;
  plan_t     plan_now;
  logic [2:0] plan_slot;

  // Exclude what the deciding thread has planned, and free what it gives up this cycle
  thread_t          deciding;
  logic [ACCS-1:0]  releasing_acc;
  logic             releasing_d;
  logic [ACCS-1:0]  taken_acc;
  logic [ATOMS-1:0] taken_change;
  logic             taken_d;
  logic             taken_root;
  logic             taken_s;

  // Decode the plan as it is registered, so that the readiness below starts from flops
  logic [ACCS-1:0]  plan_taken_acc;
  logic [ATOMS-1:0] plan_taken_change;
  logic             plan_taken_d;
  logic             plan_taken_root;
  logic             plan_taken_s;
  thread_t          next_deciding;

  always_comb begin
    plan_taken_acc = '0;
    plan_taken_change = '0;
    plan_taken_d = 1'b0;
    plan_taken_root = 1'b0;
    plan_taken_s = 1'b0;
    case (plan.kind)
      PLAN_SCALE_E,
      PLAN_CHAIN_E,
      PLAN_SCALE_B,
      PLAN_CHAIN_B,
      PLAN_UPDATE_E,
      PLAN_LOAD_E,
      PLAN_UPDATE_B,
      PLAN_LOAD_B: begin
        plan_taken_acc[plan.index] = 1'b1;
      end
      PLAN_SQUARE: begin
        plan_taken_d = 1'b1;
      end
      PLAN_ROOT: begin
        plan_taken_root = 1'b1;
      end
      PLAN_CHANGE: begin
        plan_taken_change[plan.index] = 1'b1;
      end
      PLAN_S: begin
        plan_taken_s = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN || pivot_seen) begin
      taken_acc <= '0;
      taken_change <= '0;
      taken_d <= 1'b0;
      taken_root <= 1'b0;
      taken_s <= 1'b0;
    end else begin
      taken_acc <= plan_taken_acc;
      taken_change <= plan_taken_change;
      taken_d <= plan_taken_d;
      taken_root <= plan_taken_root;
      taken_s <= plan_taken_s;
    end
  end

  // Register the release by the same rule, from the plan and the thread that decides next
  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      releasing_acc <= '0;
      releasing_d <= 1'b0;
    end else if (pivot_seen) begin
      for (int j = 0; j < ACCS; j++) begin
        releasing_acc[j] <= (next_deciding.owner == OWN_ACC) && (next_deciding.owner_index == 4'(j));
      end
      releasing_d <= (next_deciding.owner == OWN_D);
    end else begin
      for (int j = 0; j < ACCS; j++) begin
        releasing_acc[j] <= (plan.kind != PLAN_JOB) && (next_deciding.owner == OWN_ACC)
                         && (next_deciding.owner_index == 4'(j)) && !plan_taken_acc[j];
      end
      releasing_d <= (plan.kind != PLAN_JOB) && (next_deciding.owner == OWN_D) && !plan_taken_d;
    end
  end

  // Look up the readiness of each accumulator's next row a cycle ahead, with the rows announced
  // in this cycle included. A task taken in this cycle may move its progress, so its lookup reads
  // as not ready for one cycle, which only delays that accumulator.
  logic [ACCS-1:0]  progress_row_ready;
  logic [ACCS-1:0]  progress_x_ready;
  logic             pivot_row_ready;
  logic             pivot_next_row_ready;
  logic [ACCS-1:0]  lrow_ready_next;
  logic [ATOMS-1:0] x_ready_next;
  logic [3:0]       pivot_next_index;

  always_comb begin
    lrow_ready_next = lrow_ready;
    x_ready_next = x_ready;
    if (results[1].valid && results[1].action == ACT_LROW) begin
      lrow_ready_next[results[1].index] = 1'b1;
    end
    if (results[1].valid && results[1].action == ACT_X) begin
      x_ready_next[results[1].index] = 1'b1;
    end
  end

  assign pivot_next_index = d_progress + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      progress_row_ready <= '0;
      progress_x_ready <= '0;
      pivot_row_ready <= 1'b0;
      pivot_next_row_ready <= 1'b0;
    end else begin
      for (int j = 0; j < ACCS; j++) begin
        progress_row_ready[j] <= (progress[j] < 4'(ACCS)) && lrow_ready_next[progress[j]] && !taken_acc[j];
        progress_x_ready[j] <= (progress[j] < 4'(ATOMS)) && x_ready_next[progress[j]] && !taken_acc[j];
      end
      pivot_row_ready <= (d_progress < 4'(ACCS)) && lrow_ready_next[d_progress] && !taken_d;
      pivot_next_row_ready <= (pivot_next_index < 4'(ACCS)) && lrow_ready_next[pivot_next_index] && !taken_d;
    end
  end

  // Find the ready tasks of the planned thread
  logic [ACCS-1:0]  own_acc;
  logic [ACCS-1:0]  free_acc;
  logic             own_d;
  logic [ACCS-1:0]  ready_update_e;
  logic [ACCS-1:0]  ready_scale_e;
  logic [ACCS-1:0]  ready_move_e;
  logic [ACCS-1:0]  ready_move_b;
  logic [ACCS-1:0]  ready_update_b;
  logic [ACCS-1:0]  ready_scale_b;
  logic [ACCS-1:0]  ready_chain_e;
  logic [ACCS-1:0]  ready_chain_b;
  logic [ATOMS-1:0] ready_change;
  logic             ready_square;
  logic             square_behind;
  logic             ready_root;
  logic             d_complete;

  assign plan_slot = (slot >= 3'd2) ? slot - 3'd2 : slot + 3'd4;

  // Results of thread 0 reach the store port in the cycle where thread 3 decides, so thread 0
  // takes no task that writes the store, to keep that cycle for steps 1 and 5
  logic writes_allowed;

  assign writes_allowed = (plan_slot != 3'd0);

  // Copy the states of the next planning and deciding threads a cycle early, which is safe
  // because neither of them decides in that cycle
  logic [2:0] next_plan_slot;
  logic [2:0] next_decide_slot;

  assign next_plan_slot = (slot >= 3'd1) ? slot - 3'd1 : 3'd5;
  assign next_decide_slot = (slot >= 3'd2) ? slot - 3'd2 : slot + 3'd4;
  assign next_deciding = (next_decide_slot < 3'(THREADS)) ? threads[next_decide_slot] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      planned_thread <= '0;
      deciding <= '0;
    end else begin
      planned_thread <= (next_plan_slot < 3'(THREADS)) ? threads[next_plan_slot] : '0;
      deciding <= next_deciding;
    end
  end
  assign d_complete = (d_progress == k_now) && (k_now != 4'd0);

  always_comb begin
    for (int j = 0; j < ACCS; j++) begin
      own_acc[j] = (planned_thread.owner == OWN_ACC) && (planned_thread.last == LAST_ACC)
                && (planned_thread.owner_index == 4'(j));
      free_acc[j] = (!acc_busy[j] || own_acc[j] || releasing_acc[j]) && !taken_acc[j];
      ready_update_e[j] = e_init[j] && free_acc[j] && !lrow_done[j] && (progress[j] < 4'(j))
                       && progress_row_ready[j];
      ready_scale_e[j] = e_init[j] && free_acc[j] && !lrow_done[j] && (progress[j] == 4'(j))
                      && (gram_used > 4'(j)) && writes_allowed;
      ready_move_e[j] = !e_init[j] && !taken_acc[j] && below_k[j] && (gram_written > 4'(j));
      ready_move_b[j] = !b_init[j] && (!acc_busy[j] || releasing_acc[j]) && !taken_acc[j] && below_k[j]
                     && lrow_ready[j];
      ready_update_b[j] = b_init[j] && free_acc[j] && !x_done[j] && (progress[j] > 4'(j))
                       && progress_x_ready[j];
      ready_scale_b[j] = b_init[j] && free_acc[j] && !x_done[j] && (progress[j] == 4'(j));
      ready_chain_e[j] = (planned_thread.last == LAST_LROW) && e_init[j] && (!acc_busy[j] || releasing_acc[j])
                      && !taken_acc[j]
                      && !lrow_done[j] && (progress[j] == planned_thread.last_index)
                      && (4'(j) > planned_thread.last_index);
      ready_chain_b[j] = (planned_thread.last == LAST_X) && b_init[j] && (!acc_busy[j] || releasing_acc[j])
                      && !taken_acc[j]
                      && !x_done[j] && (progress[j] == planned_thread.last_index);
    end
    for (int j = 0; j < ATOMS; j++) begin
      ready_change[j] = x_ready[j] && !dx_done[j] && !taken_change[j] && up_to_k[j] && writes_allowed;
    end
    own_d = (planned_thread.owner == OWN_D) && (planned_thread.last == LAST_D);
    ready_square = (!d_busy || own_d || releasing_d) && !taken_d && (d_progress < k_now) && pivot_row_ready
                && (d_progress != 4'd0 || gram_written > k_now);
    square_behind = (d_progress + 4'd1 < k_now) && pivot_next_row_ready;
    ready_root = !r_started && !taken_root && writes_allowed
              && (k_now == 4'd0 ? gram_written != 4'd0 : (d_final || (own_d && d_complete)));
  end

  // Pick the row of L with the least slack (j + 2p) to update or load. Every pair of rows is
  // compared at once, and a row wins when it is below every lower row and not above any higher
  // one, which is the lowest row of least slack.
  logic [4:0]      slack_leaf [ACCS];
  logic [ACCS-1:0] slack_win;
  logic [3:0]      slack_index;

  always_comb begin
    for (int j = 0; j < ACCS; j++) begin
      slack_leaf[j] = 5'd31;
      if (ready_move_e[j]) begin
        slack_leaf[j] = 5'(j);
      end else if (ready_update_e[j]) begin
        slack_leaf[j] = {progress[j], 1'b0} + 5'(j);
      end
    end
    for (int j = 0; j < ACCS; j++) begin
      slack_win[j] = 1'b1;
      for (int i = 0; i < ACCS; i++) begin
        if (i < j && slack_leaf[i] <= slack_leaf[j]) begin
          slack_win[j] = 1'b0;
        end
        if (i > j && slack_leaf[i] < slack_leaf[j]) begin
          slack_win[j] = 1'b0;
        end
      end
    end
    slack_index = 4'd0;
    for (int j = 0; j < ACCS; j++) begin
      if (slack_win[j]) begin
        slack_index = slack_index | 4'(j);
      end
    end
  end

  // Plan the task of the next thread, the most urgent one ready. Thread 3 takes steps 1 and 5,
  // because it decides on even cycles and the Gram row is written on odd cycles.
  always_comb begin
    plan = '0;
    if (planned_thread.job != WORK_FREE) begin
      plan.kind = PLAN_JOB;
      case (planned_thread.job)
        WORK_S1: plan.ready = (gram_written > planned_thread.m);
        WORK_S5: plan.ready = (planned_thread.m < 4'(ACCS)) && lrow_ready[planned_thread.m];
        WORK_SZ: plan.ready = r_ready;
        default: plan.ready = 1'b1;
      endcase
    end else if (!s_started && !taken_s && plan_slot == 3'd3) begin
      plan.kind = PLAN_S;
    end else if (ready_scale_e != '0) begin
      plan.kind = PLAN_SCALE_E;
      for (int j = ACCS - 1; j >= 0; j--) begin
        if (ready_scale_e[j]) begin
          plan.index = 4'(j);
        end
      end
    end else if (ready_chain_e != '0) begin
      plan.kind = PLAN_CHAIN_E;
      for (int j = ACCS - 1; j >= 0; j--) begin
        if (ready_chain_e[j]) begin
          plan.index = 4'(j);
        end
      end
    end else if (ready_scale_b != '0) begin
      plan.kind = PLAN_SCALE_B;
      for (int j = 0; j < ACCS; j++) begin
        if (ready_scale_b[j]) begin
          plan.index = 4'(j);
        end
      end
    end else if (ready_chain_b != '0) begin
      plan.kind = PLAN_CHAIN_B;
      for (int j = 0; j < ACCS; j++) begin
        if (ready_chain_b[j]) begin
          plan.index = 4'(j);
        end
      end
    end else if (ready_square && square_behind) begin
      plan.kind = PLAN_SQUARE;
      plan.chain = (planned_thread.last == LAST_LROW) && (planned_thread.last_index == d_progress);
    end else if (ready_update_e != '0 || ready_move_e != '0) begin
      plan.kind = PLAN_UPDATE_E;
      plan.index = slack_index;
      if ((slack_index < 4'(ACCS)) && ready_move_e[slack_index]) begin
        plan.kind = PLAN_LOAD_E;
      end
    end else if (ready_square) begin
      plan.kind = PLAN_SQUARE;
      plan.chain = (planned_thread.last == LAST_LROW) && (planned_thread.last_index == d_progress);
    end else if (ready_update_b != '0) begin
      plan.kind = PLAN_UPDATE_B;
      for (int j = 0; j < ACCS; j++) begin
        if (ready_update_b[j]) begin
          plan.index = 4'(j);
        end
      end
    end else if (ready_root) begin
      plan.kind = PLAN_ROOT;
    end else if (ready_move_b != '0) begin
      plan.kind = PLAN_LOAD_B;
      for (int j = ACCS - 1; j >= 0; j--) begin
        if (ready_move_b[j]) begin
          plan.index = 4'(j);
        end
      end
    end else if (ready_change != '0) begin
      plan.kind = PLAN_CHANGE;
      for (int j = 0; j < ATOMS; j++) begin
        if (ready_change[j]) begin
          plan.index = 4'(j);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN || pivot_seen) begin
      plan_now <= '0;
    end else begin
      plan_now <= plan;
    end
  end

  // Turn the plan into an operation
  thread_t    current;
  thread_t    following;
  micro_op_t  choice;
  logic       store_free;
  logic       advance;
  logic       all_idle;
  logic       pipeline_empty;

  logic       take_s;
  logic       take_root;
  logic       set_e_init;
  logic       set_lrow_done;
  logic       set_b_init;
  logic       set_x_done;
  logic       set_dx_done;
  logic       set_progress;
  logic [3:0] new_progress;
  logic       set_d_progress;
  logic [3:0] task_index;
  logic [3:0] task_progress;
  owner_t     new_owner;
  logic [3:0] new_owner_index;

  assign arriving = results[THREADS-1];
  assign store_free = !result_write && !gram_write;
  assign decide_thread = (slot >= 3'd3) ? slot - 3'd3 : slot + 3'd3;
  assign task_index = plan_now.index;

  // Check whether the feedback holds the planned accumulator
  logic own_now;

  always_comb begin
    if (plan_now.kind == PLAN_SQUARE || plan_now.kind == PLAN_ROOT) begin
      own_now = (deciding.owner == OWN_D) && (deciding.last == LAST_D);
    end else begin
      own_now = (deciding.owner == OWN_ACC) && (deciding.last == LAST_ACC) && (deciding.owner_index == task_index);
    end
  end
  assign task_progress = (task_index < 4'(ACCS)) ? progress[task_index] : 4'd0;

  always_comb begin
    all_idle = 1'b1;
    pipeline_empty = 1'b1;
    for (int t = 0; t < THREADS; t++) begin
      if (threads[t].job != WORK_FREE) begin
        all_idle = 1'b0;
      end
      if (results[t].valid) begin
        pipeline_empty = 1'b0;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (decided[i].valid) begin
        pipeline_empty = 1'b0;
      end
    end
  end

  // Fill in the first half of a complex update of an accumulator
  function automatic micro_op_t update_op(input logic [3:0] m, input logic [6:0] address,
                                          input source_t y_source, input source_t y_later,
                                          input c_source_t c_source, input logic [3:0] acc_index);
    micro_op_t result;
    result = '0;
    result.valid = 1'b1;
    result.op = OP_CMSUBC;
    result.x_source = SRC_STORE;
    result.y_source = y_source;
    result.y_later = y_later;
    result.index = m;
    result.c_source = c_source;
    result.acc_index = acc_index;
    result.read_store = 1'b1;
    result.read_address = address;
    return result;
  endfunction

  always_comb begin
    current = deciding;
    following = current;
    choice = '0;
    choice.op = OP_HOLD;
    take_s = 1'b0;
    take_root = 1'b0;
    set_e_init = 1'b0;
    set_lrow_done = 1'b0;
    set_b_init = 1'b0;
    set_x_done = 1'b0;
    set_dx_done = 1'b0;
    set_progress = 1'b0;
    new_progress = 4'd0;
    set_d_progress = 1'b0;
    new_owner = current.owner;
    new_owner_index = current.owner_index;

    if (state == RUN && !pivot_seen) begin
      case (plan_now.kind)
        // Run steps 1 and 5, then z_k and x_k
        PLAN_JOB: begin
          case (current.job)
            WORK_S1: begin
              choice.op = OP_CMAC;
              choice.half = current.half;
              choice.x_source = SRC_STORE;
              choice.y_source = SRC_XREG;
              choice.index = current.m;
              choice.c_source = ((current.m == 4'd0) && !current.half) ? C_CORR : C_FEEDBACK;
              choice.read_store = !current.half;
              choice.use_keep = current.half;
              choice.read_address = k_row + {3'd0, current.m};
              if ((store_free || current.half) && plan_now.ready) begin
                choice.valid = 1'b1;
                following.half = !current.half;
                if (current.half) begin
                  following.m = current.m + 4'd1;
                  if (current.m + 4'd1 == k_now) begin
                    following.job = WORK_S5;
                    following.m = 4'd0;
                  end
                end
              end
            end

            WORK_S5: begin
              choice.op = OP_CMSUB;
              choice.half = current.half;
              choice.x_source = SRC_LROW;
              choice.y_source = SRC_STORE;
              choice.index = current.m;
              choice.c_source = C_FEEDBACK;
              choice.read_store = !current.half;
              choice.use_keep = current.half;
              choice.read_address = Z_BASE + {3'd0, current.m};
              if ((store_free || current.half) && plan_now.ready) begin
                choice.valid = 1'b1;
                following.half = !current.half;
                if (current.half) begin
                  following.m = current.m + 4'd1;
                  if (current.m + 4'd1 == k_now) begin
                    following.job = WORK_SZ;
                  end
                end
              end
            end

            WORK_SZ: begin
              choice.op = OP_SCALE;
              choice.c_source = (k_now == 4'd0) ? C_CORR : C_FEEDBACK;
              choice.r_local = 1'b1;
              choice.action = ACT_Z;
              choice.action_address = Z_BASE + {3'd0, k_now};
              if (plan_now.ready) begin
                choice.valid = 1'b1;
                following.job = WORK_SX;
              end
            end

            WORK_SX: begin
              choice.valid = 1'b1;
              choice.op = OP_SCALE;
              choice.c_source = C_FEEDBACK;
              choice.r_local = 1'b1;
              choice.action = ACT_X;
              choice.action_index = k_now;
              following.job = WORK_FREE;
              following.last = LAST_X;
              following.last_index = k_now;
            end

            // Finish the reciprocal square root
            WORK_R1: begin
              choice.valid = 1'b1;
              choice.op = OP_RS1;
              following.job = WORK_R2;
            end

            WORK_R2: begin
              choice.valid = 1'b1;
              choice.op = OP_RS2;
              following.job = WORK_R3;
            end

            WORK_R3: begin
              choice.valid = 1'b1;
              choice.op = OP_RS3;
              following.job = WORK_R4;
            end

            WORK_R4: begin
              choice.valid = 1'b1;
              choice.op = OP_RS4;
              following.job = WORK_R5;
            end

            WORK_R5: begin
              choice.valid = 1'b1;
              choice.op = OP_RS5;
              choice.action = ACT_R;
              choice.action_address = k_diagonal;
              following.job = WORK_FREE;
              following.last = LAST_NONE;
            end

            // Issue the second half of an update
            default: begin
              choice.valid = 1'b1;
              choice.half = 1'b1;
              choice.c_source = C_FEEDBACK;
              choice.index = current.second_index;
              if (current.second_square) begin
                choice.op = OP_SQUARE;
                choice.x_source = SRC_LROW;
                choice.action = ACT_D;
                choice.action_last = (current.second_index + 4'd1 == k_now);
                following.last = LAST_D;
              end else begin
                choice.op = OP_CMSUBC;
                choice.x_source = SRC_STORE;
                choice.y_source = current.second_y;
                choice.use_keep = 1'b1;
                choice.action = ACT_ACC;
                choice.action_index = current.second_acc;
                following.last = LAST_ACC;
                following.last_index = current.second_acc;
              end
              following.job = WORK_FREE;
            end
          endcase
        end

        PLAN_S: begin
          take_s = 1'b1;
          following.job = (k_now == 4'd0) ? WORK_SZ : WORK_S1;
          following.m = 4'd0;
          following.half = 1'b0;
          following.last = LAST_NONE;
          new_owner = OWN_NONE;
        end

        // Finish an element of L or a gain
        PLAN_SCALE_E,
        PLAN_SCALE_B: begin
          choice.valid = store_free;
          choice.op = OP_SCALE;
          choice.c_source = own_now ? C_FEEDBACK : C_ACC;
          choice.acc_index = task_index;
          choice.read_store = 1'b1;
          choice.read_address = row_base(task_index) + {3'd0, task_index};
          choice.action_index = task_index;
          if (plan_now.kind == PLAN_SCALE_E) begin
            choice.action = ACT_LROW;
            choice.action_address = k_row + {3'd0, task_index};
            set_lrow_done = store_free;
            following.last = LAST_LROW;
          end else begin
            choice.action = ACT_X;
            set_x_done = store_free;
            following.last = LAST_X;
          end
          following.last_index = task_index;
          new_owner = OWN_ACC;
          new_owner_index = task_index;
        end

        // Chain on the new value in the feedback
        PLAN_CHAIN_E: begin
          choice = update_op(current.last_index, row_base(task_index) + {3'd0, current.last_index},
                             SRC_FEEDBACK, SRC_LROW, C_ACC, task_index);
          choice.valid = store_free;
          set_progress = store_free;
          new_progress = current.last_index + 4'd1;
          new_owner = OWN_ACC;
          new_owner_index = task_index;
        end

        PLAN_CHAIN_B: begin
          choice = update_op(current.last_index, row_base(current.last_index) + {3'd0, task_index},
                             SRC_FEEDBACK, SRC_XREG, C_ACC, task_index);
          choice.valid = store_free;
          set_progress = store_free;
          new_progress = current.last_index - 4'd1;
          new_owner = OWN_ACC;
          new_owner_index = task_index;
        end

        // Update a row of L or a gain with its next term
        PLAN_UPDATE_E: begin
          choice = update_op(task_progress, row_base(task_index) + {3'd0, task_progress},
                             SRC_LROW, SRC_LROW, own_now ? C_FEEDBACK : C_ACC, task_index);
          choice.valid = store_free;
          set_progress = store_free;
          new_progress = task_progress + 4'd1;
          new_owner = OWN_ACC;
          new_owner_index = task_index;
        end

        PLAN_UPDATE_B: begin
          choice = update_op(task_progress, row_base(task_progress) + {3'd0, task_index},
                             SRC_XREG, SRC_XREG, own_now ? C_FEEDBACK : C_ACC, task_index);
          choice.valid = store_free;
          set_progress = store_free;
          new_progress = task_progress - 4'd1;
          new_owner = OWN_ACC;
          new_owner_index = task_index;
        end

        // Load an accumulator with G_kj or with z_j
        PLAN_LOAD_E,
        PLAN_LOAD_B: begin
          choice.valid = store_free;
          choice.op = OP_MOVE;
          choice.read_store = 1'b1;
          choice.action = ACT_ACC;
          choice.action_index = task_index;
          set_progress = store_free;
          if (plan_now.kind == PLAN_LOAD_E) begin
            choice.read_address = k_row + {3'd0, task_index};
            set_e_init = store_free;
            new_progress = 4'd0;
          end else begin
            choice.read_address = Z_BASE + {3'd0, task_index};
            set_b_init = store_free;
            new_progress = k_now;
          end
          new_owner = OWN_ACC;
          new_owner_index = task_index;
          following.last = LAST_ACC;
          following.last_index = task_index;
        end

        // Subtract a pivot term
        PLAN_SQUARE: begin
          choice.op = OP_SQUARE;
          choice.x_source = plan_now.chain ? SRC_FEEDBACK : SRC_LROW;
          choice.index = d_progress;
          if (own_now) begin
            choice.c_source = C_FEEDBACK;
          end else if (d_progress == 4'd0) begin
            choice.c_source = C_STORE;
          end else begin
            choice.c_source = C_DREG;
          end
          choice.read_store = (choice.c_source == C_STORE);
          choice.read_address = k_diagonal;
          choice.valid = store_free || !choice.read_store;
          set_d_progress = choice.valid;
          new_owner = OWN_D;
        end

        // Start the root on the pivot, which is G_kk itself when no atom is held
        PLAN_ROOT: begin
          choice.op = OP_RS0;
          if (k_now == 4'd0) begin
            choice.c_source = C_STORE;
            choice.read_store = 1'b1;
            choice.read_address = k_diagonal;
          end else if (own_now) begin
            choice.c_source = C_FEEDBACK;
          end else begin
            choice.c_source = C_DREG;
          end
          choice.valid = store_free || !choice.read_store;
          take_root = choice.valid;
          following.job = choice.valid ? WORK_R1 : WORK_FREE;
          new_owner = OWN_NONE;
        end

        // Form the gain change of atom j
        PLAN_CHANGE: begin
          choice.valid = store_free || task_index == k_now;
          choice.op = OP_DX;
          choice.x_source = SRC_STORE;
          choice.a_zero = (task_index == k_now);
          choice.read_store = (task_index != k_now);
          choice.read_address = X_BASE + {3'd0, task_index};
          choice.c_source = C_XREG;
          choice.index = task_index;
          choice.action = ACT_DQX;
          choice.action_index = task_index;
          choice.action_address = X_BASE + {3'd0, task_index};
          set_dx_done = choice.valid;
          new_owner = OWN_NONE;
          following.last = LAST_NONE;
        end

        default: begin
          new_owner = OWN_NONE;
          following.last = LAST_NONE;
        end
      endcase

      // Keep a two-operation task on its thread
      if (choice.valid && (choice.op == OP_CMSUBC || choice.op == OP_SQUARE) && plan_now.kind != PLAN_JOB) begin
        following.job = WORK_HALF;
        following.second_square = (choice.op == OP_SQUARE);
        following.second_y = choice.y_later;
        following.second_index = choice.index;
        following.second_acc = choice.acc_index;
      end

      // Drop a task that the store port refuses, since it is planned again later
      if (plan_now.kind != PLAN_JOB && plan_now.kind != PLAN_S && !choice.valid) begin
        following = current;
        following.last = LAST_NONE;
        new_owner = OWN_NONE;
      end
    end
    following.owner = new_owner;
    following.owner_index = new_owner_index;

    // Pass the accumulator once more through the FMA while the thread waits, since fma(0, 0, c) = c
    advance = choice.valid;
    if (state == RUN && !pivot_seen && !advance && plan_now.kind == PLAN_JOB
        && current.job inside {WORK_S1, WORK_S5, WORK_SZ}) begin
      choice = '0;
      choice.valid = 1'b1;
      choice.op = OP_HOLD;
      following = current;
    end
  end

  // Update the thread and the decision pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      for (int t = 0; t < THREADS; t++) begin
        threads[t] <= '0;
      end
      slot <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        decided[i] <= '0;
      end
    end else begin
      slot <= (slot == 3'(THREADS - 1)) ? 3'd0 : slot + 3'd1;
      threads[decide_thread] <= following;
      decided[0] <= choice;
      decided[1] <= decided[0];
      decided[2] <= decided[1];
      if (pivot_seen) begin
        decided[0].valid <= 1'b0;
        decided[1].valid <= 1'b0;
        decided[2].valid <= 1'b0;
      end
    end
  end

  // Update flags and progress
  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      e_init <= '0;
      lrow_done <= '0;
      b_init <= '0;
      acc_busy <= '0;
      x_done <= '0;
      dx_done <= '0;
      d_progress <= 4'd0;
      d_busy <= 1'b0;
      s_started <= 1'b0;
      r_started <= 1'b0;
      gram_used <= 4'd0;
      dx_count <= 4'd0;
      for (int j = 0; j < ACCS; j++) begin
        progress[j] <= 4'd0;
      end
    end else begin
      if (take_s) begin
        s_started <= 1'b1;
      end
      if (take_root) begin
        r_started <= 1'b1;
      end
      if (set_e_init) begin
        e_init[task_index] <= 1'b1;
      end
      if (set_lrow_done) begin
        lrow_done[task_index] <= 1'b1;
      end
      if (set_b_init) begin
        b_init[task_index] <= 1'b1;
      end
      if (set_x_done) begin
        x_done[task_index] <= 1'b1;
      end
      if (set_dx_done) begin
        dx_done[task_index] <= 1'b1;
        dx_count <= dx_count + 4'd1;
      end
      if (set_progress) begin
        progress[task_index] <= new_progress;
      end
      if (set_d_progress) begin
        d_progress <= d_progress + 4'd1;
      end

      // Hand an accumulator from one thread to the next
      if (current.owner != following.owner || current.owner_index != following.owner_index) begin
        if (current.owner == OWN_ACC) begin
          acc_busy[current.owner_index] <= 1'b0;
        end
        if (current.owner == OWN_D) begin
          d_busy <= 1'b0;
        end
        if (following.owner == OWN_ACC) begin
          acc_busy[following.owner_index] <= 1'b1;
        end
        if (following.owner == OWN_D) begin
          d_busy <= 1'b1;
        end
      end

      // Count the Gram entries that step 1 has finished reading
      if (advance && current.job == WORK_S1 && current.half) begin
        gram_used <= current.m + 4'd1;
      end
      if (advance && current.job == WORK_S5) begin
        gram_used <= k_now;
      end
    end
  end

  // Select the FMA operands
  micro_op_t   issue;
  logic [63:0] feedback;
  logic [63:0] x_operand;
  logic [63:0] y_operand;
  logic [63:0] c_operand;
  logic [63:0] lrow_read;
  logic [63:0] xreg_read;
  logic [63:0] acc_read;
  logic [31:0] seed_word;
  logic [31:0] seed_keep;
  logic [31:0] half_pivot;
  logic [31:0] newton_y;
  logic [7:0]  seed_fraction;
  logic signed [8:0] pivot_exponent;
  logic [7:0]  seed_exponent;
  logic        pivot_bad;

  assign issue = decided[2];
  assign feedback = {result_re, result_im};
  assign lrow_read = (issue.index < 4'(ACCS)) ? lrow[issue.index] : 64'd0;
  assign xreg_read = (issue.index < 4'(ATOMS)) ? xreg[issue.index] : 64'd0;
  assign acc_read = (issue.acc_index < 4'(ACCS)) ? acc[issue.acc_index] : 64'd0;

  // Keep the store operand of a first half for the second half, which then needs no read
  logic [63:0] operand_keep [THREADS];
  logic [63:0] stored_operand;

  assign stored_operand = issue.use_keep ? ((slot < 3'(THREADS)) ? operand_keep[slot] : 64'd0) : store_data;

  always_ff @(posedge clk) begin
    if (issue.valid && issue.read_store) begin
      operand_keep[slot] <= store_data;
    end
  end

  always_comb begin
    case (issue.x_source)
      SRC_LROW: x_operand = lrow_read;
      SRC_XREG: x_operand = xreg_read;
      SRC_FEEDBACK: x_operand = feedback;
      default: x_operand = stored_operand;
    endcase
    case (issue.y_source)
      SRC_LROW: y_operand = lrow_read;
      SRC_XREG: y_operand = xreg_read;
      SRC_FEEDBACK: y_operand = feedback;
      default: y_operand = stored_operand;
    endcase
    case (issue.c_source)
      C_ACC: c_operand = acc_read;
      C_CORR: c_operand = corr_float;
      C_STORE: c_operand = store_data;
      C_DREG: c_operand = {pivot_value, 32'd0};
      C_XREG: c_operand = xreg_read;
      default: c_operand = feedback;
    endcase
  end

  // Seed the reciprocal square root from the pivot
  che_rsqrt_seed u_seed (
    .q(!c_operand[55]),
    .t(c_operand[54:49]),
    .seed(seed_fraction)
  );

  assign pivot_exponent = $signed({1'b0, c_operand[62:55]}) - 9'sd127;
  assign seed_exponent = 8'd126 - 8'(pivot_exponent >>> 1);
  assign seed_word = {1'b0, seed_exponent, seed_fraction, 15'd0};
  assign pivot_bad = c_operand[63] || (c_operand[62:55] == 8'd0);

  always_ff @(posedge clk) begin
    operand_a_re <= FLOAT_ZERO;
    operand_b_re <= FLOAT_ZERO;
    operand_c_re <= FLOAT_ZERO;
    operand_a_im <= FLOAT_ZERO;
    operand_b_im <= FLOAT_ZERO;
    operand_c_im <= FLOAT_ZERO;
    if (issue.valid) begin
      case (issue.op)
        OP_CMAC,
        OP_CMSUB,
        OP_CMSUBC: begin
          if (!issue.half) begin
            operand_a_re <= {x_operand[63] ^ (issue.op != OP_CMAC), x_operand[62:32]};
            operand_b_re <= y_operand[63:32];
            operand_c_re <= c_operand[63:32];
            operand_a_im <= {x_operand[63] ^ (issue.op != OP_CMAC), x_operand[62:32]};
            operand_b_im <= y_operand[31:0];
            operand_c_im <= c_operand[31:0];
          end else begin
            operand_a_re <= {x_operand[31] ^ (issue.op != OP_CMSUB), x_operand[30:0]};
            operand_b_re <= y_operand[31:0];
            operand_c_re <= feedback[63:32];
            operand_a_im <= {x_operand[31] ^ (issue.op == OP_CMSUB), x_operand[30:0]};
            operand_b_im <= y_operand[63:32];
            operand_c_im <= feedback[31:0];
          end
        end
        OP_SCALE: begin
          operand_a_re <= c_operand[63:32];
          operand_b_re <= issue.r_local ? pivot_root : store_data[63:32];
          operand_a_im <= c_operand[31:0];
          operand_b_im <= issue.r_local ? pivot_root : store_data[63:32];
        end
        OP_MOVE: begin
          operand_c_re <= store_data[63:32];
          operand_c_im <= store_data[31:0];
        end
        OP_SQUARE: begin
          operand_a_re <= issue.half ? {~x_operand[31], x_operand[30:0]} : {~x_operand[63], x_operand[62:32]};
          operand_b_re <= issue.half ? x_operand[31:0] : x_operand[63:32];
          operand_c_re <= c_operand[63:32];
        end
        OP_RS0: begin
          operand_a_re <= seed_word;
          operand_b_re <= seed_word;
          operand_a_im <= c_operand[63:32];
          operand_b_im <= FLOAT_HALF;
        end
        OP_RS1: begin
          operand_a_re <= {~result_im[31], result_im[30:0]};
          operand_b_re <= result_re;
          operand_c_re <= FLOAT_THREE_HALVES;
        end
        OP_RS2: begin
          operand_a_re <= seed_keep;
          operand_b_re <= result_re;
        end
        OP_RS3: begin
          operand_a_re <= result_re;
          operand_b_re <= result_re;
        end
        OP_RS4: begin
          operand_a_re <= {~half_pivot[31], half_pivot[30:0]};
          operand_b_re <= result_re;
          operand_c_re <= FLOAT_THREE_HALVES;
        end
        OP_RS5: begin
          operand_a_re <= newton_y;
          operand_b_re <= result_re;
        end
        OP_DX: begin
          operand_a_re <= issue.a_zero ? FLOAT_ZERO : x_operand[63:32];
          operand_b_re <= FLOAT_MINUS_ONE;
          operand_c_re <= c_operand[63:32];
          operand_a_im <= issue.a_zero ? FLOAT_ZERO : x_operand[31:0];
          operand_b_im <= FLOAT_MINUS_ONE;
          operand_c_im <= c_operand[31:0];
        end
        default: begin
          operand_c_re <= feedback[63:32];
          operand_c_im <= feedback[31:0];
        end
      endcase
    end
  end

  // Keep the Newton step values that are used twice
  always_ff @(posedge clk) begin
    if (issue.valid && issue.op == OP_RS0) begin
      seed_keep <= seed_word;
    end
    if (issue.valid && issue.op == OP_RS1) begin
      half_pivot <= result_im;
    end
    if (issue.valid && issue.op == OP_RS3) begin
      newton_y <= result_re;
    end
  end

  // Act on results six cycles after issue
  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      for (int t = 0; t < THREADS; t++) begin
        results[t] <= '0;
      end
    end else begin
      results[0].valid <= issue.valid;
      results[0].action <= issue.action;
      results[0].last <= issue.action_last;
      results[0].index <= issue.action_index;
      results[0].address <= issue.action_address;
      for (int t = 1; t < THREADS; t++) begin
        results[t] <= results[t-1];
      end
    end
  end

  // Announce a register result four cycles before it is written, which is as early as a
  // reader can plan, because a reader issues four cycles after its plan.
  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      lrow_ready <= '0;
      x_ready <= '0;
      r_ready <= 1'b0;
      d_final <= 1'b0;
    end else if (results[1].valid) begin
      if (results[1].action == ACT_LROW) begin
        lrow_ready[results[1].index] <= 1'b1;
      end
      if (results[1].action == ACT_X) begin
        x_ready[results[1].index] <= 1'b1;
      end
      if (results[1].action == ACT_R) begin
        r_ready <= 1'b1;
      end
      if (results[1].action == ACT_D && results[1].last) begin
        d_final <= 1'b1;
      end
    end
  end

  // Capture register results
  always_ff @(posedge clk) begin
    if (arriving.valid && arriving.action == ACT_R) begin
      pivot_root <= result_re;
    end
    if (arriving.valid && arriving.action == ACT_D) begin
      pivot_value <= result_re;
    end
  end

  for (genvar j = 0; j < ACCS; j++) begin : g_acc
    always_ff @(posedge clk) begin
      if (arriving.valid && arriving.action == ACT_ACC && arriving.index == 4'(j)) begin
        acc[j] <= feedback;
      end
    end
  end

  // Hold each Gram entry until the store port is free of result writes and of the reads of
  // steps 1 and 5, which run on the longest chain
  logic        gram_hold_valid;
  logic        step_read;

  assign step_read = (plan_now.kind == PLAN_JOB) && plan_now.ready && !deciding.half
                  && (deciding.job == WORK_S1 || deciding.job == WORK_S5);
  logic [63:0] gram_hold;
  logic [63:0] xreg_written;

  assign result_write = arriving.valid && (arriving.action == ACT_LROW || arriving.action == ACT_Z
                        || arriving.action == ACT_R || arriving.action == ACT_DQX);
  assign gram_write = gram_hold_valid && !result_write && !step_read;
  assign xreg_written = (arriving.index < 4'(ATOMS)) ? xreg[arriving.index] : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      gram_hold_valid <= 1'b0;
    end else if (convert_valid[3]) begin
      gram_hold_valid <= 1'b1;
    end else if (gram_write) begin
      gram_hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (convert_valid[3]) begin
      gram_hold <= {convert_re, convert_im};
    end
  end

  // Request the store: result writes, Gram writes, then reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ce <= 1'b0;
      store_we <= 1'b0;
    end else begin
      store_ce <= 1'b0;
      store_we <= 1'b0;
      if (state == RUN && (result_write || gram_write)) begin
        store_ce <= 1'b1;
        store_we <= 1'b1;
      end else if (state == RUN && choice.valid && choice.read_store && choice.op != OP_HOLD) begin
        store_ce <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      store_addr <= arriving.address;
      case (arriving.action)
        ACT_R: store_wdata <= {result_re, 32'd0};
        ACT_DQX: store_wdata <= xreg_written;
        default: store_wdata <= feedback;
      endcase
    end else if (gram_write) begin
      store_addr <= k_row + {3'd0, gram_written};
      store_wdata <= gram_hold;
    end else begin
      store_addr <= choice.read_address;
      store_wdata <= feedback;
    end
  end

  // Convert gains and gain changes
  logic [63:0] gain_hold;
  logic [63:0] change_hold;
  logic [3:0]  gain_index;
  logic [3:0]  change_index;
  logic [1:0]  gain_valid;
  logic [1:0]  change_valid;
  logic [3:0]  gain_index_late;
  logic [3:0]  change_index_late;
  logic signed [13:0] gain_i;
  logic signed [13:0] gain_q;
  logic signed [17:0] change_re;
  logic signed [17:0] change_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_valid <= '0;
      change_valid <= '0;
    end else begin
      gain_valid <= {gain_valid[0], state == RUN && arriving.valid && arriving.action == ACT_X};
      change_valid <= {change_valid[0], state == RUN && arriving.valid && arriving.action == ACT_DQX};
    end
  end

  always_ff @(posedge clk) begin
    gain_hold <= feedback;
    change_hold <= feedback;
    gain_index <= arriving.index;
    change_index <= arriving.index;
    gain_index_late <= gain_index;
    change_index_late <= change_index;
  end

  che_float2fix #(.FRACTION(13), .WIDTH(14)) u_gain_i (
    .clk(clk),
    .x(gain_hold[63:32]),
    .y(gain_i)
  );

  che_float2fix #(.FRACTION(13), .WIDTH(14)) u_gain_q (
    .clk(clk),
    .x(gain_hold[31:0]),
    .y(gain_q)
  );

  che_float2fix #(.FRACTION(15), .WIDTH(18)) u_change_re (
    .clk(clk),
    .x(change_hold[63:32]),
    .y(change_re)
  );

  che_float2fix #(.FRACTION(15), .WIDTH(18)) u_change_im (
    .clk(clk),
    .x(change_hold[31:0]),
    .y(change_im)
  );

  assign gain_input = {gain_i, gain_q};
  assign dq_input = {change_re, change_im};

  // Enable the bank writes
  always_comb begin
    position_load = '0;
    lrow_load = '0;
    xreg_load = '0;
    dq_load = '0;
    gain_load = '0;
    if (state == IDLE && start) begin
      position_load[k] = 1'b1;
    end
    if (state == RUN && arriving.valid && arriving.action == ACT_LROW) begin
      lrow_load[arriving.index] = 1'b1;
    end
    if (state == RUN && arriving.valid && arriving.action == ACT_X) begin
      xreg_load[arriving.index] = 1'b1;
    end
    if (gain_valid[1]) begin
      gain_load[gain_index_late] = 1'b1;
    end
    if (change_valid[1]) begin
      dq_load[change_index_late] = 1'b1;
    end
  end

  // Build the clock-gated banks
  for (genvar i = 0; i < ATOMS; i++) begin : g_atom
    logic position_clock;
    logic xreg_clock;
    logic dq_clock;
    logic gain_clock;

    che_clock_gate u_position_gate (
      .clk(clk),
      .en(position_load[i] | !rst_n),
      .test_en(scan_en),
      .gclk(position_clock)
    );

    che_clock_gate u_xreg_gate (
      .clk(clk),
      .en(xreg_load[i] | !rst_n),
      .test_en(scan_en),
      .gclk(xreg_clock)
    );

    che_clock_gate u_dq_gate (
      .clk(clk),
      .en(dq_load[i] | !rst_n),
      .test_en(scan_en),
      .gclk(dq_clock)
    );

    che_clock_gate u_gain_gate (
      .clk(clk),
      .en(gain_load[i] | !rst_n),
      .test_en(scan_en),
      .gclk(gain_clock)
    );

    logic [16:0] position_entry;
    logic [63:0] xreg_entry;
    logic [35:0] dq_entry;
    logic [27:0] gain_entry;

    always_ff @(posedge position_clock) begin
      position_entry <= {pos_a, pos_d};
    end

    always_ff @(posedge xreg_clock) begin
      xreg_entry <= feedback;
    end

    always_ff @(posedge dq_clock) begin
      dq_entry <= dq_input;
    end

    always_ff @(posedge gain_clock) begin
      gain_entry <= gain_input;
    end

    assign position_a[i] = position_entry[16:9];
    assign position_d[i] = position_entry[8:0];
    assign xreg[i] = xreg_entry;
    assign dq_bank[i] = dq_entry;
    assign gain_bank[i] = gain_entry;
  end

  for (genvar i = 0; i < ATOMS - 1; i++) begin : g_lrow
    logic lrow_clock;

    che_clock_gate u_lrow_gate (
      .clk(clk),
      .en(lrow_load[i] | !rst_n),
      .test_en(scan_en),
      .gclk(lrow_clock)
    );

    logic [63:0] lrow_entry;

    always_ff @(posedge lrow_clock) begin
      lrow_entry <= feedback;
    end

    assign lrow[i] = lrow_entry;
  end

  // Sequence the refit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      k_now <= 4'd0;
      k_row <= 7'd0;
      k_diagonal <= 7'd0;
      below_k <= '0;
      up_to_k <= ATOMS'(1);
      held <= '0;
      pivot_seen <= 1'b0;
      done <= 1'b0;
      pivot_fail <= 1'b0;
      gram_read <= 5'd0;
      gram_written <= 4'd0;
      gram_cycle <= 4'd0;
    end else begin
      done <= 1'b0;
      pivot_fail <= 1'b0;
      if (grid_clear) begin
        held <= '0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            k_now <= k;
            k_row <= row_base(k);
            k_diagonal <= row_base(k) + {3'd0, k};
            for (int j = 0; j < ATOMS; j++) begin
              below_k[j] <= (4'(j) < k);
              up_to_k[j] <= (4'(j) <= k);
            end
            pivot_seen <= 1'b0;
            gram_read <= 5'd0;
            gram_written <= 4'd0;
            gram_cycle <= 4'd0;
          end
        end

        RUN: begin
          if (gram_cycle != 4'hf) begin
            gram_cycle <= gram_cycle + 4'd1;
          end
          if (kernel_read) begin
            gram_read <= gram_read + 5'd1;
          end
          if (gram_write) begin
            gram_written <= gram_written + 4'd1;
          end
          if (issue.valid && issue.op == OP_RS0 && pivot_bad) begin
            pivot_seen <= 1'b1;
          end
          if (pivot_seen || (dx_count == k_now + 4'd1 && all_idle && pipeline_empty)) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
          done <= 1'b1;
          pivot_fail <= pivot_seen;
          if (!pivot_seen) begin
            held <= up_to_k;
          end
        end
      endcase
    end
  end

  assign gram_reads = {k_now, 1'b0} + 5'd2;

  // Test the query against the atoms held
  always_comb begin
    dup = 1'b0;
    for (int i = 0; i < ATOMS; i++) begin
      if (held[i] && position_a[i] == q_pos_a && position_d[i] == q_pos_d) begin
        dup = 1'b1;
      end
    end
  end

  // Read one atom
  always_ff @(posedge clk) begin
    if (rd_index < 4'(ATOMS)) begin
      rd_pos_a <= position_a[rd_index];
      rd_pos_d <= position_d[rd_index];
      rd_dq_re <= dq_bank[rd_index][35:18];
      rd_dq_im <= dq_bank[rd_index][17:0];
      rd_gain_i <= gain_bank[rd_index][27:14];
      rd_gain_q <= gain_bank[rd_index][13:0];
    end else begin
      rd_pos_a <= 8'd0;
      rd_pos_d <= 9'd0;
      rd_dq_re <= 18'sd0;
      rd_dq_im <= 18'sd0;
      rd_gain_i <= 14'sd0;
      rd_gain_q <= 14'sd0;
    end
  end

endmodule
