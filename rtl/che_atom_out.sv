// Atom lists and atom stream
module che_atom_out (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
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

  // The queue and the two output slots cover the three read stages plus the records on the port.
  localparam int BUFFER_DEPTH = 4;
  localparam int DEPTH = BUFFER_DEPTH + 2;

  // list roles
  logic fill_select;
  logic [4:0] fill_count;
  logic fill_done;
  logic [31:0] fill_stamp;
  logic [4:0] drain_last;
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

  // output slots and the queue behind them
  logic slot0_valid;
  logic slot1_valid;
  logic [47:0] slot0;
  logic [47:0] slot1;
  logic show_slot;
  logic [3:0] show_copy;
  logic load_slot;
  logic load0;
  logic load1;
  logic [46:0] buffer [BUFFER_DEPTH];
  logic [1:0] buffer_read;
  logic [1:0] buffer_write;
  logic [2:0] buffer_count;
  logic [2:0] occupancy;
  logic push;
  logic pop;
  logic record_pop;
  logic abort_pending;
  logic buffer_pop;
  logic [46:0] push_entry;

  // grid timing
  logic swap_seen;
  logic [31:0] drain_stamp;
  logic [3:0] timing_stage1;
  logic timing_stage2;
  logic [3:0] timing_stage3;
  logic [3:0][8:0] elapsed_byte;
  logic [3:0] byte_carry;
  logic [3:0] byte_carry_held;

  assign fill_write = rec_valid && !fill_done;

  // swap once the other list has left completely
  assign swap = fill_done && !drain_reads_left && occupancy == 3'd0;

  // issue a read while the queue has room for it
  assign issue = drain_reads_left && occupancy != 3'(DEPTH);
  assign issue_last = drain_next == drain_last;

  assign rec_ready = !fill_done && fill_count == 5'd0;
  assign draining = fill_done || fill_count != 5'd0 || drain_reads_left || occupancy != 3'd0;

  // count records read and not yet sent
  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= '0;
    else if (record_pop)
      occupancy <= occupancy + {2'b00, issue} - 3'd1;
    else
      occupancy <= occupancy + {2'b00, issue};
  end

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
      drain_last <= '0;
      drain_next <= '0;
      drain_reads_left <= 1'b0;
    end else if (swap) begin
      drain_last <= fill_count - 5'd1;
      drain_next <= '0;
      drain_reads_left <= fill_count != 5'd0;
    end else if (issue) begin
      drain_next <= drain_next + 5'd1;
      if (issue_last)
        drain_reads_left <= 1'b0;
    end
  end

  // Copy the stamp a cycle after the swap to keep it off the swap fanout. A grid that ends in
  // that cycle loads fill_stamp at the same edge, so the copy still takes the old stamp.
  always_ff @(posedge clk) begin
    if (!rst_n)
      swap_seen <= 1'b0;
    else
      swap_seen <= swap;
  end

  always_ff @(posedge clk) begin
    if (swap_seen)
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

  // Queue every record, then move it into the free output slot. Only the slot valid flags, the
  // shown slot and the grid timing strobe see atom_tready, because it arrives late in the cycle.
  assign push = read_in_register;
  assign push_entry = {last_in_register, select_in_register ? list1_read : list0_read};
  assign pop = atom_tvalid && atom_tready;
  assign record_pop = pop && !abort_pending;
  assign buffer_pop = buffer_count != 3'd0 && (load_slot ? !slot1_valid : !slot0_valid);
  assign load0 = buffer_pop && !load_slot;
  assign load1 = buffer_pop && load_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pop)
        buffer_read <= buffer_read + 2'd1;
      if (push)
        buffer_write <= buffer_write + 2'd1;
      buffer_count <= buffer_count + {2'b00, push} - {2'b00, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      buffer[buffer_write] <= push_entry;
  end

  // Put the abort record in the first slot at every reset. It closes any packet that the
  // reset cut short at the receiver, which was not reset with the core.
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot0 <= {1'b1, 1'b1, 46'd0};
    else if (load0)
      slot0 <= {buffer[buffer_read][46], 1'b0, buffer[buffer_read][45:0]};
    if (!rst_n)
      slot1[47:46] <= 2'b00;
    else if (load1)
      slot1 <= {buffer[buffer_read][46], 1'b0, buffer[buffer_read][45:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      abort_pending <= 1'b1;
    else if (pop)
      abort_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_slot <= 1'b1;
      show_slot <= 1'b0;
      show_copy <= '0;
      slot0_valid <= 1'b1;
      slot1_valid <= 1'b0;
    end else begin
      if (buffer_pop)
        load_slot <= !load_slot;
      if (pop) begin
        show_slot <= !show_slot;
        show_copy <= ~show_copy;
      end
      if (load0)
        slot0_valid <= 1'b1;
      else if (pop && !show_slot)
        slot0_valid <= 1'b0;
      if (load1)
        slot1_valid <= 1'b1;
      else if (pop && show_slot)
        slot1_valid <= 1'b0;
    end
  end

  // Drive the port from the shown slot, never during reset. Copies of show_slot split the
  // select fanout, because the port leaves little time after the clock edge.
  assign atom_tvalid = (show_copy[0] ? slot1_valid : slot0_valid) && port_rst_n;
  assign atom_tlast = show_copy[0] ? slot1[47] : slot0[47];
  assign atom_tdata[63:47] = '0;

  for (genvar g = 0; g < 47; g++) begin : g_port_data
    assign atom_tdata[g] = show_copy[1 + g / 16] ? slot1[g] : slot0[g];
  end

  // Time the grid in bytes over three cycles, because a wide add behind the acceptance leaves
  // no margin at SS. The acceptance cycle is cycle_now - 1 a cycle later, so cycle_now - stamp + 1
  // is formed then as cycle_now + ~stamp + 1. The byte carries follow in the next two cycles.
  // Each byte has its own copy of the strobes, to keep their fanout low.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (timing_stage1[i])
        elapsed_byte[i] <= {1'b0, cycle_now[8*i +: 8]} + {1'b0, ~drain_stamp[8*i +: 8]} + 9'(i == 0);
    end
    if (timing_stage2)
      byte_carry_held <= byte_carry;
  end

  // ripple the byte carries
  always_comb begin
    byte_carry = '0;
    for (int i = 1; i < 4; i++)
      byte_carry[i] = elapsed_byte[i-1][8] || (&elapsed_byte[i-1][7:0] && byte_carry[i-1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_stage1 <= '0;
      timing_stage2 <= 1'b0;
      timing_stage3 <= '0;
      grid_sent <= 1'b0;
      grid_cycles <= '0;
    end else begin
      timing_stage1 <= {4{record_pop && atom_tlast}};
      timing_stage2 <= timing_stage1[0];
      timing_stage3 <= {4{timing_stage2}};
      grid_sent <= timing_stage3[0];
      for (int i = 0; i < 4; i++) begin
        if (timing_stage3[i])
          grid_cycles[8*i +: 8] <= elapsed_byte[i][7:0] + 8'(byte_carry_held[i]);
      end
    end
  end

endmodule
