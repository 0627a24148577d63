// Ring reset testbench
module che_ring_reset_tb;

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

  // Reset values of the register table
  localparam logic [15:0] RESET_CTRL = 16'd0;
  localparam logic [15:0] RESET_ATOM_COUNT = 16'd12;
  localparam logic [15:0] RESET_THRESH_LO = 16'd0;
  localparam logic [15:0] RESET_THRESH_HI = 16'd0;
  localparam logic [15:0] RESET_ERROR = 16'd0;

  // Stream and table sizes
  localparam int GRID_BEATS = 512;
  localparam int KERNEL_WORDS = 192;
  localparam int MAX_RECORDS = 16;
  localparam logic [63:0] ABORT_RECORD = 64'h0000_4000_0000_0000;
  localparam logic [63:0] NO_RECORD = 64'hffff_ffff_ffff_ffff;

  // Clocks and resets
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RING_PERIOD_PS = 5000;
  localparam int RING_FIRST_EDGE_PS = 2500;
  localparam int FULL_RESET_PS = 20000;
  localparam real LONG_RESET_NS = 40.0;
  localparam int RING_IDLE_AFTER_RESET = 4;
  localparam int KERNEL_PACKET_SPACING = 16;
  localparam int EIGHTHS = 8;

  // The interface lets status reads lag the core by 20 ring cycles; read STATUS a little later than that
  localparam int STATUS_WAIT_RING_CYCLES = 24;

  // Keep every pin edge this far from a rising clock edge, so zero-delay models see no race
  localparam int EDGE_GUARD_PS = 20;

  // Present flits this long after the falling ring_clk edge, clear of the clock event itself
  localparam int FLIT_SETUP_LEAD_PS = 2400;

  // THRESH_LO value of the write that the reset cuts; no other step writes it
  localparam logic [15:0] MARKER = 16'h5a5a;

  // Flipped in every half of a kernel word that a 20 ns reset cuts, so that a word written anyway shows in the grid
  localparam logic [15:0] CORRUPTION = 16'h4000;

  // Waits, in core cycles
  localparam int RECORD_QUIET_CYCLES = 64;
  localparam int READY_WAIT_CYCLES = 200;

  // Situations
  localparam int SITUATION_IDLE = 0;
  localparam int SITUATION_WRITE = 1;
  localparam int SITUATION_KERNEL = 2;
  localparam int SITUATION_GRID = 3;
  localparam int SITUATION_BOTH = 4;
  localparam int SITUATION_HANDOVER = 5;
  localparam int SITUATION_COMMIT = 6;
  localparam int SITUATION_MIRROR = 7;
  localparam int SITUATIONS = 8;
  localparam int SHORT_SITUATIONS = 3;

  // Sweeps of the acting edge: kernel packets ending at E3 down to E-6, COMMIT writes ending at E3 down to E-5,
  // and pins falling 0 to 19 ring cycles after a grid's last record
  localparam int HANDOVER_OFFSETS = 10;
  localparam int COMMIT_OFFSETS = 9;
  localparam int MIRROR_OFFSETS = 20;

  // Plan a packet's edges this many ring cycles ahead, so that a packet ending at E-6 still starts in the future
  localparam int PLAN_LEAD_RING_CYCLES = 24;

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

  // Core clock, 625 ps unless +core_period_ps gives another; an odd period puts the extra picosecond high
  int core_period_ps = 625;
  int core_low_ps = 312;
  real core_period_ns = 0.625;

  function automatic void note(string message);
    $display("ring_reset: [%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(longint when_ps);
    if (when_ps > now_ps()) #((when_ps - now_ps()) / 1000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Case data

  // The two grid cases, then all_zero, which only probes the core's set
  localparam int CASES = 2;
  localparam int ZERO_SLOT = 2;
  localparam int SLOTS = 3;
  string slot_name [SLOTS] = '{"close_paths", "near_paths", "all_zero"};
  logic [127:0] kernel_words [0:KERNEL_WORDS-1];
  logic [127:0] pilot_mem [0:SLOTS*GRID_BEATS-1];
  logic [63:0] expected_mem [0:SLOTS*MAX_RECORDS-1];
  int expected_count [SLOTS];
  int grid_estimate [SLOTS];
  logic [7:0] grid_status [SLOTS];
  int committed_count = -1;
  longint committed_threshold = -1;
  string setup_fault = "";

  // The core's set is probed with all_zero, whose records follow the threshold, and near_paths, whose STATUS
  // follows the count. Their records and STATUS under the reset set and the earlier set are measured at set-up.
  localparam int PROBES = 2;
  int probe_slot [PROBES] = '{ZERO_SLOT, 1};
  logic [63:0] reset_set_records [PROBES][$];
  logic [7:0] reset_set_status [PROBES];
  logic [63:0] early_set_records [PROBES][$];
  logic [7:0] early_set_status [PROBES];
  int probe_bound [PROBES];

  // A kernel word whose marked copy changes the probes under the reset set, and what they give with it
  int marked_word = -1;
  logic [63:0] marked_set_records [PROBES][$];
  logic [7:0] marked_set_status [PROBES];

  // Set committed before every pulse, unlike the reset values in every register of the set
  localparam logic [15:0] EARLY_COUNT = 16'd1;
  localparam logic [31:0] EARLY_THRESHOLD = 32'h0001_2710;

  // Kernel words that each grid's atoms read, by the table layout of the specification
  int used_words [SLOTS][$];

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

  // Find the stop reason in info.txt ("stop count;") as STATUS codes it
  function automatic int read_stop(string path);
    int handle;
    string line;
    string reasons [4] = '{"count", "threshold", "duplicate", "pivot"};
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    line = "";
    void'($fgets(line, handle));
    $fclose(handle);
    foreach (reasons[r])
      for (int i = 0; i + reasons[r].len() + 5 < line.len(); i++)
        if (line.substr(i, i + reasons[r].len() + 5) == {"stop ", reasons[r], ";"}) return r;
    return -1;
  endfunction

  function automatic bit in_list(int values [$], int value);
    foreach (values[i]) if (values[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  // Collect the angle and delay words of every atom's canonical offset
  function automatic void find_used_words(int slot);
    logic [63:0] record;
    int angle_offset;
    int delay_offset;
    int word;
    used_words[slot].delete();
    for (int i = 0; i < expected_count[slot]; i++) begin
      record = expected_mem[slot*MAX_RECORDS + i];
      if (record[45]) continue;
      angle_offset = int'($signed(record[39:37]));
      delay_offset = int'($signed(record[30:28]));
      for (int e = 0; e < 8; e++) begin
        word = 8 * (angle_offset + 4) + e;
        if (!in_list(used_words[slot], word)) used_words[slot].push_back(word);
      end
      for (int e = 0; e < 16; e++) begin
        word = 64 + 16 * (delay_offset + 4) + e;
        if (!in_list(used_words[slot], word)) used_words[slot].push_back(word);
      end
    end
  endfunction

  // Load the probe's pilot and estimate alone
  function automatic void load_probe(int slot, int lanes);
    string folder;
    folder = {case_root, "/", slot_name[slot]};
    if (!file_exists({folder, "/pilot.hex"}) || !file_exists({folder, "/info.txt"})) begin
      setup_error({"missing case files in ", folder});
      return;
    end
    for (int i = 0; i < GRID_BEATS; i++) pilot_mem[slot*GRID_BEATS + i] = 'x;
    $readmemh({folder, "/pilot.hex"}, pilot_mem, slot*GRID_BEATS, slot*GRID_BEATS + GRID_BEATS - 1);
    if ($isunknown(pilot_mem[slot*GRID_BEATS + GRID_BEATS - 1]))
      setup_error({folder, "/pilot.hex holds fewer than 512 beats"});
    grid_estimate[slot] = read_estimate({folder, "/info.txt"}, lanes);
    if (grid_estimate[slot] <= 0)
      setup_error($sformatf("no grid_cycles estimate for %0d lanes in %s/info.txt", lanes, folder));
  endfunction

  // Load one case folder; both cases must carry the same set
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
      setup_error($sformatf("%s/config.txt gives count %0d threshold %0d, the other case %0d and %0d",
                            folder, count, threshold, committed_count, committed_threshold));
    end

    // The marker must differ from the case's own threshold, so that its write can be seen
    if (threshold[15:0] == MARKER) setup_error({folder, "/config.txt has the marker as its threshold"});
    grid_status[slot] = {4'(expected_count[slot]), 2'(read_stop({folder, "/info.txt"})), 2'b00};
    if (read_stop({folder, "/info.txt"}) < 0) setup_error({"no stop reason in ", folder, "/info.txt"});
    grid_estimate[slot] = read_estimate({folder, "/info.txt"}, lanes);
    if (grid_estimate[slot] <= 0)
      setup_error($sformatf("no grid_cycles estimate for %0d lanes in %s/info.txt", lanes, folder));
    find_used_words(slot);
    note($sformatf("case %s: count %0d threshold %0d, %0d records, grid_cycles estimate %0d, %0d kernel words read",
                   slot_name[slot], count, threshold, expected_count[slot], grid_estimate[slot],
                   used_words[slot].size()));
  endfunction

  // ---------------------------------------------------------------------------
  // Core domain monitor
  //
  // Both domains are driven at the falling edge and sampled a quarter period before the next rising edge.

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  bit monitor_on = 1'b0;
  longint beats_moved = 0;
  logic [63:0] records [$];
  logic records_last [$];
  longint last_record_ps = 0;
  int port_faults = 0;
  string port_fault = "";

  function automatic void clear_records();
    records.delete();
    records_last.delete();
  endfunction

  function automatic void port_error(string message);
    port_faults++;
    if (port_fault == "") port_fault = message;
  endfunction

  always begin
    @(negedge core_clk);
    #(core_period_ns / 4.0);
    if (monitor_on && core_rst_n === 1'b1) begin
      if ($isunknown(pilot_tready) || $isunknown(atom_tvalid)) port_error("pilot_tready or atom_tvalid unknown");
      if (pilot_tvalid === 1'b1 && pilot_tready === 1'b1) beats_moved++;
      if (atom_tvalid === 1'b1 && atom_tready === 1'b1) begin
        if ($isunknown({atom_tdata, atom_tlast})) port_error("atom_tdata or atom_tlast unknown");
        records.push_back(atom_tdata);
        records_last.push_back(atom_tlast);
        last_record_ps = now_ps();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring monitor and master
  //
  // Each flit leaves one ring cycle after it arrives, so a flit out with none in the cycle before was
  // not asked for.

  // The bench's copy of the ring reset state follows the pin at the third rising edge of ring_clk
  logic [2:0] ring_pin_history = '0;

  always @(posedge ring_clk) ring_pin_history <= {ring_pin_history[1:0], ring_rst_n === 1'b1};

  int unasked_flits = 0;
  bit in_valid_before = 1'b0;
  logic in_start_before = 1'b0;
  logic [15:0] ring_out_header = '0;
  bit answer_next = 1'b0;
  logic [23:0] ring_responses [$];
  bit capture_on = 1'b0;
  logic [16:0] captured [$];

  always begin
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    if (monitor_on) begin
      if (ring_pin_history[2] !== 1'b1 && ring_out_valid !== 1'b0) port_error("ring_out_valid high in reset");
      else if ($isunknown(ring_out_valid)) port_error("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && (!in_valid_before || ring_out_start !== in_start_before)) unasked_flits++;
      if (capture_on && ring_out_valid === 1'b1) captured.push_back({ring_out_start, ring_out_data});
    end
    if (monitor_on && ring_out_valid === 1'b1) begin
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
    in_valid_before = ring_in_valid === 1'b1;
    in_start_before = ring_in_start;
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

  // Read one register; an unanswered read returns x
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
    if (ring_responses.size() == 0) return;
    response = ring_responses.pop_front();
    if (response[23:16] === address) value = response[15:0];
  endtask

  task automatic kernel_write(logic [7:0] address, logic [127:0] word);
    @(negedge ring_clk);
    ring_flit(1'b1, 1'b1, header(CMD_KERNEL, address));
    for (int i = 0; i < 8; i++) ring_flit(1'b1, 1'b0, word[16*i +: 16]);
    repeat (KERNEL_PACKET_SPACING - 9) ring_flit(1'b0, 1'b0, 16'h0000);
  endtask

  // Present flits at fixed times: flit i for the ring edge first_edge_ps + i ring periods
  task automatic send_flits_at(longint first_edge_ps, logic [16:0] flits [$]);
    for (int i = 0; i < flits.size(); i++) begin
      wait_until_ps(first_edge_ps + longint'(i) * RING_PERIOD_PS - FLIT_SETUP_LEAD_PS);
      ring_in_valid = 1'b1;
      ring_in_start = flits[i][16];
      ring_in_data = flits[i][15:0];
    end
    wait_until_ps(first_edge_ps + longint'(flits.size()) * RING_PERIOD_PS - FLIT_SETUP_LEAD_PS);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  // ---------------------------------------------------------------------------
  // Pilot stream and records

  localparam int BEAT_MOVED = 0;
  localparam int BEAT_STALLED = 1;

  task automatic offer_beat(logic [127:0] data, bit last, int limit, output int result);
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

  task automatic stream_grid(int slot, int limit, output int result);
    grid_beats_sent = 0;
    @(negedge core_clk);
    for (int beat = 0; beat < GRID_BEATS; beat++) begin
      offer_beat(pilot_mem[slot*GRID_BEATS + beat], beat == GRID_BEATS - 1, limit, result);
      if (result != BEAT_MOVED) return;
      grid_beats_sent++;
    end
    last_beat_cycle = core_cycle;
  endtask

  // Cycles allowed from a grid's last beat to its last record: the model's estimate, half again, and 1,024
  function automatic int grid_bound(int slot);
    return grid_estimate[slot] + grid_estimate[slot] / 2 + 1024;
  endfunction

  // Wait for the records of one grid up to the one with atom_tlast, then for any record too many
  task automatic wait_records(int first, int limit, output int waited);
    bit closed;
    waited = 0;
    closed = 1'b0;
    while (!closed && waited < limit) begin
      @(negedge core_clk);
      waited++;
      for (int i = first; i < records.size(); i++)
        if (records_last[i] === 1'b1) closed = 1'b1;
    end
    repeat (RECORD_QUIET_CYCLES) @(negedge core_clk);
  endtask

  // Send one grid and check its records against expected.hex; returns a fault or ""
  task automatic run_grid(int slot, output string fault);
    int result;
    int waited;
    fault = "";
    if (records.size() != 0) begin
      fault = $sformatf("%0d records moved with no grid sent", records.size());
      return;
    end
    stream_grid(slot, grid_bound(slot), result);
    if (result != BEAT_MOVED) begin
      fault = $sformatf("hang, pilot beat %0d of %s not taken in %0d cycles", grid_beats_sent, slot_name[slot],
                        grid_bound(slot));
      return;
    end
    wait_records(0, grid_bound(slot), waited);
    check_records(slot, waited, fault);
  endtask

  // Compare the records taken so far with expected.hex
  task automatic check_records(int slot, int waited, output string fault);
    fault = "";
    for (int i = 0; i < expected_count[slot]; i++) begin
      if (i >= records.size()) begin
        fault = $sformatf("hang after %0d cycles, %0d of %0d records", waited, i, expected_count[slot]);
        return;
      end
      if (records[i] !== expected_mem[slot*MAX_RECORDS + i]) begin
        fault = $sformatf("records differ at index %0d, %h expected, %h seen", i, expected_mem[slot*MAX_RECORDS + i],
                          records[i]);
        return;
      end
      if (records_last[i] !== (i == expected_count[slot] - 1)) begin
        fault = $sformatf("atom_tlast %b on record %0d of %0d", records_last[i], i, expected_count[slot]);
        return;
      end
    end
    if (records.size() > expected_count[slot])
      fault = $sformatf("%0d records more than expected", records.size() - expected_count[slot]);
  endtask

  // Wait for a record with atom_tlast and nothing more
  task automatic wait_last_record(int limit, output int waited);
    bit closed;
    waited = 0;
    closed = 1'b0;
    while (!closed && waited < limit) begin
      @(negedge core_clk);
      waited++;
      foreach (records_last[i]) if (records_last[i] === 1'b1) closed = 1'b1;
    end
  endtask

  // Send one grid and keep whatever records it gives within the limit
  task automatic sample_grid(int slot, int limit, output logic [63:0] taken [$], output bit closed, output string fault);
    int result;
    int waited;
    taken.delete();
    closed = 1'b0;
    fault = "";
    stream_grid(slot, limit, result);
    if (result != BEAT_MOVED) begin
      fault = $sformatf("pilot beat %0d of %s not taken", grid_beats_sent, slot_name[slot]);
      return;
    end
    wait_records(0, limit, waited);
    foreach (records[i]) begin
      taken.push_back(records[i]);
      if (records_last[i] === 1'b1) closed = 1'b1;
    end
    clear_records();
  endtask

  function automatic bit same_records(logic [63:0] taken [$], logic [63:0] wanted [$]);
    if (taken.size() != wanted.size()) return 1'b0;
    foreach (taken[i]) if (taken[i] !== wanted[i]) return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring register checks

  logic [7:0] status_grid_bits = '0;

  // Keep the stop reason and atom count of the last grid, as STATUS shows them once the copy has caught up
  task automatic note_grid_status(output string fault);
    logic [15:0] value;
    fault = "";
    repeat (STATUS_WAIT_RING_CYCLES) @(negedge ring_clk);
    reg_read(REG_STATUS, value);
    if ($isunknown(value)) fault = "no answer to a read of STATUS after the grid";
    else status_grid_bits = {value[7:2], 2'b00};
  endtask

  // Run both probe grids with enable on and name the set that the core holds: the reset values, the early set,
  // none (a hang) or another
  task automatic probe_set(output string held, output string detail);
    logic [63:0] taken [$];
    bit closed;
    string fault;
    bit reset_like;
    bit early_like;
    bit marked_like;
    reset_like = 1'b1;
    early_like = 1'b1;
    marked_like = marked_word >= 0;
    detail = "";
    held = "";
    reg_write(REG_CTRL, 16'h0001);
    for (int probe = 0; probe < PROBES; probe++) begin
      sample_grid(probe_slot[probe], probe_bound[probe], taken, closed, fault);
      status_grid_bits = 8'hff;
      if (fault == "" && closed) note_grid_status(fault);
      detail = {detail, $sformatf("%s%s %0d records, first %h, STATUS bits 7:2 %h", probe == 0 ? "" : "; ",
                                  slot_name[probe_slot[probe]], taken.size(), taken.size() == 0 ? NO_RECORD : taken[0],
                                  status_grid_bits)};
      if (fault != "" || !closed) held = "hang";
      if (!same_records(taken, reset_set_records[probe]) || status_grid_bits != reset_set_status[probe])
        reset_like = 1'b0;
      if (!same_records(taken, early_set_records[probe]) || status_grid_bits != early_set_status[probe])
        early_like = 1'b0;
      if (marked_word < 0 || !same_records(taken, marked_set_records[probe])
          || status_grid_bits != marked_set_status[probe])
        marked_like = 1'b0;
      if (held == "hang") break;
    end
    if (held == "") held = reset_like ? "reset" : early_like ? "kept" : marked_like ? "written" : "other";
  endtask

  // The atoms and stop reason of a grid run under the cases' set; near_paths gives the same records under the
  // reset set, and only its stop reason tells the two apart
  task automatic check_grid_status(int slot, output string fault);
    note_grid_status(fault);
    if (fault == "" && status_grid_bits !== grid_status[slot])
      fault = $sformatf("STATUS bits 7:2 read %h after %s, expected %h", status_grid_bits, slot_name[slot],
                        grid_status[slot]);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [15:0] wanted, string what, inout string fault);
    logic [15:0] value;
    reg_read(address, value);
    if (fault == "" && value !== wanted)
      fault = $sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted);
  endtask

  // The ring's registers must hold the reset values, and STATUS the core's state once the copy has caught up
  task automatic check_reset_values(longint rise_ps, inout string fault);
    logic [15:0] value;
    expect_reg(REG_CTRL, RESET_CTRL, "after the ring reset", fault);
    expect_reg(REG_ATOM_COUNT, RESET_ATOM_COUNT, "after the ring reset", fault);
    expect_reg(REG_THRESH_LO, RESET_THRESH_LO, "after the ring reset", fault);
    expect_reg(REG_THRESH_HI, RESET_THRESH_HI, "after the ring reset", fault);
    expect_reg(REG_ERROR, RESET_ERROR, "after the ring reset", fault);
    wait_until_ps(rise_ps + longint'(STATUS_WAIT_RING_CYCLES + RING_IDLE_AFTER_RESET) * RING_PERIOD_PS);
    reg_read(REG_STATUS, value);
    if (fault == "" && (value !== {7'd0, 1'b0, status_grid_bits}))
      fault = $sformatf("STATUS reads %h after the ring reset, expected %h", value, {8'd0, status_grid_bits});
  endtask

  task automatic commit_set(logic [15:0] count, logic [31:0] threshold);
    reg_write(REG_ATOM_COUNT, count);
    reg_write(REG_THRESH_LO, threshold[15:0]);
    reg_write(REG_THRESH_HI, threshold[31:16]);
    reg_write(REG_COMMIT, 16'h0001);
  endtask

  // Write the set of the cases, commit it and enable the core
  task automatic write_set();
    commit_set(16'(committed_count), 32'(committed_threshold));
    reg_write(REG_CTRL, 16'h0001);
  endtask

  task automatic check_set(string what, inout string fault);
    expect_reg(REG_CTRL, 16'h0001, what, fault);
    expect_reg(REG_ATOM_COUNT, 16'(committed_count), what, fault);
    expect_reg(REG_THRESH_LO, committed_threshold[15:0], what, fault);
    expect_reg(REG_THRESH_HI, committed_threshold[31:16], what, fault);
    expect_reg(REG_ERROR, 16'h0000, what, fault);
  endtask

  // What the probes must show after the reset: the reset set, the reset set with the marked word, or either
  localparam int WANT_RESET = 0;
  localparam int WANT_WRITTEN = 1;
  localparam int WANT_EITHER = 2;

  // After a full ring reset: check the reset values, set up again, reload the cut kernel word and run a grid
  task automatic recover_from_reset(longint rise_ps, int slot, int reload_word, int want, output string outcome,
                                    output string fault);
    string held;
    string detail;
    fault = "";
    outcome = "";
    check_reset_values(rise_ps, fault);

    // Enable the core alone; the probes must show the reset set, with the marked word where it was taken
    if (fault == "") begin
      probe_set(held, detail);
      if (held == "hang")
        fault = $sformatf("a probe grid hung after the ring reset (%s)", detail);
      else if (want == WANT_RESET && held != "reset")
        fault = $sformatf("the probe grids do not show the reset set (%s)", detail);
      else if (want == WANT_WRITTEN && held != "written")
        fault = $sformatf("the probe grids do not show the reset set with the kernel word written (%s)", detail);
      else if (want == WANT_EITHER && held != "reset" && held != "written")
        fault = $sformatf("the probe grids show neither outcome of the kernel word (%s)", detail);
      outcome = held == "written" ? "word written" : held == "reset" ? "word not written" : "";
      reg_write(REG_CTRL, 16'h0000);
    end

    // Reload the cut kernel word, or the table after a core reset, with enable off; write the set and run the
    // next grid
    if (want == WANT_EITHER) load_table();
    else if (reload_word >= 0) kernel_write(8'(reload_word), kernel_words[reload_word]);
    write_set();
    check_set("after the set was written again", fault);
    if (fault == "") run_grid(slot, fault);
    clear_records();
    if (fault == "") check_grid_status(slot, fault);
  endtask

  // ---------------------------------------------------------------------------
  // Pulse timing

  // The pin falls a given time after a ring_clk rising edge and a given time after a core_clk rising edge.
  // Ring edges come at 2.5 ns plus whole ring periods, core edges at core_low_ps plus whole core periods.
  function automatic int ring_phase_of(longint when_ps);
    return int'(((when_ps - RING_FIRST_EDGE_PS) % RING_PERIOD_PS + RING_PERIOD_PS) % RING_PERIOD_PS);
  endfunction

  function automatic int core_phase_of(longint when_ps);
    return int'(((when_ps - core_low_ps) % core_period_ps + core_period_ps) % core_period_ps);
  endfunction

  function automatic bit clear_of_edges(longint when_ps);
    int ring_phase;
    int core_phase;
    ring_phase = ring_phase_of(when_ps);
    core_phase = core_phase_of(when_ps);
    return ring_phase >= EDGE_GUARD_PS && ring_phase <= RING_PERIOD_PS - EDGE_GUARD_PS
           && core_phase >= EDGE_GUARD_PS && core_phase <= core_period_ps - EDGE_GUARD_PS;
  endfunction

  // Find the first fall after earliest_ps that lies in the given eighth of the ring period, at the middle of
  // the given eighth of the core period, with both pin edges clear of rising edges. Where the middle is not
  // clear, try points nearer the eighth's ends.
  function automatic longint plan_fall(longint earliest_ps, int ring_eighth, int core_eighth, int width_ps);
    longint edge_ps;
    longint fall_ps;
    int core_target;
    int offset;
    int nudge [5] = '{0, 2 * EDGE_GUARD_PS, -2 * EDGE_GUARD_PS, 3 * EDGE_GUARD_PS, -3 * EDGE_GUARD_PS};
    foreach (nudge[n]) begin
      core_target = ((2 * core_eighth + 1) * core_period_ps / (2 * EIGHTHS) + nudge[n] + core_period_ps) % core_period_ps;
      edge_ps = earliest_ps - ring_phase_of(earliest_ps) + RING_PERIOD_PS;
      for (int tries = 0; tries < 64; tries++) begin
        fall_ps = edge_ps + longint'(ring_eighth * RING_PERIOD_PS / EIGHTHS);
        offset = (core_target - core_phase_of(fall_ps) + core_period_ps) % core_period_ps;
        fall_ps += longint'(offset);
        if (offset < RING_PERIOD_PS / EIGHTHS && clear_of_edges(fall_ps) && clear_of_edges(fall_ps + width_ps))
          return fall_ps;
        edge_ps += RING_PERIOD_PS;
      end
    end
    return -1;
  endfunction

  // Ring edges from the fall: E0 is the last rising edge before it, and the reset acts at E3
  function automatic longint ring_edge(longint fall_ps, int number);
    return fall_ps - ring_phase_of(fall_ps) + longint'(number) * RING_PERIOD_PS;
  endfunction

  // ---------------------------------------------------------------------------
  // Situations

  string situation_name [SITUATIONS] = '{"idle", "write", "kernel", "grid", "both", "handover", "commit", "mirror"};

  // Lower ring_rst_n at fall_ps for width_ps, and core_rst_n with it where asked, with the flits placed so that
  // the packet ends at E(end_edge): the last flit arrives one edge earlier
  task automatic pulse(longint fall_ps, int width_ps, logic [16:0] flits [$], int end_edge, bit with_core);
    longint first_edge_ps;
    first_edge_ps = ring_edge(fall_ps, end_edge - flits.size());
    fork
      if (flits.size() != 0) send_flits_at(first_edge_ps, flits);
      begin
        wait_until_ps(fall_ps);
        ring_rst_n = 1'b0;
        if (with_core) core_rst_n = 1'b0;
        #(width_ps / 1000.0);
        ring_rst_n = 1'b1;
        if (with_core) core_rst_n = 1'b1;
      end
    join
  endtask

  function automatic void kernel_flits(int word, logic [127:0] content, ref logic [16:0] flits [$]);
    flits.delete();
    flits.push_back({1'b1, header(CMD_KERNEL, 8'(word))});
    for (int i = 0; i < 8; i++) flits.push_back({1'b0, content[16*i +: 16]});
  endfunction

  // The write follows a read of ATOM_COUNT straight away, so the ring is busy from E0 or E-1. It ends at E3 (cut 0)
  // or E4 (cut 1). A kernel packet ends at E3 (cut 9), or its data flit cut - 1 arrives at E3.
  task automatic pulse_in_situation(int situation, longint fall_ps, int width_ps, int cut, int word,
                                    logic [127:0] content);
    logic [16:0] flits [$];
    flits.delete();
    case (situation)
      SITUATION_WRITE: begin
        flits.push_back({1'b1, header(CMD_READ, REG_ATOM_COUNT)});
        flits.push_back({1'b0, 16'($urandom)});
        flits.push_back({1'b1, header(CMD_WRITE, REG_THRESH_LO)});
        flits.push_back({1'b0, MARKER});
        pulse(fall_ps, width_ps, flits, cut + 3, 1'b0);
      end
      SITUATION_KERNEL: begin
        kernel_flits(word, content, flits);
        pulse(fall_ps, width_ps, flits, 12 - cut, 1'b0);
      end
      default: pulse(fall_ps, width_ps, flits, 0, 1'b0);
    endcase
  endtask

  // Leave the ring idle for the four cycles after the pin rose
  task automatic idle_after_reset(longint rise_ps);
    wait_until_ps(rise_ps);
    repeat (RING_IDLE_AFTER_RESET) @(posedge ring_clk);
  endtask

  function automatic string edge_name(int number);
    return $sformatf("E%0d", number);
  endfunction

  function automatic string kernel_text(int word, int end_edge);
    if (end_edge > 3)
      return $sformatf("kernel word %0d data flit %0d at E3, last data flit at %s, end edge %s", word, 11 - end_edge,
                       edge_name(end_edge - 1), edge_name(end_edge));
    return $sformatf("kernel word %0d last data flit at %s, end edge %s", word, edge_name(end_edge - 1),
                     edge_name(end_edge));
  endfunction

  function automatic string cut_text(int situation, int cut, int word);
    case (situation)
      SITUATION_WRITE: return cut == 0 ? "write data at E2, end edge E3" : "write data at E3, end edge E4";
      SITUATION_KERNEL: return kernel_text(word, 12 - cut);
      default: return "no packet";
    endcase
  endfunction

  // Judge what left the node of a packet ending at E(end_edge): the flits that arrived at E2 or earlier, or at
  // the fourth edge after the pin rose or later, each once, a header with served set
  function automatic string ring_out_text(logic [16:0] sent [$], int end_edge, longint fall_ps, longint rise_ps,
                                          inout string fault);
    logic [16:0] wanted [$];
    logic [16:0] flit;
    int arrival;
    int release_edge;
    int forwarded;
    release_edge = int'((ring_edge(rise_ps, 0) - ring_edge(fall_ps, 0)) / RING_PERIOD_PS) + 4;
    forwarded = 0;
    foreach (sent[i]) begin
      arrival = end_edge - sent.size() + i;
      if (arrival > 2 && arrival < release_edge) continue;
      flit = sent[i];
      if (i == 0) flit[15] = 1'b1;
      wanted.push_back(flit);
      if (arrival <= 2) forwarded++;
    end
    if (fault == "" && captured.size() != wanted.size())
      fault = $sformatf("%0d of %0d flits left on ring_out, %0d expected", captured.size(), sent.size(),
                        wanted.size());
    foreach (captured[i])
      if (fault == "" && i < wanted.size() && captured[i] !== wanted[i])
        fault = $sformatf("ring_out flit %0d of the packet reads %h, expected %h", i, captured[i], wanted[i]);
    if (captured.size() == sent.size()) return "ring_out whole with the served header";
    if (captured.size() <= forwarded)
      return $sformatf("ring_out cut after %0d of %0d flits", captured.size(), sent.size());
    return $sformatf("ring_out cut after %0d of %0d flits, %0d more after the release", forwarded, sent.size(),
                     captured.size() - forwarded);
  endfunction

  // Commit the early set, so that every register of the set differs from its reset value, and write enable off
  // before a kernel packet; let the set cross before the pulse
  task automatic prepare(int situation);
    case (situation)
      SITUATION_GRID, SITUATION_MIRROR: write_set();
      SITUATION_COMMIT: begin
        commit_set(16'(committed_count), 32'(committed_threshold));
        reg_write(REG_ATOM_COUNT, EARLY_COUNT);
        reg_write(REG_THRESH_LO, EARLY_THRESHOLD[15:0]);
        reg_write(REG_THRESH_HI, EARLY_THRESHOLD[31:16]);
      end
      default: begin
        commit_set(EARLY_COUNT, EARLY_THRESHOLD);
        if (situation inside {SITUATION_KERNEL, SITUATION_BOTH, SITUATION_HANDOVER}) reg_write(REG_CTRL, 16'h0000);
      end
    endcase
    repeat (STATUS_WAIT_RING_CYCLES) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up: both resets, the kernel table, reference grids under the reset set, then the cases' set

  int lanes = 0;

  task automatic wait_ready(output bit ready);
    int waited;
    waited = 0;
    ready = 1'b0;
    while (waited < READY_WAIT_CYCLES) begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      if (pilot_tready === 1'b1) begin
        ready = 1'b1;
        break;
      end
      waited++;
    end
    @(negedge core_clk);
  endtask

  // Hold both resets for 40 ns, release the ring and leave four idle cycles, then the core; end the
  // intake's discarding with one pilot_tlast beat and load the kernel table with enable off
  task automatic restart(output string fault);
    fault = "";
    pilot_tvalid = 1'b0;
    atom_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(LONG_RESET_NS);
    monitor_on = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_IDLE_AFTER_RESET) ring_flit(1'b0, 1'b0, 16'h0000);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_return(fault);
  endtask

  // Wait for the intake after a core reset, end its discarding and take the abort record
  task automatic core_return(output string fault);
    bit ready;
    int result;
    int waited;
    fault = "";
    wait_ready(ready);
    if (!ready) begin
      fault = "pilot_tready low after the resets";
      return;
    end

    // End the discarding and take the abort record
    offer_beat({4{32'($urandom)}}, 1'b1, READY_WAIT_CYCLES, result);
    if (result != BEAT_MOVED) begin
      fault = "the synchronizing beat did not move";
      return;
    end
    waited = 0;
    while (records.size() == 0 && waited < READY_WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    repeat (RECORD_QUIET_CYCLES) @(negedge core_clk);
    if (records.size() != 1 || records[0] !== ABORT_RECORD || records_last[0] !== 1'b1)
      fault = $sformatf("%0d records after the core reset, not the abort record alone", records.size());
    clear_records();
  endtask

  task automatic load_table();
    logic [15:0] value;
    note("loading the kernel table");
    for (int word = 0; word < KERNEL_WORDS; word++) kernel_write(8'(word), kernel_words[word]);
    reg_read(REG_ERROR, value);
    if (value !== 16'h0000) setup_error($sformatf("ERROR reads %h after the kernel table load", value));
  endtask

  // Write a marked word in turn for the first words that near_paths reads, until one changes the probes under the
  // reset set, and keep what they give with it. A word written whole must give exactly these.
  localparam int MARKED_TRIES = 8;

  task automatic find_marked_word();
    logic [63:0] taken [$];
    logic [15:0] value;
    bit closed;
    bit differs;
    string fault;
    int word;
    for (int attempt = 0; attempt < MARKED_TRIES && marked_word < 0; attempt++) begin
      word = used_words[1][(attempt * 5) % used_words[1].size()];
      reg_write(REG_CTRL, 16'h0000);
      kernel_write(8'(word), kernel_words[word] ^ {8{CORRUPTION}});
      reg_write(REG_CTRL, 16'h0001);
      differs = 1'b0;
      closed = 1'b1;
      for (int probe = 0; probe < PROBES && closed; probe++) begin
        sample_grid(probe_slot[probe], probe_bound[probe], taken, closed, fault);
        if (fault != "") closed = 1'b0;
        if (closed) note_grid_status(fault);
        if (fault != "") closed = 1'b0;
        marked_set_records[probe] = taken;
        marked_set_status[probe] = status_grid_bits;
        if (!same_records(taken, reset_set_records[probe]) || status_grid_bits != reset_set_status[probe])
          differs = 1'b1;
      end

      // Restore the word, or restart and load the table where the core may still be busy with a probe
      if (closed) begin
        reg_write(REG_CTRL, 16'h0000);
        kernel_write(8'(word), kernel_words[word]);
        reg_read(REG_ERROR, value);
        if (value !== 16'h0000) setup_error($sformatf("ERROR reads %h after the marked word %0d", value, word));
      end else begin
        clear_records();
        restart(fault);
        if (fault != "") setup_error({"after a marked word: ", fault});
        load_table();
      end
      note($sformatf("marked word %0d: %s", word, !closed ? "a probe did not end" : differs ? "changes the probes"
                                                                                       : "leaves the probes"));
      if (closed && differs) marked_word = word;
    end
    reg_write(REG_CTRL, 16'h0001);
    if (marked_word < 0) setup_error("no marked kernel word changes the probes");
    else
      note($sformatf("marked word %0d: all_zero %0d records, STATUS bits 7:2 %h; near_paths %0d records, first %h, %s %h",
                     marked_word, marked_set_records[0].size(), marked_set_status[0], marked_set_records[1].size(),
                     marked_set_records[1].size() == 0 ? NO_RECORD : marked_set_records[1][0], "STATUS bits 7:2",
                     marked_set_status[1]));
  endtask

  task automatic bring_up();
    logic [15:0] value;
    logic [63:0] taken [$];
    bit closed;
    string fault;
    int latency;
    int slot;

    restart(fault);
    if (fault != "") begin
      setup_error(fault);
      return;
    end

    // Load the cases for the lane count
    reg_read(REG_LANES, value);
    lanes = int'(value);
    note($sformatf("%0d lanes", lanes));
    for (int slot = 0; slot < CASES; slot++) load_case(slot, lanes);
    load_probe(ZERO_SLOT, lanes);
    if (setup_fault != "") return;
    load_table();

    // Run the probes under the reset set, which crossed to the core at the ring reset, then under the early set
    reg_write(REG_CTRL, 16'h0001);
    for (int probe = 0; probe < PROBES; probe++) begin
      slot = probe_slot[probe];
      sample_grid(slot, 40 * grid_bound(slot), taken, closed, fault);
      if (fault != "" || !closed || taken.size() == 0) begin
        setup_error($sformatf("the grid %s under the reset set did not end (%0d records) %s", slot_name[slot],
                              taken.size(), fault));
        return;
      end
      latency = int'(core_cycle - last_beat_cycle) - RECORD_QUIET_CYCLES;
      probe_bound[probe] = (latency > grid_estimate[slot] ? latency : grid_estimate[slot]) * 3 / 2 + 1024;
      note_grid_status(fault);
      reset_set_records[probe] = taken;
      reset_set_status[probe] = status_grid_bits;
      note($sformatf("probe %s under the reset set: %0d records, first %h, the last %0d cycles after the last beat, %s %h",
                     slot_name[slot], taken.size(), taken[0], latency, "STATUS bits 7:2", status_grid_bits));
    end
    find_marked_word();
    if (setup_fault != "") return;
    commit_set(EARLY_COUNT, EARLY_THRESHOLD);
    for (int probe = 0; probe < PROBES; probe++) begin
      sample_grid(probe_slot[probe], probe_bound[probe], taken, closed, fault);
      if (fault == "") note_grid_status(fault);
      if (fault != "" || !closed) begin
        setup_error($sformatf("the probe %s under the early set did not end %s", slot_name[probe_slot[probe]], fault));
        return;
      end
      early_set_records[probe] = taken;
      early_set_status[probe] = status_grid_bits;
      note($sformatf("probe %s under the early set: %0d records, first %h, STATUS bits 7:2 %h",
                     slot_name[probe_slot[probe]], taken.size(), taken.size() == 0 ? NO_RECORD : taken[0],
                     status_grid_bits));
    end

    // The probes must tell the reset values from a set in which any one register kept its early value
    for (int kept = 0; kept < 3; kept++) begin
      string held;
      string detail;
      case (kept)
        0: commit_set(EARLY_COUNT, 32'(RESET_THRESH_LO) | {RESET_THRESH_HI, 16'h0000});
        1: commit_set(RESET_ATOM_COUNT, {RESET_THRESH_HI, EARLY_THRESHOLD[15:0]});
        default: commit_set(RESET_ATOM_COUNT, {EARLY_THRESHOLD[31:16], RESET_THRESH_LO});
      endcase
      probe_set(held, detail);
      note($sformatf("probes with only %s kept: the %s set (%s)",
                     kept == 0 ? "the count" : kept == 1 ? "THRESH_LO" : "THRESH_HI", held, detail));
      if (held == "reset") setup_error("the probes cannot tell a kept register from the reset values");
    end

    // Commit the set of the cases, enable the core and run each grid once
    reg_write(REG_CTRL, 16'h0000);
    write_set();
    fault = "";
    check_set("after set-up", fault);
    if (fault != "") begin
      setup_error(fault);
      return;
    end
    note($sformatf("committed count %0d threshold %0d, core enabled", committed_count, committed_threshold));
    for (int slot = 0; slot < CASES; slot++) begin
      run_grid(slot, fault);
      clear_records();
      if (fault == "") check_grid_status(slot, fault);
      if (fault != "") begin
        setup_error({"set-up grid ", slot_name[slot], ": ", fault});
        return;
      end
      note($sformatf("set-up grid %s passed, STATUS bits 7:2 read %h", slot_name[slot], status_grid_bits));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Full cases: a 20 ns pulse, then the reset values, the set again and one grid

  int failed_cases = 0;
  int failing_cases [$];

  // The parameter is the cut of a write or kernel packet, the end edge of a swept packet, the pin's delay after the
  // last pilot beat in core cycles (grid) or after the last record in ring cycles (mirror)
  task automatic run_full_case(int index, int situation, int ring_eighth, int core_eighth, int param,
                               output bit recovered);
    logic [16:0] flits [$];
    longint earliest_ps;
    longint anchor_ps;
    longint fall_ps;
    longint rise_ps;
    int slot;
    int flight;
    int word;
    int end_edge;
    int want;
    int waited;
    int result;
    int unasked_before;
    string fault;
    string later_fault;
    string detail;
    string packet;
    string outcome;

    slot = index % CASES;
    flight = CASES - 1 - slot;
    word = -1;
    end_edge = 0;
    want = WANT_RESET;
    packet = "no packet";
    flits.delete();
    unasked_before = unasked_flits;
    port_faults = 0;
    port_fault = "";
    fault = "";
    recovered = 1'b1;

    // Choose the packet. A kernel packet carries its word with bit 14 of every half flipped, because the inverse
    // of a zero word, of which the table has many, can leave a grid unchanged.
    case (situation)
      SITUATION_WRITE: begin
        flits.push_back({1'b1, header(CMD_READ, REG_ATOM_COUNT)});
        flits.push_back({1'b0, 16'($urandom)});
        flits.push_back({1'b1, header(CMD_WRITE, REG_THRESH_LO)});
        flits.push_back({1'b0, MARKER});
        end_edge = param + 3;
        packet = cut_text(situation, param, word);
      end
      SITUATION_KERNEL, SITUATION_BOTH, SITUATION_HANDOVER: begin
        word = situation == SITUATION_KERNEL ? used_words[1][(index * 7) % used_words[1].size()] : marked_word;
        end_edge = situation == SITUATION_KERNEL ? 12 - param : param;
        kernel_flits(word, kernel_words[word] ^ {8{CORRUPTION}}, flits);
        packet = kernel_text(word, end_edge);
        if (situation == SITUATION_BOTH) want = WANT_EITHER;
        else if (end_edge <= 2) want = WANT_WRITTEN;
      end
      SITUATION_COMMIT: begin
        flits.push_back({1'b1, header(CMD_WRITE, REG_COMMIT)});
        flits.push_back({1'b0, 16'h0001});
        end_edge = param;
        packet = $sformatf("COMMIT data at %s, end edge %s", edge_name(end_edge - 1), edge_name(end_edge));
      end
      default: ;
    endcase

    // Set the registers up, then start the grid in flight or run a grid to its last record
    prepare(situation);
    earliest_ps = now_ps() + longint'(PLAN_LEAD_RING_CYCLES) * RING_PERIOD_PS;
    anchor_ps = 0;
    if (situation inside {SITUATION_GRID, SITUATION_MIRROR}) begin
      if (records.size() != 0) fault = $sformatf("%0d records moved with no grid sent", records.size());
      stream_grid(flight, grid_bound(flight), result);
      if (fault == "" && result != BEAT_MOVED)
        fault = $sformatf("hang, pilot beat %0d of %s not taken", grid_beats_sent, slot_name[flight]);
      earliest_ps = now_ps() + longint'(param) * core_period_ps;
      if (situation == SITUATION_MIRROR) begin
        wait_last_record(grid_bound(flight), waited);
        anchor_ps = last_record_ps;
        earliest_ps = anchor_ps + longint'(param) * RING_PERIOD_PS;
      end
    end

    // Apply the pulse
    fall_ps = plan_fall(earliest_ps, ring_eighth, core_eighth, FULL_RESET_PS);
    if (fall_ps < 0) begin
      setup_error($sformatf("no clear fall for eighths %0d and %0d", ring_eighth, core_eighth));
      recovered = 1'b0;
      return;
    end
    rise_ps = fall_ps + FULL_RESET_PS;
    captured.delete();
    capture_on = 1'b1;
    pulse(fall_ps, FULL_RESET_PS, flits, end_edge, situation == SITUATION_BOTH);
    idle_after_reset(rise_ps);
    capture_on = 1'b0;
    if (situation inside {SITUATION_KERNEL, SITUATION_BOTH, SITUATION_HANDOVER, SITUATION_COMMIT})
      packet = {packet, ", ", ring_out_text(flits, end_edge, fall_ps, rise_ps, fault)};
    case (situation)
      SITUATION_GRID: packet = $sformatf("%s in flight, pin %0d core cycles after its last beat", slot_name[flight],
                                         param);
      SITUATION_MIRROR: packet = $sformatf("pin %0d ring cycles after the last record of %s",
                                           (fall_ps - anchor_ps) / RING_PERIOD_PS, slot_name[flight]);
      default: ;
    endcase
    detail = $sformatf("ring phase %0d ps, core phase %0d ps, %s", ring_phase_of(fall_ps), core_phase_of(fall_ps),
                       packet);

    // The core comes back from its own reset; STATUS then shows no grid
    if (situation == SITUATION_BOTH) begin
      core_return(later_fault);
      if (fault == "" && later_fault != "") fault = {"after the core reset: ", later_fault};
      status_grid_bits = 8'h00;
    end

    // The grid in flight ends with the set that the core held
    if (situation inside {SITUATION_GRID, SITUATION_MIRROR}) begin
      if (situation == SITUATION_GRID) wait_records(0, grid_bound(flight), waited);
      else repeat (RECORD_QUIET_CYCLES) @(negedge core_clk);
      check_records(flight, waited, later_fault);
      if (fault == "" && later_fault != "") fault = {"the grid in flight: ", later_fault};
      clear_records();
      status_grid_bits = grid_status[flight];
    end

    // The checks and the next grid
    recover_from_reset(rise_ps, slot, word, want, outcome, later_fault);
    if (fault == "") fault = later_fault;
    if (situation == SITUATION_BOTH && outcome != "") detail = {detail, ", ", outcome};
    if (fault == "" && port_faults != 0) fault = port_fault;
    if (fault == "" && unasked_flits != unasked_before) fault = $sformatf("%0d ring flits left the node unasked",
                                                                        unasked_flits - unasked_before);
    if (fault == "" && (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1)) fault = "a reset pin is low";

    if (fault == "") begin
      $display("CASE %0d %s ring %0d/8 core %0d/8 (%s): PASS", index, situation_name[situation], ring_eighth,
               core_eighth, detail);
    end else begin
      $display("CASE %0d %s ring %0d/8 core %0d/8 (%s): FAIL %s", index, situation_name[situation], ring_eighth,
               core_eighth, detail, fault);
      failed_cases++;
      failing_cases.push_back(index);
      restore(recovered);
    end
  endtask

  // After a failed case, restart both domains and set up again
  task automatic restore(output bit recovered);
    string fault;
    restart(fault);
    recovered = 1'b0;
    if (fault != "") return;
    load_table();
    write_set();
    check_set("after the restart", fault);
    if (fault != "") return;

    run_grid(0, fault);
    clear_records();
    if (fault == "") check_grid_status(0, fault);
    recovered = fault == "";
  endtask

  // ---------------------------------------------------------------------------
  // Short pulses, outside the interface's rule: recorded, never judged

  task automatic run_short_case(int index, int situation, int width_ps, int ring_eighth, int core_eighth,
                                output bit recovered);
    longint fall_ps;
    longint rise_ps;
    int slot;
    int cut;
    int word;
    int ring_phase;
    int core_phase;
    logic [15:0] ctrl;
    logic [15:0] count;
    logic [15:0] thresh_lo;
    logic [15:0] thresh_hi;
    logic [15:0] errors;
    logic [15:0] ctrl_before;
    string probe_detail;
    string registers;
    string packet;
    string core_set;
    string recovery;
    string outcome;
    string fault;

    slot = index % CASES;
    cut = situation == SITUATION_KERNEL ? 1 + (index % 9) : index % 2;
    word = situation == SITUATION_KERNEL ? used_words[1][(index * 5) % used_words[1].size()] : -1;
    recovered = 1'b1;

    // Apply the pulse. A cut kernel packet carries the table's own word here, so that the probes show the set alone.
    prepare(situation);
    ctrl_before = situation == SITUATION_KERNEL ? 16'h0000 : 16'h0001;
    fall_ps = plan_fall(now_ps() + 12 * RING_PERIOD_PS, ring_eighth, core_eighth, width_ps);
    if (fall_ps < 0) begin
      setup_error($sformatf("no clear fall for eighths %0d and %0d at %0d ps", ring_eighth, core_eighth, width_ps));
      recovered = 1'b0;
      return;
    end
    rise_ps = fall_ps + width_ps;
    ring_phase = ring_phase_of(fall_ps);
    core_phase = core_phase_of(fall_ps);
    pulse_in_situation(situation, fall_ps, width_ps, cut, word,
                       situation == SITUATION_KERNEL ? kernel_words[word] : '0);

    // Read what the registers hold
    idle_after_reset(rise_ps);
    reg_read(REG_CTRL, ctrl);
    reg_read(REG_ATOM_COUNT, count);
    reg_read(REG_THRESH_LO, thresh_lo);
    reg_read(REG_THRESH_HI, thresh_hi);
    reg_read(REG_ERROR, errors);
    if (ctrl === RESET_CTRL && count === RESET_ATOM_COUNT && thresh_lo === RESET_THRESH_LO
        && thresh_hi === RESET_THRESH_HI)
      registers = "reset";
    else if (ctrl === ctrl_before && count === EARLY_COUNT
             && (thresh_lo === EARLY_THRESHOLD[15:0] || thresh_lo === MARKER)
             && thresh_hi === EARLY_THRESHOLD[31:16])
      registers = "kept";
    else
      registers = "mixed";
    case (situation)
      SITUATION_WRITE: packet = thresh_lo === MARKER ? "written" : "dropped";
      SITUATION_KERNEL: packet = "unseen";
      default: packet = "none";
    endcase

    // Run the probes with enable on and nothing else written
    probe_set(core_set, probe_detail);

    // A full reset must bring the block back
    fall_ps = plan_fall(now_ps() + 12 * RING_PERIOD_PS, 4, 4, FULL_RESET_PS);
    rise_ps = fall_ps + FULL_RESET_PS;
    pulse_in_situation(SITUATION_IDLE, fall_ps, FULL_RESET_PS, 0, -1, '0);
    idle_after_reset(rise_ps);
    recover_from_reset(rise_ps, slot, situation == SITUATION_KERNEL ? word : -1, WANT_RESET, outcome, fault);
    recovery = fault == "" ? "recovered" : "not recovered";

    $display("SHORT %0d %s width %0d ps ring %0d/8 core %0d/8 (ring phase %0d ps, core phase %0d ps, %s): %s",
             index, situation_name[situation], width_ps, ring_eighth, core_eighth, ring_phase, core_phase,
             cut_text(situation, cut, word), $sformatf("registers %s, packet %s, core set %s, %s", registers, packet,
                                                       core_set, recovery));
    note($sformatf("short %0d read CTRL %h ATOM_COUNT %h THRESH_LO %h THRESH_HI %h, error register %h; %s%s", index,
                   ctrl, count, thresh_lo, thresh_hi, errors, probe_detail, fault == "" ? "" : {"; recovery: ", fault}));
    if (fault != "") restore(recovered);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  int full_situation [$];
  int full_ring_eighth [$];
  int full_core_eighth [$];
  int full_param [$];
  int short_situation [$];
  int short_width [$];
  int short_ring_eighth [$];
  int short_core_eighth [$];

  function automatic void add_case(int situation, int ring_eighth, int core_eighth, int param);
    full_situation.push_back(situation);
    full_ring_eighth.push_back(ring_eighth);
    full_core_eighth.push_back(core_eighth);
    full_param.push_back(param);
  endfunction

  // The idle, write and kernel situations, a grid in flight and both resets meet each pair of ring and core
  // eighths once. The sweeps move the acting edge one ring cycle at a time over each transfer between the clocks,
  // at four or two pairs of eighths. Short pulses take four pairs a width. A random start keeps the first and the
  // middle case of each situation and no short pulse.
  function automatic void plan_cases(bit random_start);
    int widths [$];
    int ring_eighth;
    int core_eighth;
    int total [SITUATIONS];
    int seen [SITUATIONS];
    int situations [$];
    int ring_eighths [$];
    int core_eighths [$];
    int params [$];
    for (int pair = 0; pair < EIGHTHS * EIGHTHS; pair++) begin
      ring_eighth = pair % EIGHTHS;
      core_eighth = (pair / EIGHTHS + pair % EIGHTHS) % EIGHTHS;
      add_case(SITUATION_IDLE, ring_eighth, core_eighth, 0);
      add_case(SITUATION_WRITE, ring_eighth, core_eighth, (ring_eighth + core_eighth) % 2);
      add_case(SITUATION_KERNEL, ring_eighth, core_eighth,
               1 + (ring_eighth + core_eighth + full_situation.size() / 64) % 9);
    end
    for (int pair = 0; pair < EIGHTHS * EIGHTHS; pair++)
      add_case(SITUATION_GRID, pair % EIGHTHS, (pair / EIGHTHS + pair % EIGHTHS) % EIGHTHS, 16 + (pair * 1117) % 7000);
    for (int pair = 0; pair < EIGHTHS * EIGHTHS; pair++)
      add_case(SITUATION_BOTH, pair % EIGHTHS, (pair / EIGHTHS + 3 * pair) % EIGHTHS, 1 + (pair + pair / EIGHTHS) % 2);
    for (int offset = 0; offset < HANDOVER_OFFSETS; offset++)
      for (int phase = 0; phase < 4; phase++)
        add_case(SITUATION_HANDOVER, (2 * phase + offset) % EIGHTHS, (2 * phase + 1 + 3 * offset) % EIGHTHS, 3 - offset);
    for (int offset = 0; offset < COMMIT_OFFSETS; offset++)
      for (int phase = 0; phase < 4; phase++)
        add_case(SITUATION_COMMIT, (2 * phase + 1 + offset) % EIGHTHS, (2 * phase + 3 * offset) % EIGHTHS, 3 - offset);
    for (int offset = 0; offset < MIRROR_OFFSETS; offset++)
      for (int phase = 0; phase < 2; phase++)
        add_case(SITUATION_MIRROR, (4 * phase + offset) % EIGHTHS, (5 * phase + 3 * offset) % EIGHTHS, offset);

    if (random_start) begin
      foreach (total[i]) begin
        total[i] = 0;
        seen[i] = 0;
      end
      foreach (full_situation[i]) total[full_situation[i]]++;
      situations = full_situation;
      ring_eighths = full_ring_eighth;
      core_eighths = full_core_eighth;
      params = full_param;
      full_situation.delete();
      full_ring_eighth.delete();
      full_core_eighth.delete();
      full_param.delete();
      foreach (situations[i]) begin
        if (seen[situations[i]] == 0 || seen[situations[i]] == total[situations[i]] / 2)
          add_case(situations[i], ring_eighths[i], core_eighths[i], params[i]);
        seen[situations[i]]++;
      end
      return;
    end

    widths = '{15000, 10000, 7500, 5000, 2500, 1250, 0, 400, 100};
    widths[6] = core_period_ps;
    foreach (widths[w]) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int situation = 0; situation < SHORT_SITUATIONS; situation++) begin
          short_situation.push_back(situation);
          short_width.push_back(widths[w]);
          short_ring_eighth.push_back((2 * phase + w) % EIGHTHS);
          short_core_eighth.push_back((2 * phase + 1 + 3 * w + situation) % EIGHTHS);
        end
      end
    end
  endfunction

  function automatic string case_list();
    string text;
    text = "";
    foreach (failing_cases[i]) text = {text, i == 0 ? "" : ", ", $sformatf("%0d", failing_cases[i])};
    return text;
  endfunction

  initial begin
    real limit_us;
    bit recovered;
    bit random_start;
    string path;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    random_start = $test$plusargs("random_start");
    void'($urandom(seed));

    // Split the core period into its low and high phases
    if (core_period_ps < 8 * EDGE_GUARD_PS) begin
      setup_error($sformatf("a core period of %0d ps leaves no room for the edge guard", core_period_ps));
      core_period_ps = 8 * EDGE_GUARD_PS;
    end
    core_low_ps = core_period_ps / 2;
    core_period_ns = core_period_ps / 1000.0;
    plan_cases(random_start);
    note($sformatf("seed %0d, core period %0d ps, %0d full cases, %0d short pulses%s", seed, core_period_ps,
                   full_situation.size(), short_situation.size(), random_start ? ", random start" : ""));
    $display("CASES PLANNED %0d", full_situation.size());
    $display("SHORT PLANNED %0d", short_situation.size());

    // Kernel table
    path = {case_root, "/kernel_table.hex"};
    if (!file_exists(path)) setup_error({"missing ", path});
    for (int i = 0; i < KERNEL_WORDS; i++) kernel_words[i] = 'x;
    $readmemh(path, kernel_words);
    if ($isunknown(kernel_words[KERNEL_WORDS - 1])) setup_error({path, " holds fewer than 192 words"});

    // Clocks and watchdog
    limit_us = 500.0 + 60.0 * full_situation.size() + 120.0 * short_situation.size();
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      forever begin
        #(core_low_ps / 1000.0) core_clk = 1'b1;
        #((core_period_ps - core_low_ps) / 1000.0) core_clk = 1'b0;
      end
      forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      begin
        #(limit_us * 1000.0);
        $display("RING RESET FAIL: watchdog after %0.1f us, %0d of %0d cases failed so far: %s", limit_us,
                 failed_cases, full_situation.size(), case_list());
        $finish;
      end
    join_none

    if (setup_fault == "") bring_up();
    if (setup_fault != "") begin
      $display("RING RESET FAIL: set-up: %s", setup_fault);
      $finish;
    end

    foreach (full_situation[i]) begin
      run_full_case(i, full_situation[i], full_ring_eighth[i], full_core_eighth[i], full_param[i], recovered);
      if (!recovered) begin
        note("ERROR the block did not come back after a restart");
        $display("RING RESET FAIL: %0d of %0d cases failed, run stopped at case %0d: %s", failed_cases,
                 full_situation.size(), i, case_list());
        $finish;
      end
    end

    foreach (short_situation[i]) begin
      run_short_case(i, short_situation[i], short_width[i], short_ring_eighth[i], short_core_eighth[i], recovered);
      if (!recovered) begin
        note("ERROR the block did not come back after a restart");
        $display("RING RESET FAIL: %0d of %0d cases failed, run stopped at short pulse %0d: %s", failed_cases,
                 full_situation.size(), i, case_list());
        $finish;
      end
    end

    // Nothing may follow the last grid
    repeat (2000) @(negedge core_clk);
    if (records.size() != 0) setup_error("records arrived after the last grid");
    if (failed_cases == 0 && setup_fault == "")
      $display("RING RESET PASS");
    else if (failed_cases == 0)
      $display("RING RESET FAIL: 0 of %0d cases failed, then %s", full_situation.size(), setup_fault);
    else
      $display("RING RESET FAIL: %0d of %0d cases failed: %s", failed_cases, full_situation.size(), case_list());
    $finish;
  end

endmodule
