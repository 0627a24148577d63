// Register ring node
module che_ring
  import che_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_port_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic ring_in_valid,
  input  logic ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_start,
  output logic [15:0] ring_out_data,
  output logic cfg_enable,
  output logic cfg_valid,
  output logic [3:0] cfg_count,
  output logic [31:0] cfg_threshold,
  output logic kw_valid,
  output logic [7:0] kw_addr,
  output logic [127:0] kw_data,
  input  logic kw_done,
  input  status_t status
);

  // commands
  localparam logic [2:0] COMMAND_WRITE = 3'd0;
  localparam logic [2:0] COMMAND_READ = 3'd1;
  localparam logic [2:0] COMMAND_KERNEL = 3'd2;

  // register addresses
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_ATOM_COUNT = 8'h01;
  localparam logic [7:0] ADDR_THRESH_LO = 8'h02;
  localparam logic [7:0] ADDR_THRESH_HI = 8'h03;
  localparam logic [7:0] ADDR_COMMIT = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h11;
  localparam logic [7:0] ADDR_GRIDS_DONE = 8'h12;
  localparam logic [7:0] ADDR_BANK_CONFLICTS = 8'h13;
  localparam logic [7:0] ADDR_GRID_CYCLES_LO = 8'h14;
  localparam logic [7:0] ADDR_GRID_CYCLES_HI = 8'h15;
  localparam logic [7:0] ADDR_ISSUE_CYCLES_LO = 8'h16;
  localparam logic [7:0] ADDR_ISSUE_CYCLES_HI = 8'h17;
  localparam logic [7:0] ADDR_LANE_POINTS_LO = 8'h18;
  localparam logic [7:0] ADDR_LANE_POINTS_HI = 8'h19;
  localparam logic [7:0] ADDR_LANES = 8'h1a;

  localparam logic [7:0] LAST_KERNEL_WORD = 8'd191;

  // flit decode
  logic in_header;
  logic in_data;
  logic header_served;
  logic [3:0] header_hops;
  logic header_here;

  // addressed packet
  logic packet_active;
  logic [2:0] packet_command;
  logic [7:0] packet_addr;
  logic [3:0] packet_flits;
  logic [15:0] packet_value;
  logic [127:0] kernel_buffer;
  logic kernel_buffer_clk;
  logic packet_end;
  logic packet_length_ok;
  logic packet_good;
  logic read_slot;
  logic kernel_flit;

  // packet actions
  logic do_write;
  logic do_read;
  logic do_kernel;
  logic kernel_taken;
  logic count_refused;

  // registers
  logic ctrl_enable;
  logic [3:0] shadow_count;
  logic [31:0] shadow_threshold;
  logic [3:0] committed_count;
  logic [31:0] committed_threshold;
  logic [2:0] error;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  // read data
  logic [15:0] read_value;
  logic [15:0] high_value;
  logic [15:0] pending_high;
  logic [15:0] grid_cycles_high;
  logic [15:0] issue_cycles_high;
  logic [15:0] lane_points_high;
  logic [15:0] status_word;

  // outgoing flit
  logic out_valid;
  logic out_start;

  // crossings, ring side
  logic core_alive;
  status_t mirror;
  logic mirror_request_seen;
  logic mirror_ack;
  logic set_pending;
  logic config_request;
  logic config_ack_seen;
  logic config_idle;
  logic config_send;
  logic [3:0] config_hold_count;
  logic [31:0] config_hold_threshold;
  logic kernel_request;
  logic kernel_done_seen;
  logic kernel_in_flight;
  logic [7:0] kernel_hold_addr;
  logic [127:0] kernel_hold_data;

  // crossings, core side
  logic mirror_request;
  logic mirror_ack_seen;
  logic [6:0] mirror_wait;
  logic snapshot_load;
  logic snapshot_taken;
  status_t snapshot;
  logic config_request_seen;
  logic config_ack;
  logic kernel_request_seen;
  logic kernel_done_flag;

  // decode the incoming flit
  assign in_header = ring_in_valid && ring_in_start;
  assign in_data = ring_in_valid && !ring_in_start;
  assign header_served = ring_in_data[15];
  assign header_hops = ring_in_data[11:8];
  assign header_here = in_header && !header_served && header_hops == 4'd0;

  // a packet ends at the first flit that is not valid or is a header
  assign packet_end = packet_active && !in_data;
  assign read_slot = packet_active && in_data && packet_command == COMMAND_READ && packet_flits == 4'd1;
  assign kernel_flit = packet_active && in_data && packet_command == COMMAND_KERNEL;

  // check the packet length and address
  always_comb begin
    case (packet_command)
      COMMAND_WRITE: packet_length_ok = packet_flits == 4'd2;
      COMMAND_READ: packet_length_ok = packet_flits == 4'd2;
      COMMAND_KERNEL: packet_length_ok = packet_flits == 4'd9;
      default: packet_length_ok = 1'b0;
    endcase
  end

  assign packet_good = packet_length_ok && !(packet_command == COMMAND_KERNEL && packet_addr > LAST_KERNEL_WORD);

  assign do_write = packet_end && packet_good && packet_command == COMMAND_WRITE;
  assign do_read = packet_end && packet_good && packet_command == COMMAND_READ;
  assign do_kernel = packet_end && packet_good && packet_command == COMMAND_KERNEL;

  // take a kernel word only while the core is idle with enable off
  assign kernel_in_flight = kernel_request || kernel_done_seen;
  assign kernel_taken = do_kernel && !ctrl_enable && !mirror.core_busy && !kernel_in_flight;

  assign count_refused = do_write && packet_addr == ADDR_ATOM_COUNT
                         && (packet_value[3:0] == 4'd0 || packet_value[3:0] > 4'd12);

  // follow the addressed packet
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_active <= 1'b0;
      packet_command <= '0;
      packet_addr <= '0;
      packet_flits <= '0;
    end else if (in_header) begin
      packet_active <= header_here;
      packet_command <= ring_in_data[14:12];
      packet_addr <= ring_in_data[7:0];
      packet_flits <= 4'd1;
    end else if (packet_end) begin
      packet_active <= 1'b0;
    end else if (packet_active && packet_flits != 4'hf) begin
      packet_flits <= packet_flits + 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (packet_active && in_data && packet_flits == 4'd1)
      packet_value <= ring_in_data;
  end

  // shift kernel flits in, first flit ending in bits 15:0
  che_clock_gate u_kernel_buffer_gate (
    .clk(ring_clk),
    .en(kernel_flit || !ring_rst_n),
    .test_en(scan_en),
    .gclk(kernel_buffer_clk)
  );

  always_ff @(posedge kernel_buffer_clk)
    kernel_buffer <= {ring_in_data, kernel_buffer[127:16]};

  // write registers when the packet ends
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ctrl_enable <= 1'b0;
      shadow_count <= 4'd12;
      shadow_threshold <= '0;
      committed_count <= 4'd12;
      committed_threshold <= '0;
    end else if (do_write) begin
      case (packet_addr)
        ADDR_CTRL: ctrl_enable <= packet_value[0];
        ADDR_ATOM_COUNT: begin
          if (!count_refused)
            shadow_count <= packet_value[3:0];
        end
        ADDR_THRESH_LO: shadow_threshold[15:0] <= packet_value;
        ADDR_THRESH_HI: shadow_threshold[31:16] <= packet_value;
        ADDR_COMMIT: begin
          if (packet_value[0]) begin
            committed_count <= shadow_count;
            committed_threshold <= shadow_threshold;
          end
        end
        default: ;
      endcase
    end
  end

  // collect sticky errors, write 1 to clear
  assign error_set = {do_kernel && !kernel_taken, packet_end && !packet_good, count_refused};
  assign error_clear = (do_write && packet_addr == ADDR_ERROR) ? packet_value[2:0] : 3'b000;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      error <= '0;
    else
      error <= (error & ~error_clear) | error_set;
  end

  // status register
  assign status_word = {7'd0, set_pending || !config_idle, mirror.atoms_last, mirror.stop_reason,
                        mirror.core_busy, 1'b0};

  // select the read value
  always_comb begin
    case (packet_addr)
      ADDR_CTRL: read_value = {15'd0, ctrl_enable};
      ADDR_ATOM_COUNT: read_value = {12'd0, shadow_count};
      ADDR_THRESH_LO: read_value = shadow_threshold[15:0];
      ADDR_THRESH_HI: read_value = shadow_threshold[31:16];
      ADDR_ERROR: read_value = {13'd0, error};
      ADDR_STATUS: read_value = core_alive ? status_word : 16'h0001;
      ADDR_FRAMES_DROPPED: read_value = {8'd0, mirror.frames_dropped};
      ADDR_GRIDS_DONE: read_value = mirror.grids_done;
      ADDR_BANK_CONFLICTS: read_value = mirror.bank_conflicts;
      ADDR_GRID_CYCLES_LO: read_value = mirror.grid_cycles[15:0];
      ADDR_GRID_CYCLES_HI: read_value = grid_cycles_high;
      ADDR_ISSUE_CYCLES_LO: read_value = mirror.issue_cycles[15:0];
      ADDR_ISSUE_CYCLES_HI: read_value = issue_cycles_high;
      ADDR_LANE_POINTS_LO: read_value = mirror.lane_points[15:0];
      ADDR_LANE_POINTS_HI: read_value = lane_points_high;
      ADDR_LANES: read_value = 16'(LANES);
      default: read_value = '0;
    endcase
  end

  always_comb begin
    case (packet_addr)
      ADDR_GRID_CYCLES_LO: high_value = mirror.grid_cycles[31:16];
      ADDR_ISSUE_CYCLES_LO: high_value = mirror.issue_cycles[31:16];
      default: high_value = mirror.lane_points[31:16];
    endcase
  end

  // hold the high half seen with a low read, kept once the read packet proves good
  always_ff @(posedge ring_clk) begin
    if (read_slot)
      pending_high <= high_value;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_alive) begin
      grid_cycles_high <= '0;
      issue_cycles_high <= '0;
      lane_points_high <= '0;
    end else if (do_read) begin
      if (packet_addr == ADDR_GRID_CYCLES_LO)
        grid_cycles_high <= pending_high;
      if (packet_addr == ADDR_ISSUE_CYCLES_LO)
        issue_cycles_high <= pending_high;
      if (packet_addr == ADDR_LANE_POINTS_LO)
        lane_points_high <= pending_high;
    end
  end

  // pass every flit on one cycle later
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= ring_in_valid;
      out_start <= ring_in_start;
      if (in_header && !header_served && header_hops != 4'd0)
        ring_out_data <= {ring_in_data[15:12], header_hops - 4'd1, ring_in_data[7:0]};
      else if (header_here)
        ring_out_data <= {1'b1, ring_in_data[14:0]};
      else if (read_slot)
        ring_out_data <= read_value;
      else
        ring_out_data <= ring_in_data;
    end
  end

  // gate the port with its own reset copy
  assign ring_out_valid = out_valid && ring_port_rst_n;
  assign ring_out_start = out_start && ring_port_rst_n;

  // status mirror

  che_sync u_core_alive_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_rst_n),
    .q(core_alive)
  );

  che_sync u_mirror_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(mirror_request),
    .q(mirror_request_seen)
  );

  che_sync u_mirror_ack_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(mirror_ack),
    .q(mirror_ack_seen)
  );

  // Wait 64 core cycles after a core reset before the first snapshot. The ring may still
  // be answering a request from before the reset, and the snapshot must hold until it has.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      mirror_wait <= '0;
    else if (!mirror_wait[6])
      mirror_wait <= mirror_wait + 7'd1;
  end

  assign snapshot_load = mirror_wait[6] && mirror_request == mirror_ack_seen && !snapshot_taken;

  // Raise the request a cycle after the snapshot, so that the wide snapshot enable stays off
  // the request flop. The snapshot is then stable a cycle before the request moves.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_taken <= 1'b0;
      mirror_request <= 1'b0;
    end else begin
      snapshot_taken <= snapshot_load;
      if (snapshot_taken && mirror_request == mirror_ack_seen)
        mirror_request <= !mirror_request;
    end
  end

  // Load the snapshot through a plain enable, not a clock gate. A gate forced open in
  // reset would change the snapshot while the ring may still be copying it.
  always_ff @(posedge core_clk) begin
    if (snapshot_load)
      snapshot <= status;
  end

  // copy the held snapshot, or clear the mirror while the core is in reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      mirror_ack <= 1'b0;
      mirror <= '0;
    end else begin
      if (mirror_request_seen != mirror_ack)
        mirror_ack <= mirror_request_seen;
      if (!core_alive)
        mirror <= '0;
      else if (mirror_request_seen != mirror_ack)
        mirror <= snapshot;
    end
  end

  // committed set

  che_sync u_config_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(config_ack),
    .q(config_ack_seen)
  );

  che_sync u_config_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(config_request),
    .q(config_request_seen)
  );

  assign config_idle = config_request == config_ack_seen;
  assign config_send = set_pending && config_idle && core_alive;

  // Send again after every commit, ring reset and core reset. A core reset can lose a
  // request that the core had not yet taken, so the ring resends once the core is back.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      set_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (config_send)
        config_request <= !config_request;
      if ((do_write && packet_addr == ADDR_COMMIT && packet_value[0]) || !core_alive)
        set_pending <= 1'b1;
      else if (config_send)
        set_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_send) begin
      config_hold_count <= committed_count;
      config_hold_threshold <= committed_threshold;
    end
  end

  // copy the set as the request arrives
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (config_request_seen != config_ack) begin
      config_ack <= config_request_seen;
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (config_request_seen != config_ack) begin
      cfg_count <= config_hold_count;
      cfg_threshold <= config_hold_threshold;
    end
  end

  che_sync u_enable_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(ctrl_enable),
    .q(cfg_enable)
  );

  // kernel words

  che_sync u_kernel_done_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(kernel_done_flag),
    .q(kernel_done_seen)
  );

  che_sync u_kernel_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(kernel_request),
    .q(kernel_request_seen)
  );

  // hold the word until the core has written it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      kernel_request <= 1'b0;
    else if (kernel_taken)
      kernel_request <= 1'b1;
    else if (kernel_done_seen)
      kernel_request <= 1'b0;
  end

  // The held word must not move in a ring reset while the core may be taking it, so it
  // has a plain enable rather than a gate that reset forces open.
  always_ff @(posedge ring_clk) begin
    if (kernel_taken) begin
      kernel_hold_addr <= packet_addr;
      kernel_hold_data <= kernel_buffer;
    end
  end

  // mark the word written until the request falls
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      kernel_done_flag <= 1'b0;
    else
      kernel_done_flag <= kernel_request_seen && (kernel_done_flag || kw_done);
  end

  assign kw_valid = kernel_request_seen && !kernel_done_flag;
  assign kw_addr = kernel_hold_addr;
  assign kw_data = kernel_hold_data;

endmodule
