// Atom lists and atom stream
module che_atom_out (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rec_valid,
  input  logic [45:0] rec_data,
  input  logic rec_last,
  output logic rec_ready,
  input  logic [31:0] grid_stamp,
  input  logic [31:0] cycle_now,
  output logic atom_tvalid,
  input  logic atom_tready,
  output logic [63:0] atom_tdata,
  output logic atom_tlast,
  output logic grid_sent,
  output logic [31:0] grid_cycles,
  output logic draining
);

  // the queue covers the three read stages plus the record on the port
  localparam int BUFFER_DEPTH = 4;
  localparam int DEPTH = BUFFER_DEPTH + 1;

  // list roles
  logic fill_select;
  logic [4:0] fill_count;
  logic fill_done;
  logic [31:0] fill_stamp;
  logic [4:0] drain_count;
  logic [4:0] drain_next;

  logic fill_write;
  logic drain_reads_left;
  logic swap;
  logic issue;
  logic issue_last;

  // read pipeline
  logic read_at_pins;
  logic read_at_output;
  logic read_in_register;
  logic last_at_pins;
  logic last_at_output;
  logic last_in_register;
  logic select_at_pins;
  logic select_at_output;
  logic select_in_register;

  // macro pins
  logic list0_ce;
  logic list0_we;
  logic [4:0] list0_addr;
  logic [45:0] list0_wdata;
  logic [45:0] list0_rdata;
  logic [45:0] list0_read;
  logic list1_ce;
  logic list1_we;
  logic [4:0] list1_addr;
  logic [45:0] list1_wdata;
  logic [45:0] list1_rdata;
  logic [45:0] list1_read;
  logic list0_read_clk;
  logic list1_read_clk;

  // output register and the queue behind it
  logic head_valid;
  logic [46:0] head;
  logic [46:0] buffer [BUFFER_DEPTH];
  logic [1:0] buffer_read;
  logic [1:0] buffer_write;
  logic [2:0] buffer_count;
  logic [2:0] queue_count;
  logic [2:0] in_flight;
  logic push;
  logic pop;
  logic head_free;
  logic buffer_push;
  logic buffer_pop;
  logic [46:0] push_entry;

  // grid timing
  logic [31:0] drain_stamp;
  logic [31:0] accept_cycle;
  logic timing_stage1;
  logic timing_stage2;
  logic [16:0] elapsed_low;
  logic [15:0] elapsed_high;

  assign fill_write = rec_valid && !fill_done;
  assign drain_reads_left = drain_next != drain_count;
  assign in_flight = {2'b00, read_at_pins} + {2'b00, read_at_output} + {2'b00, read_in_register};

  // swap once the other list has left completely
  assign swap = fill_done && !drain_reads_left && in_flight == 3'd0 && queue_count == 3'd0;

  // issue a read while the queue has room for it
  assign issue = drain_reads_left && (queue_count + in_flight) < 3'(DEPTH);
  assign issue_last = drain_next == drain_count - 5'd1;

  assign rec_ready = !fill_done && fill_count == 5'd0;
  assign draining = fill_done || fill_count != 5'd0 || drain_reads_left || in_flight != 3'd0 || queue_count != 3'd0;

  // track the filling list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      fill_count <= '0;
      fill_done <= 1'b0;
    end else if (swap) begin
      fill_select <= !fill_select;
      fill_count <= '0;
      fill_done <= 1'b0;
    end else if (fill_write) begin
      fill_count <= fill_count + 5'd1;
      fill_done <= rec_last;
    end
  end

  // keep the stamp of the grid being filled
  always_ff @(posedge clk) begin
    if (fill_write && rec_last)
      fill_stamp <= grid_stamp;
  end

  // track the draining list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      drain_next <= '0;
    end else if (swap) begin
      drain_count <= fill_count;
      drain_next <= '0;
    end else if (issue) begin
      drain_next <= drain_next + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (swap)
      drain_stamp <= fill_stamp;
  end

  // register the macro controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list0_ce <= 1'b0;
      list0_we <= 1'b0;
      list1_ce <= 1'b0;
      list1_we <= 1'b0;
    end else begin
      list0_ce <= (fill_write && !fill_select) || (issue && fill_select);
      list0_we <= fill_write && !fill_select;
      list1_ce <= (fill_write && fill_select) || (issue && !fill_select);
      list1_we <= fill_write && fill_select;
    end
  end

  // register addresses and write data
  always_ff @(posedge clk) begin
    list0_addr <= fill_select ? drain_next : fill_count;
    list1_addr <= fill_select ? fill_count : drain_next;
    if (fill_write && !fill_select)
      list0_wdata <= rec_data;
    if (fill_write && fill_select)
      list1_wdata <= rec_data;
  end

  // atom list macros
  che_sram_32x46 u_alist0 (
    .clk(clk),
    .ce(list0_ce),
    .we(list0_we),
    .addr(list0_addr),
    .wdata(list0_wdata),
    .rdata(list0_rdata)
  );

  che_sram_32x46 u_alist1 (
    .clk(clk),
    .ce(list1_ce),
    .we(list1_we),
    .addr(list1_addr),
    .wdata(list1_wdata),
    .rdata(list1_rdata)
  );

  // follow each read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_at_pins <= 1'b0;
      read_at_output <= 1'b0;
      read_in_register <= 1'b0;
    end else begin
      read_at_pins <= issue;
      read_at_output <= read_at_pins;
      read_in_register <= read_at_output;
    end
  end

  always_ff @(posedge clk) begin
    last_at_pins <= issue_last;
    last_at_output <= last_at_pins;
    last_in_register <= last_at_output;
    select_at_pins <= !fill_select;
    select_at_output <= select_at_pins;
    select_in_register <= select_at_output;
  end

  // capture read data with no logic in front, so the gate carries the enable
  che_clock_gate u_list0_read_gate (
    .clk(clk),
    .en((read_at_output && !select_at_output) || !rst_n),
    .test_en(scan_en),
    .gclk(list0_read_clk)
  );

  che_clock_gate u_list1_read_gate (
    .clk(clk),
    .en((read_at_output && select_at_output) || !rst_n),
    .test_en(scan_en),
    .gclk(list1_read_clk)
  );

  always_ff @(posedge list0_read_clk)
    list0_read <= list0_rdata;

  always_ff @(posedge list1_read_clk)
    list1_read <= list1_rdata;

  // queue records for the port
  assign push = read_in_register;
  assign push_entry = {last_in_register, select_in_register ? list1_read : list0_read};
  assign pop = atom_tvalid && atom_tready;
  assign head_free = !head_valid || pop;
  assign queue_count = {2'b00, head_valid} + buffer_count;
  assign buffer_pop = head_free && buffer_count != 3'd0;
  assign buffer_push = push && !(head_free && buffer_count == 3'd0);

  // refill the output register from the queue, or straight from the read register
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= buffer_count != 3'd0 || push;
  end

  always_ff @(posedge clk) begin
    if (head_free)
      head <= buffer_count != 3'd0 ? buffer[buffer_read] : push_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pop)
        buffer_read <= buffer_read + 2'd1;
      if (buffer_push)
        buffer_write <= buffer_write + 2'd1;
      buffer_count <= buffer_count + {2'b00, buffer_push} - {2'b00, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push)
      buffer[buffer_write] <= push_entry;
  end

  // drive the port, never during reset
  assign atom_tvalid = head_valid && rst_n;
  assign atom_tdata = {18'd0, head[45:0]};
  assign atom_tlast = head[46];

  // Time the grid over three cycles in 16-bit halves, because a 32-bit add behind the
  // acceptance left no margin at SS. cycle_now - stamp + 1 is formed as cycle_now + ~stamp + 2.
  always_ff @(posedge clk) begin
    if (pop && atom_tlast)
      accept_cycle <= cycle_now;
    if (timing_stage1) begin
      elapsed_low <= {1'b0, accept_cycle[15:0]} + {1'b0, ~drain_stamp[15:0]} + 17'd2;
      elapsed_high <= accept_cycle[31:16] + ~drain_stamp[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_stage1 <= 1'b0;
      timing_stage2 <= 1'b0;
      grid_sent <= 1'b0;
      grid_cycles <= '0;
    end else begin
      timing_stage1 <= pop && atom_tlast;
      timing_stage2 <= timing_stage1;
      grid_sent <= timing_stage2;
      if (timing_stage2)
        grid_cycles <= {elapsed_high + {15'd0, elapsed_low[16]}, elapsed_low[15:0]};
    end
  end

endmodule
