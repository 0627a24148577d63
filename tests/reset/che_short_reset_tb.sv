// Short core reset testbench
module che_short_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map and ring commands
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_ATOM_COUNT = 8'h01;
  localparam logic [7:0] REG_THRESH_LO = 8'h02;
  localparam logic [7:0] REG_THRESH_HI = 8'h03;
  localparam logic [7:0] REG_COMMIT = 8'h04;
  localparam logic [7:0] REG_ERROR = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_LANES = 8'h1a;
  localparam logic [2:0] CMD_WRITE = 3'd0;
  localparam logic [2:0] CMD_READ = 3'd1;
  localparam logic [2:0] CMD_KERNEL = 3'd2;

  // Stream and table sizes
  localparam int GRID_BEATS = 512;
  localparam int KERNEL_WORDS = 192;
  localparam int MAX_RECORDS = 16;
  localparam logic [63:0] ABORT_RECORD = 64'h0000_4000_0000_0000;
  localparam logic [63:0] NO_RECORD = 64'hffff_ffff_ffff_ffff;

  // Clocks and resets
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RING_PERIOD_PS = 5000;
  localparam real LONG_RESET_NS = 40.0;
  localparam int RING_IDLE_AFTER_RESET = 4;
  localparam int KERNEL_PACKET_SPACING = 16;

  // Keep every pin edge this far from a core_clk rising edge, so zero-delay models see no race
  localparam int EDGE_GUARD_PS = 20;

  // The core holds every reset at least this long and releases a longer one at the third edge
  localparam int MIN_RESET_CYCLES = 9;

  // Waits, in core cycles
  localparam int READY_WAIT_CYCLES = 200;
  localparam int RECORD_QUIET_CYCLES = 64;

  // The refit of a grid's last atom ends a few cycles before its first record. The pin falls
  // between these many cycles before that record and the reset acts up to 18 cycles later.
  // Measured on the RTL and confirmed in every RTL run by the sequencer probe.
  localparam int REFIT_LEAD_FROM = 140;
  localparam int REFIT_LEAD_TO = 40;

  // Situations
  localparam int SITUATION_IDLE = 0;
  localparam int SITUATION_TRANSFORM = 1;
  localparam int SITUATION_REFIT = 2;
  localparam int SITUATION_STALL = 3;
  localparam int SITUATIONS = 4;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pilot_tvalid = 1'b0;
  wire pilot_tready;
  logic [127:0] pilot_tdata = '0;
  logic pilot_tlast = 1'b0;
  wire atom_tvalid;
  logic atom_tready = 1'b1;
  wire [63:0] atom_tdata;
  wire atom_tlast;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_start;
  wire [15:0] ring_out_data;
  wire [15:0] scan_out;

  che dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pilot_tvalid(pilot_tvalid),
    .pilot_tready(pilot_tready),
    .pilot_tdata(pilot_tdata),
    .pilot_tlast(pilot_tlast),
    .atom_tvalid(atom_tvalid),
    .atom_tready(atom_tready),
    .atom_tdata(atom_tdata),
    .atom_tlast(atom_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Run options
  string case_root = "tests/cases";
  int seed = 1;
  bit quick = 1'b0;

  // Core clock, 624 ps unless +core_period_ps gives another. Put the extra picosecond of an odd period in the
  // high phase, so that rising edges come at core_low_ps plus whole periods and the timescale loses nothing.
  int core_period_ps = 624;
  int core_low_ps = 312;
  real core_period_ns = 0.624;

  function automatic void note(string message);
    $display("short_reset: [%0.3f ns] %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Case data

  localparam int SLOTS = 2;
  string slot_name [SLOTS] = '{"close_paths", "near_paths"};
  logic [127:0] kernel_words [0:KERNEL_WORDS-1];
  logic [127:0] pilot_mem [0:SLOTS*GRID_BEATS-1];
  logic [63:0] expected_mem [0:SLOTS*MAX_RECORDS-1];
  int expected_count [SLOTS];
  int grid_estimate [SLOTS];
  int record_latency [SLOTS];
  int committed_count = -1;
  longint committed_threshold = -1;
  string setup_fault = "";

  function automatic void setup_error(string message);
    if (setup_fault == "") setup_fault = message;
    note({"ERROR ", message});
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Find the model's estimate for a lane count in info.txt ("grid_cycles 4438 at LANES=8, 8022 at LANES=4")
  function automatic int read_estimate(string path, int lanes);
    int handle;
    string line;
    int first;
    int first_lanes;
    int second;
    int second_lanes;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    line = "";
    void'($fgets(line, handle));
    $fclose(handle);
    for (int i = 0; i + 12 < line.len(); i++) begin
      if (line.substr(i, i + 11) == "grid_cycles ") begin
        if ($sscanf(line.substr(i, line.len() - 1), "grid_cycles %d at LANES=%d, %d at LANES=%d",
                    first, first_lanes, second, second_lanes) != 4)
          return -1;
        if (first_lanes == lanes) return first;
        if (second_lanes == lanes) return second;
        return -1;
      end
    end
    return -1;
  endfunction

  // Load one case folder; every case must carry the set that the bench commits
  function automatic void load_case(int slot, int lanes);
    string folder;
    int handle;
    int count;
    longint threshold;
    folder = {case_root, "/", slot_name[slot]};
    if (!file_exists({folder, "/pilot.hex"}) || !file_exists({folder, "/expected.hex"})
        || !file_exists({folder, "/config.txt"}) || !file_exists({folder, "/info.txt"})) begin
      setup_error({"missing case files in ", folder});
      return;
    end
    for (int i = 0; i < GRID_BEATS; i++) pilot_mem[slot*GRID_BEATS + i] = 'x;
    for (int i = 0; i < MAX_RECORDS; i++) expected_mem[slot*MAX_RECORDS + i] = NO_RECORD;
    $readmemh({folder, "/pilot.hex"}, pilot_mem, slot*GRID_BEATS, slot*GRID_BEATS + GRID_BEATS - 1);
    $readmemh({folder, "/expected.hex"}, expected_mem, slot*MAX_RECORDS);
    if ($isunknown(pilot_mem[slot*GRID_BEATS + GRID_BEATS - 1]))
      setup_error({folder, "/pilot.hex holds fewer than 512 beats"});
    expected_count[slot] = 0;
    while (expected_count[slot] < MAX_RECORDS && expected_mem[slot*MAX_RECORDS + expected_count[slot]] !== NO_RECORD)
      expected_count[slot]++;
    if (expected_count[slot] == 0 || expected_count[slot] > 12)
      setup_error($sformatf("%s/expected.hex holds %0d records", folder, expected_count[slot]));

    // Read the atom count and threshold
    count = -1;
    threshold = -1;
    handle = $fopen({folder, "/config.txt"}, "r");
    void'($fscanf(handle, "%d", count));
    void'($fscanf(handle, "%d", threshold));
    $fclose(handle);
    if (count < 1 || count > 12 || threshold < 0 || threshold > 64'hffff_ffff)
      setup_error({"cannot read ", folder, "/config.txt"});
    if (committed_count < 0) begin
      committed_count = count;
      committed_threshold = threshold;
    end else if (count != committed_count || threshold != committed_threshold) begin
      setup_error($sformatf("%s/config.txt gives count %0d threshold %0d, the committed set is %0d and %0d",
                            folder, count, threshold, committed_count, committed_threshold));
    end

    grid_estimate[slot] = read_estimate({folder, "/info.txt"}, lanes);
    if (grid_estimate[slot] <= 0)
      setup_error($sformatf("no grid_cycles estimate for %0d lanes in %s/info.txt", lanes, folder));
    note($sformatf("case %s: count %0d threshold %0d, %0d records, grid_cycles estimate %0d", slot_name[slot],
                   count, threshold, expected_count[slot], grid_estimate[slot]));
  endfunction

  // ---------------------------------------------------------------------------
  // Core domain monitor
  //
  // Both domains are driven at the falling edge and sampled a quarter period before the next
  // rising edge. The bench's copy of the core reset state follows the pin at the third rising
  // edge, where the reset takes effect.

  logic [2:0] core_pin_history = '0;
  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_pin_history <= {core_pin_history[1:0], core_rst_n === 1'b1};
  end

  function automatic bit core_held();
    return core_pin_history[2] !== 1'b1;
  endfunction

  bit monitor_on = 1'b0;
  bit core_was_held = 1'b1;
  longint beats_moved = 0;
  longint resets_acted = 0;
  logic [63:0] records [$];
  logic records_last [$];
  longint record_cycles [$];
  int stray_records = 0;
  int port_faults = 0;
  string port_fault = "";
  longint release_cycle = 0;
  bit ready_pending = 1'b0;
  int ready_delay = -1;
  longint first_record_cycle = 0;

  function automatic void clear_records();
    records.delete();
    records_last.delete();
    record_cycles.delete();
  endfunction

  function automatic void port_error(string message);
    port_faults++;
    if (port_fault == "") port_fault = message;
  endfunction

  always begin
    @(negedge core_clk);
    #(core_period_ns / 4.0);
    if (monitor_on) begin
      if (core_held()) begin
        if (pilot_tready !== 1'b0) port_error("pilot_tready high in reset");
        if (atom_tvalid !== 1'b0) port_error("atom_tvalid high in reset");

        // Records that moved before the reset acted were not asked for
        if (!core_was_held) begin
          resets_acted++;
          stray_records += records.size();
          clear_records();
        end
        core_was_held = 1'b1;
      end else begin

        // Time pilot_tready from the edge where the bench's copy leaves reset
        if (core_was_held) begin
          release_cycle = core_cycle;
          ready_pending = 1'b1;
        end
        if (ready_pending && pilot_tready === 1'b1) begin
          ready_delay = int'(core_cycle - release_cycle);
          ready_pending = 1'b0;
        end
        core_was_held = 1'b0;
        if ($isunknown(pilot_tready) || $isunknown(atom_tvalid)) port_error("pilot_tready or atom_tvalid unknown");
        if (pilot_tvalid === 1'b1 && pilot_tready === 1'b1) beats_moved++;
        if (atom_tvalid === 1'b1 && atom_tready === 1'b1) begin
          if ($isunknown({atom_tdata, atom_tlast})) port_error("atom_tdata or atom_tlast unknown");
          records.push_back(atom_tdata);
          records_last.push_back(atom_tlast);
          record_cycles.push_back(core_cycle);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring monitor and master

  longint ring_flits_out = 0;
  logic [15:0] ring_out_header = '0;
  bit answer_next = 1'b0;
  logic [23:0] ring_responses [$];

  always begin
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    if (monitor_on && ring_out_valid !== 1'b0) begin
      ring_flits_out++;
      if (ring_out_start === 1'b1) begin
        ring_out_header = ring_out_data;
        answer_next = ring_out_data[15] && ring_out_data[14:12] == CMD_READ;
      end else if (answer_next) begin
        ring_responses.push_back({ring_out_header[7:0], ring_out_data});
        answer_next = 1'b0;
      end
    end else begin
      answer_next = 1'b0;
    end
  end

  function automatic logic [15:0] header(logic [2:0] command, logic [7:0] address);
    return {1'b0, command, 4'd0, address};
  endfunction

  // Present one flit for the next rising edge
  task automatic ring_flit(bit valid, bit start, logic [15:0] data);
    ring_in_valid = valid;
    ring_in_start = start;
    ring_in_data = data;
    @(negedge ring_clk);
  endtask

  task automatic reg_write(logic [7:0] address, logic [15:0] value);
    @(negedge ring_clk);
    ring_flit(1'b1, 1'b1, header(CMD_WRITE, address));
    ring_flit(1'b1, 1'b0, value);
    ring_flit(1'b0, 1'b0, 16'h0000);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] value);
    logic [23:0] response;
    @(negedge ring_clk);
    ring_responses.delete();
    ring_flit(1'b1, 1'b1, header(CMD_READ, address));
    ring_flit(1'b1, 1'b0, 16'($urandom));
    ring_flit(1'b0, 1'b0, 16'h0000);
    repeat (8) begin
      if (ring_responses.size() != 0) break;
      @(negedge ring_clk);
    end
    value = 'x;
    if (ring_responses.size() == 0) begin
      setup_error($sformatf("no answer to a read of register %h", address));
      return;
    end
    response = ring_responses.pop_front();
    if (response[23:16] !== address) setup_error($sformatf("read of register %h answered for %h", address, response[23:16]));
    value = response[15:0];
  endtask

  task automatic check_reg(logic [7:0] address, logic [15:0] wanted, string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== wanted) setup_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
  endtask

  task automatic kernel_write(logic [7:0] address, logic [127:0] word);
    @(negedge ring_clk);
    ring_flit(1'b1, 1'b1, header(CMD_KERNEL, address));
    for (int i = 0; i < 8; i++) ring_flit(1'b1, 1'b0, word[16*i +: 16]);
    repeat (KERNEL_PACKET_SPACING - 9) ring_flit(1'b0, 1'b0, 16'h0000);
  endtask

  // ---------------------------------------------------------------------------
  // Pilot stream

  localparam int BEAT_MOVED = 0;
  localparam int BEAT_CUT = 1;
  localparam int BEAT_STALLED = 2;

  // Count every fall of the reset pin, since a pulse can begin and end between two falling edges
  int pin_falls = 0;

  always @(negedge core_rst_n) pin_falls++;

  // Offer one beat from a falling edge until it moves, the reset pin has fallen since falls was
  // counted, or the wait runs out
  task automatic offer_beat(logic [127:0] data, bit last, int limit, int falls, output int result);
    longint moved_so_far;
    int waited;
    waited = 0;
    pilot_tvalid = 1'b1;
    pilot_tdata = data;
    pilot_tlast = last;
    forever begin
      moved_so_far = beats_moved;
      @(negedge core_clk);
      if (beats_moved != moved_so_far) begin
        result = BEAT_MOVED;
        break;
      end
      if (core_rst_n !== 1'b1 || pin_falls != falls) begin
        result = BEAT_CUT;
        break;
      end
      waited++;
      if (waited >= limit) begin
        result = BEAT_STALLED;
        break;
      end
    end
    pilot_tvalid = 1'b0;
    pilot_tlast = 1'b0;
  endtask

  int grid_beats_sent = 0;
  longint last_beat_cycle = 0;

  // Send one whole grid; stop short at a falling reset pin or a stalled beat
  task automatic stream_grid(int slot, int limit, output int result);
    int falls;
    grid_beats_sent = 0;
    @(negedge core_clk);
    falls = pin_falls;
    for (int beat = 0; beat < GRID_BEATS; beat++) begin
      offer_beat(pilot_mem[slot*GRID_BEATS + beat], beat == GRID_BEATS - 1, limit, falls, result);
      if (result != BEAT_MOVED) return;
      grid_beats_sent++;
      if (pin_falls != falls) begin
        result = BEAT_CUT;
        return;
      end
    end
    last_beat_cycle = core_cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer probes, RTL only

`ifdef SHORT_RESET_PROBES
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_RUN = 4'd1;
  localparam logic [3:0] STATE_DRAIN = 4'd2;
  localparam logic [3:0] STATE_REFIT = 4'd7;

  logic [3:0] state_at_reset = '0;
  logic [2:0] kind_at_reset = '0;
  logic ready_at_reset = 1'b0;
  bit probe_armed = 1'b0;
  int ring_edges_low = 0;
  int alive_low_cycles = 0;
  int set_sends = 0;
  int core_low_cycles = 0;

  // Catch the sequencer at the edge where the reset acts
  always @(posedge core_clk) begin
    if (probe_armed && core_pin_history[2:1] == 2'b10) begin
      state_at_reset = dut.u_seq.state;
      kind_at_reset = dut.u_seq.chain_kind;
      ready_at_reset = dut.grid_ready;
    end
    if (probe_armed && dut.core_rst_n_sync === 1'b0) core_low_cycles++;
  end

  // Count what the ring domain saw of the core reset
  always @(posedge ring_clk) begin
    if (probe_armed) begin
      if (dut.core_rst_n_sync === 1'b0) ring_edges_low++;
      if (dut.u_ring.core_alive === 1'b0) alive_low_cycles++;
      if (dut.u_ring.config_send === 1'b1) set_sends++;
    end
  end

  function automatic void probe_start();
    probe_armed = 1'b1;
    ring_edges_low = 0;
    alive_low_cycles = 0;
    set_sends = 0;
    core_low_cycles = 0;
  endfunction

  // The reset must have hit the situation that the case names
  function automatic string probe_situation(int situation, bit streaming);
    case (situation)
      SITUATION_IDLE:
        if (state_at_reset != STATE_IDLE || ready_at_reset) return $sformatf("sequencer state %0d at the reset, not idle", state_at_reset);
      SITUATION_TRANSFORM:
        if (!streaming && !((state_at_reset == STATE_RUN || state_at_reset == STATE_DRAIN) && kind_at_reset <= 3'd1))
          return $sformatf("sequencer state %0d kind %0d at the reset, not in a transform pass", state_at_reset, kind_at_reset);
      SITUATION_REFIT:
        if (state_at_reset != STATE_REFIT) return $sformatf("sequencer state %0d at the reset, not in the refit", state_at_reset);
      default: ;
    endcase
    if (dut.u_ring.committed_count !== 4'(committed_count) || dut.u_ring.committed_threshold !== 32'(committed_threshold))
      return "the ring's committed set changed";
    return "";
  endfunction

  // The ring must have seen the core reset, whether or not the core would hang without it
  function automatic string probe_ring();
    if (alive_low_cycles == 0) return "the ring's synchronizer missed the core reset (core_alive never low)";

    // Check the stretch count itself. A zero-delay run sees no set-up, hold or skew at the ring's first stage,
    // so a reset one cycle too short is almost always taken there.
    if (core_low_cycles < MIN_RESET_CYCLES)
      return $sformatf("the core reset was held %0d core cycles, fewer than %0d", core_low_cycles, MIN_RESET_CYCLES);
    return "";
  endfunction

  function automatic void probe_report();
    note($sformatf("probe: core reset held %0d core cycles, sampled low at %0d ring_clk edges, core_alive low %0d ring cycles, %0d set sends",
                   core_low_cycles, ring_edges_low, alive_low_cycles, set_sends));
    note($sformatf("probe: ring set_pending %b config_request %b config_ack_seen %b; core config_request_seen %b config_ack %b cfg_valid %b, sequencer state %0d",
                   dut.u_ring.set_pending, dut.u_ring.config_request, dut.u_ring.config_ack_seen,
                   dut.u_ring.config_request_seen, dut.u_ring.config_ack, dut.u_ring.cfg_valid, dut.u_seq.state));
  endfunction

  // Report where the set-up grid spends its refits and transform passes
  longint probe_refit_start = -1;
  bit probe_timing = 1'b0;
  longint probe_transform_end = -1;

  always @(posedge core_clk) begin
    if (probe_timing) begin
      if (dut.u_seq.state == STATE_REFIT && probe_refit_start < 0) probe_refit_start = core_cycle;
      if (dut.u_seq.state != STATE_REFIT && probe_refit_start >= 0) begin
        note($sformatf("probe: refit from cycle %0d to %0d after the last beat", probe_refit_start - last_beat_cycle,
                       core_cycle - last_beat_cycle));
        probe_refit_start = -1;
      end
      if (dut.u_seq.state == STATE_RUN && dut.u_seq.chain_kind <= 3'd1) probe_transform_end = core_cycle;
    end
  end
`else
  function automatic void probe_start();
  endfunction

  function automatic string probe_situation(int situation, bit streaming);
    return "";
  endfunction

  function automatic string probe_ring();
    return "";
  endfunction

  function automatic void probe_report();
  endfunction
`endif

  // ---------------------------------------------------------------------------
  // Resets

  // Lower the pin for exactly width core periods, from a random point in the given quarter of the
  // ring_clk period. Keep both pin edges clear of core_clk rising edges so that the core samples
  // the pin low exactly width times.
  task automatic pulse_core_reset(int width, int quarter, output int phase_ps);
    longint fall_ps;
    longint from_edge;
    longint period_ps;
    longint guard_ps;
    period_ps = longint'(core_period_ps);
    guard_ps = longint'(EDGE_GUARD_PS);
    @(posedge ring_clk);
    phase_ps = quarter * RING_PERIOD_PS / 4 + $urandom_range(RING_PERIOD_PS / 4 - 1, 0);
    fall_ps = longint'($realtime * 1000.0) + longint'(phase_ps);
    from_edge = (fall_ps - longint'(core_low_ps)) % period_ps;
    if (from_edge < guard_ps || from_edge > period_ps - guard_ps)
      phase_ps = phase_ps >= RING_PERIOD_PS / 2 ? phase_ps - 2 * EDGE_GUARD_PS : phase_ps + 2 * EDGE_GUARD_PS;
    #(phase_ps / 1000.0);
    core_rst_n = 1'b0;
    #(width * core_period_ps / 1000.0);
    core_rst_n = 1'b1;
  endtask

  // Wait until a reset after acted_before has acted and the bench's copy shows it over
  task automatic wait_reset_over(longint acted_before);
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while ((resets_acted <= acted_before || core_rst_n !== 1'b1 || core_pin_history != 3'b111)
               && waited < READY_WAIT_CYCLES);
  endtask

  // Wait for pilot_tready at the sample point; returns the cycles waited or -1
  task automatic wait_ready(output int waited);
    waited = 0;
    forever begin
      #(core_period_ns / 4.0);
      if (pilot_tready === 1'b1) break;
      @(negedge core_clk);
      waited++;
      if (waited >= READY_WAIT_CYCLES) begin
        waited = -1;
        break;
      end
    end
    @(negedge core_clk);
  endtask

  // One beat with tlast ends the discarding after a core reset
  task automatic send_sync_beat(output int result);
    offer_beat({4{32'($urandom)}}, 1'b1, READY_WAIT_CYCLES, pin_falls, result);
  endtask

  // Long reset after a failed case; the block must come back with the abort record
  task automatic recover(output bit recovered);
    int waited;
    int result;
    int stray_before;
    longint acted_before;
    pilot_tvalid = 1'b0;
    atom_tready = 1'b1;
    stray_before = stray_records;
    acted_before = resets_acted;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(LONG_RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_reset_over(acted_before);
    stray_records = stray_before;
    wait_ready(waited);
    recovered = 1'b0;
    if (waited < 0) return;
    waited = 0;
    while (records.size() == 0 && waited < READY_WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (records.size() != 1 || records[0] !== ABORT_RECORD || records_last[0] !== 1'b1) return;
    clear_records();
    send_sync_beat(result);
    recovered = result == BEAT_MOVED;
  endtask

  // ---------------------------------------------------------------------------
  // Grids

  // Cycles allowed from a grid's last beat to its last record: the model's estimate, half again, and 1,024
  function automatic int grid_bound(int slot);
    return grid_estimate[slot] + grid_estimate[slot] / 2 + 1024;
  endfunction

  // Wait for an abort record, if asked, and one grid's records after the last beat; returns a fault or ""
  task automatic collect_grid(int slot, bit abort_first, output string fault);
    int wanted;
    int waited;
    bit closed;
    wanted = expected_count[slot] + (abort_first ? 1 : 0);
    waited = 0;
    closed = 1'b0;
    fault = "";
    while (!closed && waited < grid_bound(slot)) begin
      @(negedge core_clk);
      waited++;
      for (int i = abort_first ? 1 : 0; i < records.size(); i++)
        if (records_last[i] === 1'b1) closed = 1'b1;
    end

    // Let any record too many arrive
    repeat (RECORD_QUIET_CYCLES) @(negedge core_clk);
    if (abort_first) begin
      if (records.size() == 0) begin
        fault = $sformatf("hang after %0d cycles, abort missing and no record", waited);
        return;
      end
      if (records[0] !== ABORT_RECORD || records_last[0] !== 1'b1) begin
        fault = $sformatf("abort missing, first record %h with atom_tlast %b", records[0], records_last[0]);
        return;
      end
    end
    for (int i = 0; i < expected_count[slot]; i++) begin
      int index;
      index = i + (abort_first ? 1 : 0);
      if (index >= records.size()) begin
        fault = $sformatf("hang after %0d cycles, %0d of %0d records", waited, i, expected_count[slot]);
        return;
      end
      if (records[index] !== expected_mem[slot*MAX_RECORDS + i]) begin
        fault = $sformatf("records differ at index %0d, %h expected, %h seen", i, expected_mem[slot*MAX_RECORDS + i],
                          records[index]);
        return;
      end
      if (records_last[index] !== (i == expected_count[slot] - 1)) begin
        fault = $sformatf("atom_tlast %b on record %0d of %0d", records_last[index], i, expected_count[slot]);
        return;
      end
    end
    if (records.size() > wanted) fault = $sformatf("%0d records more than expected", records.size() - wanted);
    first_record_cycle = record_cycles[abort_first ? 1 : 0];
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up: both resets, the kernel table and one committed set, then one grid

  int lanes = 0;

  task automatic bring_up();
    logic [15:0] value;
    int result;
    int waited;
    string fault;

    // Hold both resets for 40 ns, release the ring and leave four idle cycles
    #(LONG_RESET_NS);
    monitor_on = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_IDLE_AFTER_RESET) ring_flit(1'b0, 1'b0, 16'h0000);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_reset_over(-1);
    wait_ready(waited);
    send_sync_beat(result);
    if (waited < 0 || result != BEAT_MOVED) setup_error("the first synchronizing beat did not move");

    // Load the cases for the lane count
    reg_read(REG_LANES, value);
    lanes = int'(value);
    note($sformatf("%0d lanes", lanes));
    for (int slot = 0; slot < SLOTS; slot++) load_case(slot, lanes);
    if (setup_fault != "") return;

    // Load the kernel table with enable off
    note("loading the kernel table");
    for (int word = 0; word < KERNEL_WORDS; word++) kernel_write(8'(word), kernel_words[word]);
    check_reg(REG_ERROR, 16'h0000, "after the kernel table load");

    // Commit the set of the cases and enable the core
    reg_write(REG_ATOM_COUNT, 16'(committed_count));
    reg_write(REG_THRESH_LO, committed_threshold[15:0]);
    reg_write(REG_THRESH_HI, committed_threshold[31:16]);
    reg_write(REG_COMMIT, 16'h0001);
    reg_write(REG_CTRL, 16'h0001);
    check_reg(REG_ATOM_COUNT, 16'(committed_count), "committed count");
    check_reg(REG_ERROR, 16'h0000, "after the commit");
    note($sformatf("committed count %0d threshold %0d, core enabled", committed_count, committed_threshold));

    // Run each grid once and time its first record; the first record after power-up is the abort record
    for (int slot = 0; slot < SLOTS; slot++) begin
`ifdef SHORT_RESET_PROBES
      probe_timing = 1'b1;
`endif
      stream_grid(slot, grid_bound(slot), result);
      if (result != BEAT_MOVED) begin
        setup_error({"the set-up grid ", slot_name[slot], " was not taken"});
        return;
      end
      collect_grid(slot, slot == 0, fault);
      clear_records();
      if (fault != "") begin
        setup_error({"set-up grid ", slot_name[slot], ": ", fault});
        return;
      end
      record_latency[slot] = int'(first_record_cycle - last_beat_cycle);
      note($sformatf("set-up grid %s passed, first record %0d cycles after the last beat (estimate %0d, bound %0d)",
                     slot_name[slot], record_latency[slot], grid_estimate[slot], grid_bound(slot)));
`ifdef SHORT_RESET_PROBES
      probe_timing = 1'b0;
      note($sformatf("probe: last transform issue %0d cycles after the last beat", probe_transform_end - last_beat_cycle));
`endif
    end
  endtask

  // ---------------------------------------------------------------------------
  // One case: a short reset in one situation, then the next grid with no ring traffic

  string situation_name [SITUATIONS] = '{"idle", "transform", "refit", "stall"};
  int failed_cases = 0;
  int failing_widths [$];
  string failing_by_situation [SITUATIONS];

  task automatic run_case(int index, int situation, int width, output bit recovered);
    int disturbed;
    int next;
    int phase_ps;
    int quarter;
    int result;
    int waited;
    int delay;
    bit streaming;
    bit stream_over;
    string detail;
    string fault;
    longint ring_flits_before;
    longint resets_before;
    int stray_before;

    next = index % SLOTS;
    disturbed = (index + 1) % SLOTS;
    quarter = (index / SITUATIONS + situation) % 4;
    ring_flits_before = ring_flits_out;
    resets_before = resets_acted;
    stray_before = stray_records;
    port_faults = 0;
    port_fault = "";
    ready_delay = -1;
    detail = "";
    fault = "";
    streaming = 1'b0;
    recovered = 1'b1;
    probe_start();

    // Apply the reset in its situation
    case (situation)
      SITUATION_IDLE: begin
        delay = $urandom_range(256, 16);
        repeat (delay) @(negedge core_clk);
        pulse_core_reset(width, quarter, phase_ps);
        detail = $sformatf("%0d cycles after the last record", delay);
      end

      // Every other case cuts the pilot stream, the others a pass after the last beat
      SITUATION_TRANSFORM: begin
        streaming = (index / SITUATIONS) % 2 == 0;
        delay = streaming ? $urandom_range(GRID_BEATS - 32, 8) : $urandom_range(11 * 2048 / lanes - 512, 16);
        detail = streaming ? $sformatf("after beat %0d", delay) : $sformatf("%0d cycles after the last beat", delay);
        stream_over = 1'b0;
        fork
          begin
            stream_grid(disturbed, grid_bound(disturbed), result);
            stream_over = 1'b1;
          end
          begin
            if (streaming) begin
              wait (grid_beats_sent >= delay || stream_over);
            end else begin
              wait (stream_over);
              repeat (delay) @(negedge core_clk);
            end
            pulse_core_reset(width, quarter, phase_ps);
          end
        join
        if (result == BEAT_STALLED) fault = "the disturbed grid was not taken";
      end

      SITUATION_REFIT: begin
        delay = $urandom_range(record_latency[disturbed] - REFIT_LEAD_TO, record_latency[disturbed] - REFIT_LEAD_FROM);
        detail = $sformatf("%0d cycles after the last beat", delay);
        stream_grid(disturbed, grid_bound(disturbed), result);
        repeat (delay) @(negedge core_clk);
        pulse_core_reset(width, quarter, phase_ps);
        if (result != BEAT_MOVED) fault = "the disturbed grid was not taken";
      end

      // Hold the records of a whole grid behind a low atom_tready
      SITUATION_STALL: begin
        atom_tready = 1'b0;
        stream_grid(disturbed, grid_bound(disturbed), result);
        waited = 0;
        while (atom_tvalid !== 1'b1 && waited < grid_bound(disturbed)) begin
          @(negedge core_clk);
          waited++;
        end
        delay = $urandom_range(400, 1);
        repeat (delay) @(negedge core_clk);
        pulse_core_reset(width, quarter, phase_ps);
        detail = $sformatf("%0d cycles into the stall", delay);
        if (result != BEAT_MOVED) fault = "the disturbed grid was not taken";
        else if (waited >= grid_bound(disturbed)) fault = "no record waited at the reset";
      end

      default: ;
    endcase

    // Take up the ports once the reset is over
    wait_reset_over(resets_before);
    if (fault == "") fault = probe_situation(situation, streaming);
    if (resets_acted != resets_before + 1) fault = "the reset did not act once";
    atom_tready = 1'b1;
    wait_ready(waited);
    if (fault == "" && waited < 0) fault = $sformatf("hang after %0d cycles, pilot_tready low after the reset", READY_WAIT_CYCLES);
    if (fault == "" && ready_delay > (width < MIN_RESET_CYCLES ? MIN_RESET_CYCLES - width : 0))
      fault = $sformatf("pilot_tready rose %0d cycles after the third edge after the pin rose", ready_delay);
    if (fault == "") begin
      send_sync_beat(result);
      if (result != BEAT_MOVED) fault = "hang, the synchronizing beat did not move";
    end

    // The next grid must come out whole after the abort record
    if (fault == "") begin
      stream_grid(next, grid_bound(next), result);
      if (result != BEAT_MOVED)
        fault = $sformatf("hang after %0d cycles, pilot beat %0d of the next grid not taken", grid_bound(next),
                          grid_beats_sent);
    end
    if (fault == "") collect_grid(next, 1'b1, fault);
    if (fault == "") fault = probe_ring();
    clear_records();
    if (fault == "" && stray_records != stray_before) fault = "a record moved before the reset acted";
    if (fault == "" && port_faults != 0) fault = port_fault;
    if (fault == "" && ring_flits_out != ring_flits_before) fault = $sformatf("%0d ring flits left the node", ring_flits_out - ring_flits_before);
    if (fault == "" && (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1)) fault = "a reset pin is low";

    // Report the case and bring the block back after a failure
    if (fault == "") begin
      $display("CASE %0d %s width %0d phase %0d ps (%s): PASS", index, situation_name[situation], width, phase_ps, detail);
    end else begin
      $display("CASE %0d %s width %0d phase %0d ps (%s): FAIL %s", index, situation_name[situation], width, phase_ps,
               detail, fault);
      probe_report();
      failed_cases++;
      failing_by_situation[situation] = {failing_by_situation[situation], $sformatf(" %0d", width)};
      if (!listed(failing_widths, width)) failing_widths.push_back(width);
      recover(recovered);
    end
`ifdef SHORT_RESET_PROBES
    probe_armed = 1'b0;
`endif
  endtask

  // ---------------------------------------------------------------------------
  // Run

  int case_width [$];
  int case_situation [$];

  function automatic void plan_cases();
    int widths [$];
    if (quick) begin
      widths = '{1, 2, 3, 7, 8, 9, 16, 29};
      widths.push_back($urandom_range(60, 33));
    end else begin
      for (int width = 1; width <= 32; width++) widths.push_back(width);
      repeat (4) widths.push_back($urandom_range(60, 33));
    end
    foreach (widths[i]) begin
      for (int situation = 0; situation < SITUATIONS; situation++) begin
        case_width.push_back(widths[i]);
        case_situation.push_back(situation);
      end
    end
  endfunction

  function automatic bit listed(int values [$], int value);
    foreach (values[i]) if (values[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string width_list();
    string text;
    int sorted [$];
    sorted = failing_widths;
    sorted.sort();
    text = "";
    foreach (sorted[i]) text = {text, i == 0 ? "" : ", ", $sformatf("%0d", sorted[i])};
    return text;
  endfunction

  initial begin
    real limit_us;
    bit recovered;
    string path;
    logic [15:0] value;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    quick = $test$plusargs("quick");
    void'($urandom(seed));
    plan_cases();

    // Split the core period into its low and high phases
    if (core_period_ps < 8 * EDGE_GUARD_PS) begin
      setup_error($sformatf("a core period of %0d ps leaves no room for the edge guard", core_period_ps));
      core_period_ps = 8 * EDGE_GUARD_PS;
    end
    core_low_ps = core_period_ps / 2;
    core_period_ns = core_period_ps / 1000.0;
    note($sformatf("seed %0d, core period %0d ps, %0d cases%s", seed, core_period_ps, case_width.size(),
                   quick ? " (quick)" : ""));
    $display("CASES PLANNED %0d", case_width.size());

    // Kernel table
    path = {case_root, "/kernel_table.hex"};
    if (!file_exists(path)) setup_error({"missing ", path});
    for (int i = 0; i < KERNEL_WORDS; i++) kernel_words[i] = 'x;
    $readmemh(path, kernel_words);
    if ($isunknown(kernel_words[KERNEL_WORDS - 1])) setup_error({path, " holds fewer than 192 words"});

    // Clocks and watchdog
    limit_us = 200.0 + 60.0 * case_width.size();
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      forever begin
        #(core_low_ps / 1000.0) core_clk = 1'b1;
        #((core_period_ps - core_low_ps) / 1000.0) core_clk = 1'b0;
      end
      forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      begin
        #(limit_us * 1000.0);
        $display("SHORT RESET FAIL: watchdog after %0.1f us, %0d of %0d cases failed so far; failing widths: %s",
                 limit_us, failed_cases, case_width.size(), width_list());
        $finish;
      end
    join_none

    if (setup_fault == "") bring_up();
    if (setup_fault != "") begin
      $display("SHORT RESET FAIL: set-up: %s", setup_fault);
      $finish;
    end

    foreach (case_width[i]) begin
      run_case(i, case_situation[i], case_width[i], recovered);
      if (!recovered) begin
        note("ERROR the block did not come back after a long reset");
        $display("SHORT RESET FAIL: %0d of %0d cases failed, run stopped at case %0d; failing widths: %s",
                 failed_cases, case_width.size(), i, width_list());
        $finish;
      end
    end

    // Nothing may follow the last grid, and the ring must still hold the committed set
    repeat (2000) @(negedge core_clk);
    if (records.size() != 0 || stray_records != 0) setup_error("records arrived after the last grid");
    check_reg(REG_ATOM_COUNT, 16'(committed_count), "atom count after the cases");
    check_reg(REG_THRESH_LO, committed_threshold[15:0], "threshold after the cases");
    check_reg(REG_THRESH_HI, committed_threshold[31:16], "threshold after the cases");
    check_reg(REG_CTRL, 16'h0001, "enable after the cases");
    check_reg(REG_ERROR, 16'h0000, "errors after the cases");
    reg_read(REG_STATUS, value);
    if (value[8] !== 1'b0 || value[0] !== 1'b0) setup_error($sformatf("STATUS reads %h after the cases", value));

    for (int situation = 0; situation < SITUATIONS; situation++)
      note($sformatf("failing widths, %s:%s", situation_name[situation],
                     failing_by_situation[situation] == "" ? " none" : failing_by_situation[situation]));
    if (failed_cases == 0 && setup_fault == "")
      $display("SHORT RESET PASS");
    else if (failed_cases == 0)
      $display("SHORT RESET FAIL: 0 of %0d cases failed, then %s", case_width.size(), setup_fault);
    else
      $display("SHORT RESET FAIL: %0d of %0d cases failed; failing widths: %s", failed_cases, case_width.size(),
               width_list());
    $finish;
  end

endmodule
