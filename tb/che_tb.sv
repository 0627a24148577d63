// Binnacle-CHE top-level testbench
module che_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_ATOM_COUNT = 8'h01;
  localparam logic [7:0] REG_THRESH_LO = 8'h02;
  localparam logic [7:0] REG_THRESH_HI = 8'h03;
  localparam logic [7:0] REG_COMMIT = 8'h04;
  localparam logic [7:0] REG_ERROR = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FRAMES_DROPPED = 8'h11;
  localparam logic [7:0] REG_GRIDS_DONE = 8'h12;
  localparam logic [7:0] REG_BANK_CONFLICTS = 8'h13;
  localparam logic [7:0] REG_GRID_CYCLES_LO = 8'h14;
  localparam logic [7:0] REG_GRID_CYCLES_HI = 8'h15;
  localparam logic [7:0] REG_ISSUE_CYCLES_LO = 8'h16;
  localparam logic [7:0] REG_ISSUE_CYCLES_HI = 8'h17;
  localparam logic [7:0] REG_LANE_POINTS_LO = 8'h18;
  localparam logic [7:0] REG_LANE_POINTS_HI = 8'h19;
  localparam logic [7:0] REG_LANES = 8'h1a;

  // Ring commands
  localparam logic [2:0] CMD_WRITE = 3'd0;
  localparam logic [2:0] CMD_READ = 3'd1;
  localparam logic [2:0] CMD_KERNEL = 3'd2;

  // Stream and table sizes
  localparam int GRID_BEATS = 512;
  localparam int KERNEL_WORDS = 192;
  localparam int MAX_SLOTS = 12;
  localparam int SLOT_RECORDS = 16;
  localparam logic [63:0] EMPTY_RECORD = 64'h0000_2000_0000_0000;
  localparam logic [63:0] ABORT_RECORD = 64'h0000_4000_0000_0000;
  localparam logic [63:0] NO_RECORD = 64'hffff_ffff_ffff_ffff;
  localparam int EXPECT_EMPTY = -1;
  localparam int EXPECT_NONE = -2;

  // Timing
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RESET_NS = 20.0;
  localparam int RING_IDLE_AFTER_RESET = 4;
  localparam int STATUS_LAG_RING_CYCLES = 24;
  localparam int KERNEL_PACKET_SPACING = 16;
  localparam int GRID_TIMEOUT_CYCLES = 120000;

  // Run options
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real period_ns = 0.68;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pilot_tvalid = 1'b0;
  wire pilot_tready;
  logic [127:0] pilot_tdata = '0;
  logic pilot_tlast = 1'b0;
  wire atom_tvalid;
  logic atom_tready = 1'b0;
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
  logic scan_mode = 1'b0;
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
    .scan_mode(scan_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Bench state
  int errors = 0;
  bit checks_armed = 1'b0;
  int core_reset_count = 0;
  bit sync_moved = 1'b0;
  int ring_reset_count = 0;
  longint core_cycle = 0;

  // Reset state that the ports must show. Each pin takes effect at the third rising edge of
  // its own clock after it changes, and straight away while scan_mode bypasses the synchronizers.
  logic [2:0] core_pin_history = '0;
  logic [2:0] ring_pin_history = '0;
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_pin_history <= {core_pin_history[1:0], core_rst_n === 1'b1};
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    ring_pin_history <= {ring_pin_history[1:0], ring_rst_n === 1'b1};
  end

  function automatic bit core_held();
    if (scan_mode === 1'b1) return core_rst_n !== 1'b1;
    return core_pin_history[2] !== 1'b1;
  endfunction

  function automatic bit ring_held();
    if (scan_mode === 1'b1) return ring_rst_n !== 1'b1;
    return ring_pin_history[2] !== 1'b1;
  endfunction

  // Report a fault and carry on
  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  // Check that the handshake outputs move only at a rising edge of their own clock, never with a reset pin
  always @(pilot_tready) begin
    if (checks_armed && scan_mode === 1'b0 && $realtime != core_edge_time)
      fail($sformatf("pilot_tready changed to %b away from a core_clk edge", pilot_tready));
  end

  always @(atom_tvalid) begin
    if (checks_armed && scan_mode === 1'b0 && $realtime != core_edge_time)
      fail($sformatf("atom_tvalid changed to %b away from a core_clk edge", atom_tvalid));
  end

  always @(ring_out_valid) begin
    if (checks_armed && scan_mode === 1'b0 && $realtime != ring_edge_time)
      fail($sformatf("ring_out_valid changed to %b away from a ring_clk edge", ring_out_valid));
  end

  // ---------------------------------------------------------------------------
  // Test data

  logic [127:0] kernel_words [0:KERNEL_WORDS-1];
  logic [127:0] pilot_mem [0:MAX_SLOTS*GRID_BEATS-1];
  logic [63:0] expected_mem [0:MAX_SLOTS*SLOT_RECORDS-1];
  string slot_name [MAX_SLOTS];
  int expected_count [MAX_SLOTS];
  int config_count [MAX_SLOTS];
  logic [31:0] config_threshold [MAX_SLOTS];
  int config_stop [MAX_SLOTS];
  int slots_loaded = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void load_kernel_words();
    string path;
    path = {case_root, "/kernel_table.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    for (int i = 0; i < KERNEL_WORDS; i++) kernel_words[i] = 'x;
    $readmemh(path, kernel_words);
    for (int i = 0; i < KERNEL_WORDS; i++) begin
      if ($isunknown(kernel_words[i])) begin
        fail($sformatf("%s holds fewer than %0d words", path, KERNEL_WORDS));
        return;
      end
    end
  endfunction

  // Find the stop reason named in info.txt
  function automatic int read_stop_reason(string path);
    int handle;
    int found;
    string line;
    string word;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    found = -1;
    while (!$feof(handle) && found < 0) begin
      line = "";
      void'($fgets(line, handle));
      for (int i = 0; i + 5 < line.len(); i++) begin
        if (line.substr(i, i + 4) == "stop ") begin
          word = line.substr(i + 5, line.len() - 1);
          if (word.len() >= 5 && word.substr(0, 4) == "count") found = 0;
          else if (word.len() >= 9 && word.substr(0, 8) == "threshold") found = 1;
          else if (word.len() >= 9 && word.substr(0, 8) == "duplicate") found = 2;
          else if (word.len() >= 5 && word.substr(0, 4) == "pivot") found = 3;
          break;
        end
      end
    end
    $fclose(handle);
    return found;
  endfunction

  // Load one case folder into the next slot
  function automatic int load_case(string name);
    int slot;
    int handle;
    int count;
    longint threshold;
    string folder;
    slot = slots_loaded;
    if (slot >= MAX_SLOTS) begin
      fail("too many cases for the bench's slots");
      return 0;
    end
    slots_loaded++;
    folder = {case_root, "/", name};
    slot_name[slot] = name;
    for (int i = 0; i < GRID_BEATS; i++) pilot_mem[slot*GRID_BEATS + i] = 'x;
    for (int i = 0; i < SLOT_RECORDS; i++) expected_mem[slot*SLOT_RECORDS + i] = NO_RECORD;
    if (!file_exists({folder, "/pilot.hex"}) || !file_exists({folder, "/expected.hex"})) begin
      fail({"missing case files in ", folder});
      return slot;
    end
    $readmemh({folder, "/pilot.hex"}, pilot_mem, slot*GRID_BEATS, slot*GRID_BEATS + GRID_BEATS - 1);
    $readmemh({folder, "/expected.hex"}, expected_mem, slot*SLOT_RECORDS);
    if ($isunknown(pilot_mem[slot*GRID_BEATS + GRID_BEATS - 1]))
      fail({folder, "/pilot.hex holds fewer than 512 beats"});
    expected_count[slot] = 0;
    while (expected_count[slot] < SLOT_RECORDS && expected_mem[slot*SLOT_RECORDS + expected_count[slot]] !== NO_RECORD)
      expected_count[slot]++;
    if (expected_count[slot] == 0 || expected_count[slot] > 12)
      fail($sformatf("%s/expected.hex holds %0d records", folder, expected_count[slot]));

    // Read the atom count and threshold
    count = -1;
    threshold = -1;
    handle = $fopen({folder, "/config.txt"}, "r");
    if (handle != 0) begin
      void'($fscanf(handle, "%d", count));
      void'($fscanf(handle, "%d", threshold));
      $fclose(handle);
    end
    if (count < 1 || count > 12 || threshold < 0 || threshold > 64'hffff_ffff)
      fail({"cannot read ", folder, "/config.txt"});
    config_count[slot] = count;
    config_threshold[slot] = threshold[31:0];
    config_stop[slot] = read_stop_reason({folder, "/info.txt"});
    note($sformatf("case %s: count %0d threshold %0d, %0d records", name, count, threshold, expected_count[slot]));
    return slot;
  endfunction

  // ---------------------------------------------------------------------------
  // Record checking

  logic [63:0] grid_records [$];
  int expect_first [$];
  int expect_second [$];
  int grids_checked = 0;
  int last_match = 0;
  longint last_progress_cycle = 0;

  function automatic string record_text(logic [63:0] record);
    if (record === EMPTY_RECORD) return "empty";
    return $sformatf("%h (angle %0d %0d/8, delay %0d %0d/8, gain %0d %0d)", record, record[44:40],
                     $signed(record[39:37]), record[36:31], $signed(record[30:28]),
                     $signed(record[27:14]), $signed(record[13:0]));
  endfunction

  function automatic string expect_name(int id);
    if (id == EXPECT_EMPTY) return "one empty record";
    if (id == EXPECT_NONE) return "none";
    return slot_name[id];
  endfunction

  function automatic bit grid_matches(int id);
    if (id == EXPECT_NONE) return 1'b0;
    if (id == EXPECT_EMPTY) return grid_records.size() == 1 && grid_records[0] === EMPTY_RECORD;
    if (grid_records.size() != expected_count[id]) return 1'b0;
    for (int i = 0; i < expected_count[id]; i++)
      if (grid_records[i] !== expected_mem[id*SLOT_RECORDS + i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void print_difference(int id);
    int length;
    logic [63:0] wanted;
    length = grid_records.size();
    if (id >= 0 && expected_count[id] > length) length = expected_count[id];
    for (int i = 0; i < length; i++) begin
      if (id == EXPECT_EMPTY) wanted = (i == 0) ? EMPTY_RECORD : NO_RECORD;
      else wanted = (i < expected_count[id]) ? expected_mem[id*SLOT_RECORDS + i] : NO_RECORD;
      $display("    record %0d: expected %s, got %s", i,
               wanted === NO_RECORD ? "nothing" : record_text(wanted),
               i < grid_records.size() ? record_text(grid_records[i]) : "nothing");
    end
  endfunction

  // Judge one complete grid against the oldest expectation
  function automatic void close_grid();
    int first;
    int second;
    if (expect_first.size() == 0) begin
      fail($sformatf("grid of %0d records arrived with none expected", grid_records.size()));
      foreach (grid_records[i]) $display("    record %0d: %s", i, record_text(grid_records[i]));
      grid_records.delete();
      return;
    end
    first = expect_first.pop_front();
    second = expect_second.pop_front();
    if (grid_matches(first)) begin
      last_match = 0;
    end else if (grid_matches(second)) begin
      last_match = 1;
    end else begin
      fail($sformatf("grid %0d does not match %s%s", grids_checked, expect_name(first),
                     second == EXPECT_NONE ? "" : {" nor ", expect_name(second)}));
      print_difference(first);
      last_match = -1;
    end
    grids_checked++;
    last_progress_cycle = core_cycle;
    grid_records.delete();
  endfunction

  function automatic void expect_grid(int first, int second = EXPECT_NONE);
    expect_first.push_back(first);
    expect_second.push_back(second);
  endfunction

  // A core reset loses the grids in flight and the buffered one. The records of a packet that
  // it cut stay open until the abort record closes them, as the receiver does.
  function automatic void drop_expected_grids();
    expect_first.delete();
    expect_second.delete();
  endfunction

  // Take one record from the atom stream
  bit abort_due = 1'b1;
  int aborts_seen = 0;

  function automatic void take_record(logic [63:0] record, logic last);
    if (abort_due) begin
      abort_due = 1'b0;
      if (record !== ABORT_RECORD || last !== 1'b1) begin
        fail($sformatf("first record after a core reset is %h with atom_tlast %b, expected the abort record %h",
                       record, last, ABORT_RECORD));
      end
    end else if (record[46] === 1'b1) begin
      fail($sformatf("abort record %h with no core reset before it", record));
    end
    if (record[46] === 1'b1) begin
      aborts_seen++;
      if (grid_records.size() > 0) note($sformatf("abort record closes a cut packet of %0d records", grid_records.size()));
      grid_records.delete();
      last_progress_cycle = core_cycle;
      return;
    end
    grid_records.push_back(record);
    last_progress_cycle = core_cycle;
    if (last === 1'b1) close_grid();
    else if (grid_records.size() > 12) begin
      fail("a grid sent more than 12 records without atom_tlast");
      grid_records.delete();
    end
  endfunction

  task automatic wait_grids_done();
    last_progress_cycle = core_cycle;
    while (expect_first.size() > 0) begin
      @(negedge core_clk);
      if (core_cycle - last_progress_cycle > longint'(GRID_TIMEOUT_CYCLES))
        abort_run($sformatf("no grid finished for %0d cycles, %0d grids outstanding", GRID_TIMEOUT_CYCLES,
                            expect_first.size()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core domain monitor
  //
  // Both clock domains are driven at the falling edge and sampled a quarter
  // period later. Resets are asserted only in the first half of a cycle, so a
  // sample shows exactly what the next rising edge will see.

  longint pilot_beats_moved = 0;
  bit atom_waiting = 1'b0;
  logic [63:0] atom_held_data = '0;
  logic atom_held_last = 1'b0;
  bit pilot_waiting = 1'b0;
  logic [127:0] pilot_held_data = '0;
  logic pilot_held_last = 1'b0;

  longint atom_records_moved = 0;
  bit core_was_held = 1'b1;
  bit ready_after_reset = 1'b0;
  int ready_wait = 0;

  task automatic core_monitor();
    forever begin
      @(negedge core_clk);
      #(period_ns / 4.0);
      core_cycle++;
      if (checks_armed) begin
        if (core_held()) begin
          if (pilot_tready !== 1'b0) fail("pilot_tready is high while the core is in reset");
          if (atom_tvalid !== 1'b0) fail("atom_tvalid is high while the core is in reset");

          // The reset has just taken effect
          if (!core_was_held) begin
            drop_expected_grids();
            abort_due = 1'b1;
          end
          core_was_held = 1'b1;
          atom_waiting = 1'b0;
          pilot_waiting = 1'b0;
        end else begin
          if ($isunknown(pilot_tready)) fail("pilot_tready is unknown");
          if ($isunknown(atom_tvalid)) fail("atom_tvalid is unknown");

          // The intake is empty and discarding when the reset ends, so it must take beats at once
          if (core_was_held) begin
            ready_after_reset = scan_mode === 1'b0;
            ready_wait = 0;
          end
          core_was_held = 1'b0;
          if (ready_after_reset) begin
            if (pilot_tready === 1'b1) begin
              if (ready_wait > 0)
                fail($sformatf("pilot_tready rose %0d core_clk cycles after the core reset ended, expected in the first",
                               ready_wait));
              ready_after_reset = 1'b0;
            end else if (ready_wait == 100) begin
              fail("pilot_tready still low 100 cycles after the core reset ended");
              ready_after_reset = 1'b0;
            end
            ready_wait++;
          end

          // Check the atom stream rules
          if (atom_tvalid === 1'b1) begin
            if ($isunknown({atom_tdata, atom_tlast})) fail("atom_tdata or atom_tlast is unknown");
            if (atom_tdata[63:47] !== 17'd0) fail($sformatf("atom_tdata bits 63:47 are %h", atom_tdata[63:47]));
            if (atom_tdata[46] === 1'b1 && (atom_tdata !== ABORT_RECORD || atom_tlast !== 1'b1))
              fail($sformatf("abort record %h with atom_tlast %b has other bits set", atom_tdata, atom_tlast));
            if (atom_tdata[45] === 1'b1 && atom_tdata !== EMPTY_RECORD)
              fail($sformatf("empty record %h has other bits set", atom_tdata));
          end
          if (atom_waiting) begin
            if (atom_tvalid !== 1'b1) fail("atom_tvalid fell before the record moved");
            else if (atom_tdata !== atom_held_data || atom_tlast !== atom_held_last)
              fail("atom_tdata changed before the record moved");
          end
          atom_waiting = atom_tvalid === 1'b1 && atom_tready !== 1'b1;
          atom_held_data = atom_tdata;
          atom_held_last = atom_tlast;

          // Check the bench's own pilot stream; the bench withdraws its beat when it asserts the reset pin
          if (core_rst_n !== 1'b1) pilot_waiting = 1'b0;
          if (pilot_waiting && (pilot_tvalid !== 1'b1 || pilot_tdata !== pilot_held_data || pilot_tlast !== pilot_held_last))
            fail("bench changed a pilot beat before it moved");
          pilot_waiting = pilot_tvalid === 1'b1 && pilot_tready !== 1'b1;
          pilot_held_data = pilot_tdata;
          pilot_held_last = pilot_tlast;

          // Count beats and collect records
          if (pilot_tvalid === 1'b1 && pilot_tready === 1'b1) pilot_beats_moved++;
          if (atom_tvalid === 1'b1 && atom_tready === 1'b1) begin
            atom_records_moved++;
            take_record(atom_tdata, atom_tlast);
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring monitor

  logic ring_in_valid_seen = 1'b0;
  logic ring_in_start_seen = 1'b0;
  logic [15:0] ring_in_data_seen = '0;
  bit ring_replace_next = 1'b0;
  bit ring_was_in_reset = 1'b1;
  logic [15:0] ring_out_header = '0;
  bit ring_out_in_read = 1'b0;
  logic [23:0] ring_responses [$];
  longint ring_valid_outputs = 0;

  // Expected output for a header that arrives at the node
  function automatic logic [15:0] forwarded_header(logic [15:0] header);
    if (header[15]) return header;
    if (header[11:8] != 4'd0) return {header[15:12], header[11:8] - 4'd1, header[7:0]};
    return header | 16'h8000;
  endfunction

  function automatic bit addressed_and_valid(logic [15:0] header);
    if (header[15] || header[11:8] != 4'd0) return 1'b0;
    if (header[14:12] == CMD_WRITE || header[14:12] == CMD_READ) return 1'b1;
    return header[14:12] == CMD_KERNEL && int'(header[7:0]) < KERNEL_WORDS;
  endfunction

  task automatic ring_monitor();
    logic [15:0] wanted;
    forever begin
      @(negedge ring_clk);
      #(RING_PERIOD_NS / 4.0);
      if (checks_armed) begin
        if (ring_held()) begin
          if (ring_out_valid !== 1'b0) fail("ring_out_valid is high while the ring is in reset");
          ring_was_in_reset = 1'b1;
          ring_replace_next = 1'b0;
          ring_out_in_read = 1'b0;
        end else begin
          if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
          if (ring_out_valid === 1'b1 && $isunknown({ring_out_start, ring_out_data}))
            fail("ring_out_start or ring_out_data is unknown");

          // Compare with the flit that went in one cycle earlier
          if (!ring_was_in_reset) begin
            if (ring_out_valid !== ring_in_valid_seen) begin
              fail($sformatf("ring_out_valid is %b, one cycle after ring_in_valid %b", ring_out_valid, ring_in_valid_seen));
            end else if (ring_in_valid_seen) begin
              if (ring_out_start !== ring_in_start_seen) begin
                fail("ring_out_start differs from the flit that went in");
              end else if (ring_in_start_seen) begin
                wanted = forwarded_header(ring_in_data_seen);
                if (addressed_and_valid(ring_in_data_seen) || ring_in_data_seen[15] || ring_in_data_seen[11:8] != 0) begin
                  if (ring_out_data !== wanted)
                    fail($sformatf("ring header %h left as %h, expected %h", ring_in_data_seen, ring_out_data, wanted));
                end else if (ring_out_data[14:0] !== ring_in_data_seen[14:0]) begin
                  fail($sformatf("ring header %h left as %h", ring_in_data_seen, ring_out_data));
                end
              end else if (!ring_replace_next && ring_out_data !== ring_in_data_seen) begin
                fail($sformatf("ring data flit %h left as %h", ring_in_data_seen, ring_out_data));
              end
            end
          end
          ring_replace_next = ring_in_valid_seen === 1'b1 && ring_in_start_seen === 1'b1 && ring_in_data_seen[15] == 1'b0
                              && ring_in_data_seen[11:8] == 4'd0 && ring_in_data_seen[14:12] == CMD_READ;
          ring_was_in_reset = 1'b0;

          // Collect read responses
          if (ring_out_valid === 1'b1) begin
            ring_valid_outputs++;
            if (ring_out_start === 1'b1) begin
              ring_out_header = ring_out_data;
              ring_out_in_read = ring_out_data[15] && ring_out_data[14:12] == CMD_READ;
            end else if (ring_out_in_read) begin
              ring_responses.push_back({ring_out_header[7:0], ring_out_data});
              ring_out_in_read = 1'b0;
            end
          end else begin
            ring_out_in_read = 1'b0;
          end
        end
      end
      ring_in_valid_seen = ring_in_valid;
      ring_in_start_seen = ring_in_start;
      ring_in_data_seen = ring_in_data;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring master

  bit ring_busy = 1'b0;
  int ring_owner_epoch = 0;
  logic [15:0] flits [0:15];

  function automatic logic [15:0] header(logic [2:0] command, logic [7:0] address, logic [3:0] hops = 4'd0);
    return {1'b0, command, hops, address};
  endfunction

  // Take the ring and stand at a falling edge
  task automatic ring_acquire();
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1'b1;
    ring_owner_epoch = ring_reset_count;
    @(negedge ring_clk);
  endtask

  task automatic ring_release();
    ring_busy = 1'b0;
  endtask

  // Present one flit for the next rising edge
  // A ring reset ends the owner's packet, so the rest of it goes out as idle flits.
  task automatic ring_flit(bit valid, bit start, logic [15:0] data);
    bit cut;
    cut = ring_reset_count != ring_owner_epoch || ring_rst_n !== 1'b1;
    ring_in_valid = valid && !cut;
    ring_in_start = start && !cut;
    ring_in_data = data;
    @(negedge ring_clk);
  endtask

  // Idle flits carry random data to show that it is ignored
  task automatic ring_idle(int cycles);
    repeat (cycles) ring_flit(1'b0, 1'b0, 16'($urandom));
  endtask

  // Send flits back to back, a header every packet_length flits
  task automatic ring_send(int length, int packet_length = 16);
    for (int i = 0; i < length; i++) ring_flit(1'b1, i % packet_length == 0, flits[i]);
  endtask

  task automatic reg_write(logic [7:0] address, logic [15:0] value);
    ring_acquire();
    flits[0] = header(CMD_WRITE, address);
    flits[1] = value;
    ring_send(2);
    ring_idle(1);
    ring_release();
  endtask

  // Fetch the data flit that the node filled in
  task automatic take_response(logic [7:0] address, output logic [15:0] value);
    logic [23:0] response;
    int waited;
    waited = 0;
    while (ring_responses.size() == 0 && waited < 8 && ring_reset_count == ring_owner_epoch) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_responses.size() == 0) begin
      if (ring_reset_count == ring_owner_epoch) fail($sformatf("no answer to a read of register %h", address));
      value = 'x;
      return;
    end
    response = ring_responses.pop_front();
    if (response[23:16] !== address) fail($sformatf("read of register %h answered for %h", address, response[23:16]));
    value = response[15:0];
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] value);
    ring_acquire();
    ring_responses.delete();
    flits[0] = header(CMD_READ, address);
    flits[1] = 16'($urandom);
    ring_send(2);
    ring_idle(1);
    take_response(address, value);
    ring_release();
  endtask

  task automatic check_reg(logic [7:0] address, logic [15:0] wanted, string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== wanted) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
  endtask

  // Read a _LO register, then its _HI half
  task automatic reg_read32(logic [7:0] address, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    reg_read(address, low);
    reg_read(address + 8'd1, high);
    value = {high, low};
  endtask

  task automatic kernel_write(logic [7:0] address, logic [127:0] word);
    ring_acquire();
    flits[0] = header(CMD_KERNEL, address);
    for (int i = 0; i < 8; i++) flits[i + 1] = word[16*i +: 16];
    ring_send(9);
    ring_idle(KERNEL_PACKET_SPACING - 9);
    ring_release();
  endtask

  task automatic load_kernel_table();
    logic [15:0] value;
    note("loading the kernel table");
    for (int word = 0; word < KERNEL_WORDS; word++) kernel_write(8'(word), kernel_words[word]);
    reg_read(REG_ERROR, value);
    if (value !== 16'h0000) fail($sformatf("ERROR reads %h after the kernel table load", value));
  endtask

  task automatic settle_status();
    repeat (STATUS_LAG_RING_CYCLES) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration

  int committed_count = -1;
  logic [31:0] committed_threshold = '0;

  task automatic write_config(int count, logic [31:0] threshold);
    reg_write(REG_ATOM_COUNT, 16'(count));
    reg_write(REG_THRESH_LO, threshold[15:0]);
    reg_write(REG_THRESH_HI, threshold[31:16]);
  endtask

  // Commit a set while the core is idle
  task automatic set_config(int count, logic [31:0] threshold);
    write_config(count, threshold);
    reg_write(REG_COMMIT, 16'h0001);
    committed_count = count;
    committed_threshold = threshold;
    repeat (4) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Pilot stream

  int pilot_gap_percent = 0;
  bit pilot_strict = 1'b0;

  // Offer one beat at a falling edge and wait until it moves
  task automatic pilot_beat(logic [127:0] data, bit last, output bit moved);
    int epoch;
    longint moved_so_far;
    int waited;
    epoch = core_reset_count;
    moved = 1'b0;
    waited = 0;
    pilot_tvalid = 1'b1;
    pilot_tdata = data;
    pilot_tlast = last;
    forever begin
      moved_so_far = pilot_beats_moved;
      @(negedge core_clk);
      if (pilot_beats_moved != moved_so_far) begin
        moved = 1'b1;
        break;
      end
      if (core_reset_count != epoch) break;
      waited++;
    end
    if (pilot_strict && waited > 0) fail($sformatf("pilot beat waited %0d cycles with no grid in the buffer", waited));
    pilot_tvalid = 1'b0;
    pilot_tdata = {4{32'($urandom)}};
    pilot_tlast = 1'($urandom);
  endtask

  // Send beats 0 to beats-1 of a slot, with tlast on last_beat
  task automatic send_beats(int slot, int beats, int last_beat, output bit complete);
    int epoch;
    bit moved;
    epoch = core_reset_count;
    complete = 1'b0;
    @(negedge core_clk);
    for (int beat = 0; beat < beats; beat++) begin
      if (core_reset_count != epoch) return;
      pilot_beat(pilot_mem[slot*GRID_BEATS + beat % GRID_BEATS], beat == last_beat, moved);
      if (!moved) return;
      if (pilot_gap_percent > 0 && $urandom_range(99) < pilot_gap_percent)
        repeat ($urandom_range(8, 1)) @(negedge core_clk);
    end
    complete = 1'b1;
  endtask

  task automatic send_grid(int slot);
    bit complete;
    send_beats(slot, GRID_BEATS, GRID_BEATS - 1, complete);
  endtask

  // One beat with tlast ends the discarding after a core reset
  task automatic send_sync_beat();
    bit moved;
    @(negedge core_clk);
    pilot_beat({4{32'($urandom)}}, 1'b1, moved);
    if (!moved) fail("the synchronizing beat did not move");
  endtask

  // ---------------------------------------------------------------------------
  // Atom stream ready

  int atom_ready_mode = 0;

  // Modes: 0 ready, 1 random, 2 stalled, 3 driven by the test.
  // Random mode changes its pattern every few thousand cycles: fast toggling, short stalls, long stalls
  task automatic atom_ready_driver();
    int run;
    int style_cycles;
    int style;
    bit level;
    run = 0;
    style = 0;
    style_cycles = 0;
    level = 1'b1;
    forever begin
      @(negedge core_clk);
      if (atom_ready_mode == 0) begin
        atom_tready = 1'b1;
      end else if (atom_ready_mode == 2) begin
        atom_tready = 1'b0;
      end else if (atom_ready_mode == 3) begin
        // the test drives atom_tready itself
      end else begin
        if (style_cycles == 0) begin
          style = $urandom_range(2);
          style_cycles = $urandom_range(6000, 2000);
        end
        style_cycles--;
        if (run == 0) begin
          level = !level;
          case (style)
            0: run = $urandom_range(3, 1);
            1: run = level ? $urandom_range(20, 1) : $urandom_range(200, 1);
            default: run = level ? $urandom_range(500, 50) : $urandom_range(4000, 500);
          endcase
        end
        run--;
        atom_tready = level;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Wait for a point in the first half of a core cycle
  task automatic core_early_point();
    @(posedge core_clk);
    #(period_ns * (0.1 + 0.3 * $urandom_range(1000) / 1000.0));
  endtask

  task automatic ring_early_point();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.1 + 0.3 * $urandom_range(1000) / 1000.0));
  endtask

  // Lower a reset pin and leave the streams as they are
  function automatic void lower_core_pin();
    core_rst_n = 1'b0;
    core_reset_count++;
  endfunction

  function automatic void lower_ring_pin();
    ring_rst_n = 1'b0;
    ring_reset_count++;
    committed_count = 12;
    committed_threshold = '0;
  endfunction

  task automatic assert_core_reset();
    lower_core_pin();
    pilot_tvalid = 1'b0;
    atom_ready_mode = 2;
    atom_tready = 1'b0;
  endtask

  // The ring's registers return to their reset values
  task automatic assert_ring_reset();
    lower_ring_pin();
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
  endtask

  // Release at a falling edge once the reset has been low for length_ns
  task automatic release_core_reset(real asserted_at, real length_ns = RESET_NS);
    if ($realtime - asserted_at < length_ns) #(length_ns - ($realtime - asserted_at));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    atom_ready_mode = 0;
    atom_tready = 1'b1;
  endtask

  task automatic release_ring_reset(real asserted_at);
    if ($realtime - asserted_at < RESET_NS) #(RESET_NS - ($realtime - asserted_at));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Core reset of the minimum length, then a beat and atom_tready in the first cycle after it
  task automatic pulse_core_reset();
    real start;
    core_early_point();
    start = $realtime;
    assert_core_reset();
    release_core_reset(start);
    pilot_beat({4{32'($urandom)}}, 1'b1, sync_moved);
    if (!sync_moved) fail("the synchronizing beat after the core reset did not move");
  endtask

  // Ring reset of the minimum length, then the stated idle cycles; the caller holds the ring
  task automatic pulse_ring_reset();
    real start;
    ring_early_point();
    start = $realtime;
    assert_ring_reset();
    release_ring_reset(start);
    ring_owner_epoch = ring_reset_count;
    ring_idle(RING_IDLE_AFTER_RESET);
  endtask

  // Ring reset that cuts whatever the ring carries, then the stated idle cycles; leaves the ring held
  task automatic ring_reset_in_traffic();
    real start;
    ring_early_point();
    start = $realtime;
    assert_ring_reset();
    ring_acquire();
    release_ring_reset(start);
    ring_idle(RING_IDLE_AFTER_RESET);
  endtask

  // Send a packet whose flits keep coming while the ring reset pin falls, so that the reset takes
  // effect after flit cut - 1 has gone in. The caller holds the ring at a falling edge.
  task automatic send_cut_packet(int length, int cut);
    real start;
    for (int slot = -3; slot <= cut; slot++) begin
      ring_in_valid = slot >= 0 && slot < length;
      ring_in_start = slot == 0;
      ring_in_data = (slot >= 0 && slot < length) ? flits[slot] : 16'($urandom);

      // Lower the pin after the edge that takes flit cut - 3, so the third edge after it takes flit cut
      if (slot == cut - 3) begin
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.2);
        lower_ring_pin();
        start = $realtime;
      end
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    release_ring_reset(start);
    ring_owner_epoch = ring_reset_count;
    ring_idle(RING_IDLE_AFTER_RESET);
  endtask

  // Read one register in the first cycle that the ring allows; the caller holds the ring
  task automatic first_read(logic [7:0] address, logic [15:0] wanted, string what);
    logic [15:0] value;
    ring_responses.delete();
    flits[0] = header(CMD_READ, address);
    flits[1] = 16'($urandom);
    ring_send(2);
    ring_idle(1);
    take_response(address, value);
    if (value !== wanted) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
  endtask

  // Read two registers in turn, back to back with no idle flit, and check every answer
  task automatic read_burst(logic [7:0] first, logic [7:0] second, int reads, logic [15:0] wanted, string what);
    logic [15:0] value;
    logic [7:0] address;
    ring_acquire();
    ring_responses.delete();
    for (int i = 0; i < reads; i++) begin
      ring_flit(1'b1, 1'b1, header(CMD_READ, i % 2 == 0 ? first : second));
      ring_flit(1'b1, 1'b0, 16'($urandom));
    end
    ring_idle(1);
    for (int i = 0; i < reads; i++) begin
      address = i % 2 == 0 ? first : second;
      take_response(address, value);
      if (value !== wanted)
        fail($sformatf("%s: read %0d of register %h gave %h, expected %h", what, i, address, value, wanted));
    end
    ring_release();
  endtask

  // Core reset of the minimum length that sets scan_mode while the pin is low
  task automatic core_reset_to_mode(bit mode);
    real start;
    int waited;
    core_early_point();
    start = $realtime;
    assert_core_reset();
    repeat (4) @(negedge core_clk);
    scan_mode = mode;
    release_core_reset(start);
    waited = 0;
    while (pilot_tready !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (pilot_tready !== 1'b1)
      abort_run($sformatf("pilot_tready still low 100 cycles after a core reset with scan_mode %0d", mode));
    send_sync_beat();
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up

  int lane_count = 0;
  logic [31:0] last_lane_points = '0;
  logic [31:0] last_issue_cycles = '0;

  task automatic bring_up(bit load_table = 1'b1);
    logic [15:0] lanes;
    // Hold both resets, then judge outputs only once they have acted
    #(2.0 * RESET_NS);
    checks_armed = 1'b1;
    #(RESET_NS);
    fork
      begin
        ring_acquire();
        ring_rst_n = 1'b1;
        ring_idle(RING_IDLE_AFTER_RESET);
        first_read(REG_CTRL, 16'h0000, "first header after the ring reset");
        ring_release();
        reg_read(REG_LANES, lanes);
        lane_count = int'(lanes);
      end
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        pilot_beat({4{32'($urandom)}}, 1'b1, sync_moved);
        if (!sync_moved) fail("the first synchronizing beat did not move");
      end
    join
    if (load_table) load_kernel_table();
  endtask

  task automatic enable_core();
    reg_write(REG_CTRL, 16'h0001);
  endtask

  // Status of the last grid: STATUS bits 7:4 atoms, bits 3:2 stop reason
  // LANE_POINTS follows from the atoms taken and the stop reason: eleven transform passes, one
  // correlation sweep an atom (one more before a failed pivot) and k + 1 update sweeps after atom k
  // unless the count was reached.
  task automatic check_grid_status(int atoms, int stop, string what);
    logic [15:0] status;
    logic [31:0] lane_points;
    logic [31:0] issue_cycles;
    int passes;
    settle_status();
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0) fail({what, ": STATUS shows the core in reset"});
    if (status[7:4] !== 4'(atoms)) fail($sformatf("%s: STATUS atoms %0d, expected %0d", what, status[7:4], atoms));
    if (stop >= 0 && status[3:2] !== 2'(stop))
      fail($sformatf("%s: STATUS stop reason %0d, expected %0d", what, status[3:2], stop));
    reg_read32(REG_LANE_POINTS_LO, lane_points);
    reg_read32(REG_ISSUE_CYCLES_LO, issue_cycles);
    last_lane_points = lane_points;
    last_issue_cycles = issue_cycles;
    if (issue_cycles < lane_points)
      fail($sformatf("%s: ISSUE_CYCLES %0d is below LANE_POINTS %0d", what, issue_cycles, lane_points));
    if (stop < 0 || lane_count == 0) return;
    passes = 11 + atoms + (stop == 0 ? atoms * (atoms - 1) / 2 : atoms * (atoms + 1) / 2) + (stop == 3 ? 1 : 0);
    if (lane_points !== 32'(passes * 2048 / lane_count))
      fail($sformatf("%s: LANE_POINTS %0d, expected %0d for %0d passes and sweeps", what, lane_points,
                     passes * 2048 / lane_count, passes));
  endtask

  // Run grids in order, back to back while the set stays the same
  int sequence_slot [$];
  int sequence_count [$];
  logic [31:0] sequence_threshold [$];
  int sequence_expect [$];

  task automatic queue_grid(int slot, int count = -1, longint threshold = -1, int expectation = -2);
    sequence_slot.push_back(slot);
    sequence_count.push_back(count < 0 ? config_count[slot] : count);
    sequence_threshold.push_back(threshold < 0 ? config_threshold[slot] : threshold[31:0]);
    sequence_expect.push_back(expectation == -2 ? slot : expectation);
  endtask

  task automatic run_sequence();
    while (sequence_slot.size() > 0) begin
      int slot;
      int count;
      logic [31:0] threshold;
      slot = sequence_slot.pop_front();
      count = sequence_count.pop_front();
      threshold = sequence_threshold.pop_front();
      if (count != committed_count || threshold !== committed_threshold) begin
        wait_grids_done();
        set_config(count, threshold);
      end
      note($sformatf("grid %s (count %0d, threshold %0d)", slot_name[slot], count, threshold));
      expect_grid(sequence_expect.pop_front());
      send_grid(slot);
    end
    wait_grids_done();
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int workload;
    int randoms [3];
    int workload_grids;
    logic [31:0] grid_cycles;
    logic [15:0] value;
    longint longest;
    real efficiency;
    real lowest_efficiency;

    workload = load_case("workload");
    randoms[0] = load_case("random_a");
    randoms[1] = load_case("random_b");
    randoms[2] = load_case("random_c");
    workload_grids = 2;
    void'($value$plusargs("workload_grids=%d", workload_grids));
    bring_up();
    enable_core();
    longest = 0;
    lowest_efficiency = 1000.0;

    // Workload grids back to back, then the random grids under their own set
    for (int i = 0; i < workload_grids; i++) queue_grid(workload);
    foreach (randoms[i]) queue_grid(randoms[i]);
    fork
      run_sequence();
      begin
        for (int i = 0; i < workload_grids + 3; i++) begin
          int slot;
          slot = i < workload_grids ? workload : randoms[i - workload_grids];
          wait (grids_checked > i);
          check_grid_status(expected_count[slot], config_stop[slot], slot_name[slot]);
          if (i < workload_grids) begin
            reg_read32(REG_GRID_CYCLES_LO, grid_cycles);
            efficiency = last_issue_cycles == 0 ? 0.0 : 100.0 * last_lane_points / last_issue_cycles;
            note($sformatf("workload grid %0d: grid_cycles %0d, issue_cycles %0d, lane_points %0d", i,
                           grid_cycles, last_issue_cycles, last_lane_points));
            if (longint'(grid_cycles) > longest) longest = longint'(grid_cycles);
            if (efficiency < lowest_efficiency) lowest_efficiency = efficiency;
          end
        end
      end
    join

    // Counters over the run
    reg_read(REG_GRIDS_DONE, value);
    if (value !== 16'(workload_grids + 3)) fail($sformatf("GRIDS_DONE reads %0d, expected %0d", value, workload_grids + 3));
    reg_read(REG_BANK_CONFLICTS, value);
    $display("FIGURE grid_cycles %0d", longest);
    $display("FIGURE pass_efficiency_pct %0.2f", lowest_efficiency);
    $display("FIGURE bank_conflicts %0d", value);
  endtask

  task automatic test_paths();
    string names [8];
    int slot;
    names = '{"single_1_1", "single_3_37", "angle_5_47", "angle_31_47", "close_paths", "near_paths",
              "strong_pair_a", "strong_pair_b"};
    foreach (names[i]) void'(load_case(names[i]));
    bring_up();
    enable_core();
    for (slot = 0; slot < 8; slot++) begin
      queue_grid(slot);
      run_sequence();
      check_grid_status(expected_count[slot], config_stop[slot], slot_name[slot]);
    end
  endtask

  task automatic test_stops();
    int threshold_case;
    int zero_case;
    int single_case;
    threshold_case = load_case("threshold_stop");
    zero_case = load_case("all_zero");
    single_case = load_case("single_3_37");
    bring_up();
    enable_core();

    // Threshold stop after a few atoms
    queue_grid(threshold_case);
    run_sequence();
    check_grid_status(expected_count[threshold_case], 1, "threshold_stop");

    // All-zero grid gives one empty record
    queue_grid(zero_case, -1, -1, EXPECT_EMPTY);
    run_sequence();
    check_grid_status(0, 1, "all_zero");

    // Count of 1 keeps the first atom's gain, since its refit does not change
    if (expected_count[single_case] != 1) fail("single_3_37 must hold exactly one record for the count-1 run");
    queue_grid(single_case, 1);
    run_sequence();
    check_grid_status(1, 0, "single_3_37 at count 1");
  endtask

  task automatic test_backpressure();
    int first;
    int second;
    logic [15:0] dropped_before;
    logic [15:0] value;
    logic [15:0] held_high;
    logic [31:0] stalled_cycles;
    logic [31:0] grid_cycles;
    longint beats_before;
    first = load_case("single_1_1");
    second = load_case("single_3_37");
    bring_up();
    enable_core();
    settle_status();
    reg_read(REG_FRAMES_DROPPED, dropped_before);
    beats_before = pilot_beats_moved;

    // Random gaps on both streams
    note("random atom_tready and pilot gaps");
    pilot_gap_percent = 30;
    atom_ready_mode = 1;
    for (int i = 0; i < 8; i++) queue_grid(i % 2 == 0 ? first : second);
    run_sequence();
    atom_ready_mode = 0;
    pilot_gap_percent = 0;
    if (pilot_beats_moved - beats_before != 8 * GRID_BEATS)
      fail($sformatf("%0d pilot beats moved, expected %0d", pilot_beats_moved - beats_before, 8 * GRID_BEATS));
    settle_status();
    reg_read(REG_FRAMES_DROPPED, value);
    if (value !== dropped_before) fail($sformatf("FRAMES_DROPPED went from %0d to %0d", dropped_before, value));
    reg_read(REG_GRIDS_DONE, value);
    if (value !== 16'd8) fail($sformatf("GRIDS_DONE reads %0d, expected 8", value));

    // One grid's records stalled in a list must not stop the next grid, so three grids go in
    note("three grids behind a stalled atom stream");
    atom_ready_mode = 2;
    beats_before = pilot_beats_moved;
    fork
      for (int i = 0; i < 3; i++) begin
        expect_grid(i % 2 == 0 ? first : second);
        send_grid(i % 2 == 0 ? first : second);
      end
    join_none
    for (int i = 0; i < 30000 && pilot_beats_moved - beats_before < 3 * GRID_BEATS; i++) @(negedge core_clk);
    if (pilot_beats_moved - beats_before < 3 * GRID_BEATS)
      abort_run($sformatf("only %0d beats of three grids moved while atom_tready was low", pilot_beats_moved - beats_before));
    atom_ready_mode = 0;
    wait_grids_done();

    // A grid held behind a stalled atom stream counts past 65,535 cycles
    note("grid held behind a stalled atom stream");
    atom_ready_mode = 2;
    expect_grid(first);
    send_grid(first);
    repeat (70000) @(negedge core_clk);
    atom_ready_mode = 0;
    wait_grids_done();
    settle_status();
    reg_read32(REG_GRID_CYCLES_LO, stalled_cycles);
    if (stalled_cycles < 65536) fail($sformatf("GRID_CYCLES reads %0d after a stall of 70000 cycles", stalled_cycles));

    // GRID_CYCLES_HI returns the half held by the last _LO read, even after the next grid
    reg_read(REG_GRID_CYCLES_LO, value);
    queue_grid(second);
    run_sequence();
    settle_status();
    reg_read(REG_GRID_CYCLES_HI, held_high);
    if (held_high !== stalled_cycles[31:16])
      fail($sformatf("GRID_CYCLES_HI reads %h, expected the held %h", held_high, stalled_cycles[31:16]));
    reg_read32(REG_GRID_CYCLES_LO, grid_cycles);
    if (grid_cycles >= stalled_cycles) fail($sformatf("GRID_CYCLES reads %0d after an unstalled grid", grid_cycles));
    note($sformatf("GRID_CYCLES %0d stalled, %0d unstalled", stalled_cycles, grid_cycles));
  endtask

  // Reading of the framing rules used below: a dropped grid and a discarded run count once each
  task automatic check_frames_dropped(int wanted, string what);
    logic [15:0] value;
    settle_status();
    reg_read(REG_FRAMES_DROPPED, value);
    if (value !== 16'(wanted)) fail($sformatf("%s: FRAMES_DROPPED reads %0d, expected %0d", what, value, wanted));
    else note($sformatf("%s: FRAMES_DROPPED %0d", what, value));
  endtask

  task automatic test_framing();
    int slot;
    int dropped;
    bit complete;
    bit moved;
    logic [15:0] value;
    slot = load_case("single_1_1");
    bring_up();
    enable_core();
    set_config(config_count[slot], config_threshold[slot]);

    // One discarded run after the reset at bring-up
    dropped = 1;
    check_frames_dropped(dropped, "after bring-up");

    // Early tlast on beat 300 ends a short grid
    note("tlast early on beat 300");
    pilot_strict = 1'b1;
    send_beats(slot, 301, 300, complete);
    dropped++;
    check_frames_dropped(dropped, "early tlast");
    send_sync_beat();
    dropped++;
    check_frames_dropped(dropped, "early tlast and a lone tlast beat");
    pilot_strict = 1'b0;
    queue_grid(slot);
    run_sequence();

    // Early tlast with a whole grid straight after it and no lone beat between: only the short grid is lost
    note("tlast early on beat 300, then a whole grid at once");
    pilot_strict = 1'b1;
    expect_grid(slot);
    @(negedge core_clk);
    for (int beat = 0; beat < 301 + GRID_BEATS; beat++) begin
      int source;
      source = beat < 301 ? beat : beat - 301;
      pilot_beat(pilot_mem[slot*GRID_BEATS + source], beat == 300 || beat == 300 + GRID_BEATS, moved);
    end
    pilot_strict = 1'b0;
    dropped++;
    wait_grids_done();
    check_frames_dropped(dropped, "early tlast followed at once by a whole grid");

    // Late tlast on beat 600 drops the grid and a discarded run
    note("tlast late on beat 600");
    pilot_strict = 1'b1;
    send_beats(slot, 601, 600, complete);
    dropped += 2;
    check_frames_dropped(dropped, "late tlast");
    send_sync_beat();
    dropped++;
    pilot_strict = 1'b0;
    queue_grid(slot);
    run_sequence();
    check_frames_dropped(dropped, "late tlast, lone tlast beat and a whole grid");

    // Missing tlast drops the grid, and the next tlast ends the discarded run
    note("tlast missing on beat 511");
    pilot_strict = 1'b1;
    send_beats(slot, GRID_BEATS, -1, complete);
    send_sync_beat();
    dropped += 2;
    pilot_strict = 1'b0;
    queue_grid(slot);
    run_sequence();
    check_frames_dropped(dropped, "missing tlast");

    // Core reset on beat 200 clears the counter and starts a discarded run
    note("core reset on beat 200");
    fork
      send_beats(slot, 300, 299, complete);
      begin
        while (pilot_tvalid !== 1'b1) @(negedge core_clk);
        repeat (200) @(negedge core_clk);
        pulse_core_reset();
      end
    join
    if (complete) fail("the grid cut by the core reset was sent whole");
    dropped = 1;
    queue_grid(slot);
    run_sequence();
    check_frames_dropped(dropped, "core reset");
    reg_read(REG_GRIDS_DONE, value);
    if (value !== 16'd1) fail($sformatf("GRIDS_DONE reads %0d after the core reset and one grid", value));
  endtask

  // Send raw flits and check that the packet is refused with ERROR bit 1
  task automatic send_refused(int length, string what);
    logic [15:0] value;
    ring_acquire();
    ring_send(length);
    ring_idle(2);
    ring_release();
    reg_read(REG_ERROR, value);
    if (value !== 16'h0002) fail($sformatf("%s: ERROR reads %h, expected 0002", what, value));
    reg_write(REG_ERROR, 16'h0002);
    check_reg(REG_ERROR, 16'h0000, {what, ", after clearing"});
  endtask

  task automatic test_ring();
    int slot;
    logic [15:0] value;
    logic [15:0] lanes;
    logic [127:0] garbage;
    logic [7:0] burst [5];
    logic [15:0] burst_value [5];
    bit reads_done;
    int zero_slot;
    int workload_slot;
    slot = load_case("single_1_1");
    zero_slot = load_case("all_zero");
    workload_slot = load_case("workload");
    bring_up(1'b0);

    // Reset values and unlisted registers
    check_reg(REG_ATOM_COUNT, 16'd12, "reset value");
    check_reg(REG_THRESH_LO, 16'h0000, "reset value");
    check_reg(REG_THRESH_HI, 16'h0000, "reset value");
    check_reg(REG_ERROR, 16'h0000, "reset value");
    settle_status();
    reg_read(REG_STATUS, value);
    if (value[7:0] !== 8'h00) fail($sformatf("STATUS reads %h with the core idle after reset", value));
    check_reg(REG_GRIDS_DONE, 16'h0000, "after reset");
    check_reg(8'h06, 16'h0000, "unlisted register");
    check_reg(8'h0f, 16'h0000, "unlisted register");
    check_reg(8'h1b, 16'h0000, "unlisted register");
    check_reg(8'h80, 16'h0000, "unlisted register");
    check_reg(8'hff, 16'h0000, "unlisted register");
    reg_read(REG_LANES, lanes);
    if (lanes !== 16'd8 && lanes !== 16'd4) fail($sformatf("LANES reads %0d", lanes));
    note($sformatf("LANES %0d", lanes));
    load_kernel_table();

    // Writes and read-back
    note("register writes");
    reg_write(REG_ATOM_COUNT, 16'd7);
    reg_write(REG_THRESH_LO, 16'ha5c3);
    reg_write(REG_THRESH_HI, 16'h3c5a);
    reg_write(REG_CTRL, 16'h0001);
    check_reg(REG_ATOM_COUNT, 16'd7, "write");
    check_reg(REG_THRESH_LO, 16'ha5c3, "write");
    check_reg(REG_THRESH_HI, 16'h3c5a, "write");
    check_reg(REG_CTRL, 16'h0001, "write");
    reg_write(REG_CTRL, 16'h0000);
    check_reg(REG_CTRL, 16'h0000, "write");

    // Back-to-back reads with no idle flit between packets
    note("back-to-back reads");
    burst = '{REG_THRESH_HI, REG_ATOM_COUNT, REG_THRESH_LO, REG_THRESH_HI, REG_CTRL};
    burst_value = '{16'h3c5a, 16'd7, 16'ha5c3, 16'h3c5a, 16'h0000};
    ring_acquire();
    ring_responses.delete();
    for (int i = 0; i < 5; i++) begin
      flits[2*i] = header(CMD_READ, burst[i]);
      flits[2*i + 1] = 16'($urandom);
    end
    ring_send(10, 2);
    ring_idle(1);
    for (int i = 0; i < 5; i++) begin
      take_response(burst[i], value);
      if (value !== burst_value[i]) fail($sformatf("read %0d of the burst gave %h, expected %h", i, value, burst_value[i]));
    end
    ring_release();

    // Headers for other nodes and headers already served pass untouched
    note("hop counts and served headers");
    for (int hops = 1; hops < 16; hops++) begin
      ring_acquire();
      flits[0] = header(CMD_WRITE, REG_THRESH_LO, 4'(hops));
      flits[1] = 16'(hops);
      flits[2] = header(CMD_READ, REG_ATOM_COUNT, 4'(hops));
      flits[3] = 16'h1234;
      flits[4] = header(CMD_WRITE, REG_THRESH_HI) | 16'h8000;
      flits[5] = 16'(hops);
      flits[6] = header(CMD_READ, REG_THRESH_HI) | 16'h8000;
      flits[7] = 16'h5678;
      ring_send(8, 2);
      ring_idle(1);
      ring_release();
    end
    check_reg(REG_THRESH_LO, 16'ha5c3, "after packets for other nodes");
    check_reg(REG_THRESH_HI, 16'h3c5a, "after served packets");
    check_reg(REG_ERROR, 16'h0000, "after packets for other nodes");

    // Refused counts keep the shadow and set ERROR bit 0
    note("refused counts");
    for (int i = 0; i < 3; i++) begin
      int count;
      count = i == 0 ? 0 : (i == 1 ? 13 : 15);
      reg_write(REG_ATOM_COUNT, 16'(count));
      check_reg(REG_ATOM_COUNT, 16'd7, $sformatf("after a refused count of %0d", count));
      check_reg(REG_ERROR, 16'h0001, $sformatf("after a refused count of %0d", count));
      reg_write(REG_ERROR, 16'h0000);
      check_reg(REG_ERROR, 16'h0001, "after writing 0 to ERROR");
      reg_write(REG_ERROR, 16'h0001);
      check_reg(REG_ERROR, 16'h0000, "after clearing bit 0");
    end
    reg_write(REG_ATOM_COUNT, 16'd12);
    check_reg(REG_ATOM_COUNT, 16'd12, "count of 12");
    reg_write(REG_ATOM_COUNT, 16'd1);
    check_reg(REG_ATOM_COUNT, 16'd1, "count of 1");
    check_reg(REG_ERROR, 16'h0000, "after counts of 12 and 1");

    // Wrong lengths and unknown commands set ERROR bit 1
    note("malformed packets");
    flits[0] = header(CMD_WRITE, REG_THRESH_LO);
    send_refused(1, "write without data");
    flits[0] = header(CMD_WRITE, REG_THRESH_LO);
    flits[1] = 16'h1111;
    flits[2] = 16'h2222;
    send_refused(3, "write with two data flits");
    check_reg(REG_THRESH_LO, 16'ha5c3, "after malformed writes");
    flits[0] = header(CMD_READ, REG_THRESH_LO);
    send_refused(1, "read without data");
    for (int command = 3; command < 8; command++) begin
      flits[0] = header(3'(command), REG_THRESH_LO);
      flits[1] = 16'h3333;
      send_refused(2, $sformatf("command %0d", command));
    end
    check_reg(REG_THRESH_LO, 16'ha5c3, "after unknown commands");

    // Kernel packets that must not land: short, long and out of range
    flits[0] = header(CMD_KERNEL, 8'd32);
    for (int i = 1; i < 16; i++) flits[i] = 16'($urandom);
    send_refused(8, "kernel write of 8 flits");
    flits[0] = header(CMD_KERNEL, 8'd128);
    send_refused(10, "kernel write of 10 flits");
    flits[0] = header(CMD_KERNEL, 8'd192);
    send_refused(9, "kernel write to word 192");
    flits[0] = header(CMD_KERNEL, 8'd255);
    send_refused(9, "kernel write to word 255");

    // ERROR bits clear one at a time
    note("sticky error bits");
    reg_write(REG_ATOM_COUNT, 16'd0);
    ring_acquire();
    flits[0] = header(CMD_WRITE, REG_CTRL);
    ring_send(1);
    ring_idle(2);
    ring_release();
    check_reg(REG_ERROR, 16'h0003, "bits 0 and 1 set");
    reg_write(REG_ERROR, 16'h0002);
    check_reg(REG_ERROR, 16'h0001, "bit 1 cleared");
    reg_write(REG_ERROR, 16'h0001);
    check_reg(REG_ERROR, 16'h0000, "bit 0 cleared");

    // Packets cut by a ring reset after each flit. A kernel packet cut short carries garbage and
    // must not land. From the ninth flit on, the word may land or not, so it carries the table's
    // own word, and a torn write shows in the grids below. Cuts 10 to 16 end the packet 1 to 7
    // cycles before the reset takes effect, across the time that the write stays in flight.
    note("packets cut by a ring reset");
    for (int packet = 0; packet < 2; packet++) begin
      for (int cut = 1; cut <= (packet == 0 ? 3 : 16); cut++) begin
        logic [7:0] address;
        address = cut % 2 == 1 ? 8'd32 : 8'd128;
        ring_acquire();
        flits[0] = packet == 0 ? header(CMD_WRITE, REG_THRESH_LO) : header(CMD_KERNEL, address);
        for (int i = 1; i < 16; i++) flits[i] = 16'($urandom);
        if (packet == 1 && cut >= 9)
          for (int i = 0; i < 8; i++) flits[i + 1] = kernel_words[address][16*i +: 16];
        send_cut_packet(packet == 0 ? 2 : 9, cut);
        first_read(REG_THRESH_LO, 16'h0000, $sformatf("packet %0d cut after flit %0d", packet, cut));
        ring_release();
        check_reg(REG_ERROR, 16'h0000, $sformatf("packet %0d cut after flit %0d", packet, cut));
        check_reg(REG_CTRL, 16'h0000, $sformatf("packet %0d cut after flit %0d", packet, cut));
      end
    end

    // Refused kernel writes while enabled and while busy
    set_config(config_count[slot], config_threshold[slot]);
    enable_core();
    garbage = {4{32'($urandom)}};
    note("kernel write while enabled");
    kernel_write(8'd32, garbage);
    check_reg(REG_ERROR, 16'h0004, "kernel write while enabled");
    reg_write(REG_ERROR, 16'h0004);
    check_reg(REG_ERROR, 16'h0000, "bit 2 cleared");
    expect_grid(slot);
    send_grid(slot);
    value = '0;
    for (int i = 0; i < 40 && value[1] !== 1'b1; i++) reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1) fail("STATUS never showed the core busy");
    reg_write(REG_CTRL, 16'h0000);
    note("kernel write while the core is busy");
    kernel_write(8'd128, garbage);
    check_reg(REG_ERROR, 16'h0004, "kernel write while busy");
    reg_write(REG_ERROR, 16'h0004);
    wait_grids_done();

    // A grid after the refused and cut writes shows the table intact. It runs with a count of 5,
    // which gives the case's own record because the threshold stops it after one atom.
    enable_core();
    queue_grid(slot, 5);
    run_sequence();
    check_grid_status(expected_count[slot], 1, "count 5");
    settle_status();
    check_reg(REG_GRIDS_DONE, 16'd2, "after two grids");

    // Status reads while the core is held in reset
    note("reads during a core reset");
    reads_done = 1'b0;
    fork
      begin
        real start;
        core_early_point();
        start = $realtime;
        assert_core_reset();
        wait (reads_done);
        release_core_reset(start, 30.0 * RING_PERIOD_NS);
        pilot_beat({4{32'($urandom)}}, 1'b1, sync_moved);
      end
      begin
        #(1.0);
        settle_status();
        check_reg(REG_STATUS, 16'h0001, "core in reset");
        check_reg(REG_GRIDS_DONE, 16'h0000, "core in reset");
        check_reg(REG_GRID_CYCLES_LO, 16'h0000, "core in reset");
        check_reg(REG_GRID_CYCLES_HI, 16'h0000, "core in reset");
        check_reg(REG_ISSUE_CYCLES_LO, 16'h0000, "core in reset");
        check_reg(REG_LANE_POINTS_LO, 16'h0000, "core in reset");
        check_reg(REG_FRAMES_DROPPED, 16'h0000, "core in reset");
        check_reg(REG_CTRL, 16'h0001, "core in reset");
        check_reg(REG_ATOM_COUNT, 16'd5, "core in reset");
        reads_done = 1'b1;

        // The values from before the reset are more than 20 ring cycles old, so no read may show them
        while (core_rst_n !== 1'b1) @(negedge ring_clk);
        read_burst(REG_GRIDS_DONE, REG_GRID_CYCLES_LO, 16, 16'h0000, "right after the core reset");
      end
    join
    settle_status();
    check_reg(REG_GRIDS_DONE, 16'h0000, "after the core reset");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail("STATUS bit 0 still set after the core reset");

    // The core reset alone leaves the committed set, so the grid runs with a count of 5 and the
    // case's threshold. The ring's reset values would take more atoms.
    note("grid after a core reset alone, with the set committed before it");
    queue_grid(slot, 5);
    run_sequence();
    check_grid_status(expected_count[slot], 1, "count 5 kept over a core reset");

    // A ring reset alone while a grid runs. That grid keeps its set, the next may take either, and
    // the one after must run with the reset values (count 12, threshold 0). The workload case stops
    // at its count of 12 above a threshold of 2,000, so its records hold for threshold 0 as well.
    note("ring reset alone while a grid runs with count 5 and threshold 0xffffffff");
    set_config(5, 32'hffff_ffff);
    expect_grid(EXPECT_EMPTY);
    send_grid(zero_slot);
    fork
      begin
        expect_grid(EXPECT_EMPTY, workload_slot);
        send_grid(workload_slot);
      end
      begin
        repeat (200) @(negedge core_clk);
        ring_reset_in_traffic();
        first_read(REG_ATOM_COUNT, 16'd12, "first header after a ring reset with a set committed");
        ring_release();
        enable_core();
      end
    join
    wait_grids_done();
    if (last_match == 0) note("the grid after the ring reset ran with the committed set");
    else note("the grid after the ring reset ran with the reset values");

    // Once a grid has run with the reset values the core holds them, so only the committed set
    // calls for the grid after next
    if (last_match == 0) begin
      queue_grid(workload_slot, 12, 0);
      run_sequence();
    end
    check_grid_status(12, 0, "grid after the ring reset with the reset values");
  endtask

  // Shadow writes and COMMIT around a grid start; must is 0 (old set), 1 (new set) or 2 (either)
  task automatic config_trial(int slot, int beat_delay, int ring_delay, int new_count, logic [31:0] new_threshold,
                              int old_expect, int new_expect, int must);
    bit complete;
    bit moved;
    int waited;
    wait_grids_done();
    send_beats(slot, GRID_BEATS - 1, -1, complete);
    if (must == 0) expect_grid(old_expect);
    else if (must == 1) expect_grid(new_expect);
    else expect_grid(old_expect, new_expect);
    flits[0] = header(CMD_WRITE, REG_ATOM_COUNT);
    flits[1] = 16'(new_count);
    flits[2] = header(CMD_WRITE, REG_THRESH_LO);
    flits[3] = new_threshold[15:0];
    flits[4] = header(CMD_WRITE, REG_THRESH_HI);
    flits[5] = new_threshold[31:16];
    flits[6] = header(CMD_WRITE, REG_COMMIT);
    flits[7] = 16'h0001;

    // Old set: commit once pilot_tready has fallen and risen, so the first pass has read the grid
    if (must == 0) begin
      pilot_beat(pilot_mem[slot*GRID_BEATS + GRID_BEATS - 1], 1'b1, moved);
      waited = 0;
      while (pilot_tready !== 1'b0 && waited < 100) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited == 100) fail("pilot_tready stayed high with a whole grid in the buffer");
      while (pilot_tready !== 1'b1) @(negedge core_clk);
      ring_acquire();
      ring_send(8, 2);
      ring_idle(1);
      ring_release();
    end else begin
      @(negedge ring_clk);
      fork
        begin
          ring_acquire();
          ring_idle(ring_delay);
          ring_send(8, 2);
          ring_idle(1);
          ring_release();
        end
        begin
          repeat (beat_delay) @(negedge core_clk);
          pilot_beat(pilot_mem[slot*GRID_BEATS + GRID_BEATS - 1], 1'b1, moved);
        end
      join
    end
    wait_grids_done();
  endtask

  task automatic test_config();
    int slot;
    int count_a;
    int count_b;
    logic [31:0] threshold_a;
    logic [31:0] threshold_b;
    int expect_a;
    int expect_b;
    int ring_delay;
    int first;
    int last;
    int step;
    bit old_is_a;
    bit saw_old;
    bit saw_new;
    string line;
    int zero_slot;
    int workload_slot;
    longint mark;
    longint grid_length;
    int reset_trials;
    int reset_first;
    int reset_step;
    int reset_cut;
    string taken;

    slot = load_case("close_paths");
    zero_slot = load_case("all_zero");
    workload_slot = load_case("workload");
    count_a = config_count[slot];
    threshold_a = config_threshold[slot];
    expect_a = slot;
    count_b = 1;
    threshold_b = 32'hffff_ffff;
    expect_b = EXPECT_EMPTY;
    if (expected_count[slot] < 2) fail("close_paths must hold two records to tell the sets apart");

    // Commit burst starts ring_delay ring cycles after the reference edge; the window covers the
    // landing of all four writes
    ring_delay = 2 + seed % 3;
    first = 35 + 7 * (ring_delay - 2);
    last = first + 80;
    step = 1;
    void'($value$plusargs("config_first=%d", first));
    void'($value$plusargs("config_last=%d", last));
    void'($value$plusargs("config_step=%d", step));
    reset_trials = 2;
    reset_first = seed % 2 == 1 ? -78 : -86;
    reset_step = seed % 2 == 1 ? 8 : 24;
    reset_cut = 0;
    void'($value$plusargs("reset_trials=%d", reset_trials));
    void'($value$plusargs("reset_first=%d", reset_first));
    void'($value$plusargs("reset_step=%d", reset_step));
    void'($value$plusargs("reset_cut=%d", reset_cut));
    bring_up();
    enable_core();
    set_config(count_a, threshold_a);

    // Commit long before the last beat, then after the grid has surely started
    note("commit well before the last beat");
    config_trial(slot, 400, ring_delay, count_b, threshold_b, expect_a, expect_b, 1);
    note("commit after the grid start");
    config_trial(slot, 0, 0, count_a, threshold_a, expect_b, expect_a, 0);
    old_is_a = 1;

    // Sweep the last beat across the commit, one offset per trial
    note($sformatf("sweeping the last beat from %0d to %0d core cycles, step %0d", first, last, step));
    line = "";
    saw_old = 1'b0;
    saw_new = 1'b0;
    for (int offset = first; offset <= last; offset += step) begin
      if (old_is_a) config_trial(slot, offset, ring_delay, count_b, threshold_b, expect_a, expect_b, 2);
      else config_trial(slot, offset, ring_delay, count_a, threshold_a, expect_b, expect_a, 2);
      line = {line, $sformatf(" %0d:%s", offset, last_match == 0 ? "old" : (last_match == 1 ? "new" : "bad"))};
      saw_old |= last_match == 0;
      saw_new |= last_match == 1;
      old_is_a = !old_is_a;
    end
    note({"offset and set taken:", line});
    if (!saw_old || !saw_new) fail("the sweep did not straddle the commit; move it with +config_first and +config_last");

    // Ring reset a few cycles after a COMMIT that lands as an all_zero grid ends and a buffered
    // workload grid starts. The old set (12, 2,000) and the reset values (12, 0) both give the
    // workload's records, and the new set (1, 0xffffffff) gives one empty record. A count other
    // than 12 under threshold 2,000 or 0, or a threshold of 0x0000ffff, gives neither. A mix that
    // keeps the new upper threshold half also gives one empty record, so it goes unseen.
    // The COMMIT starts offset cycles from the point where the all_zero grid sends its record.
    note("ring reset around the copy of a new set at a grid start");
    wait_grids_done();
    set_config(config_count[workload_slot], config_threshold[workload_slot]);
    expect_grid(EXPECT_EMPTY);
    send_grid(zero_slot);
    mark = core_cycle;
    while (atom_tvalid !== 1'b1) @(negedge core_clk);
    grid_length = core_cycle - mark;
    wait_grids_done();
    note($sformatf("the all_zero grid sends its record %0d cycles after its last beat", grid_length));
    line = "";
    for (int trial = 0; trial < reset_trials; trial++) begin
      int offset;
      int cut;
      offset = reset_first + reset_step * trial;
      cut = reset_cut > 0 ? reset_cut : (trial % 2 == 0 ? 6 : 3);
      wait_grids_done();
      set_config(config_count[workload_slot], config_threshold[workload_slot]);
      write_config(1, 32'hffff_ffff);
      expect_grid(EXPECT_EMPTY);
      send_grid(zero_slot);
      mark = core_cycle;
      fork
        begin
          expect_grid(workload_slot, EXPECT_EMPTY);
          send_grid(workload_slot);
        end
        begin
          ring_acquire();
          while (core_cycle < mark + grid_length + longint'(offset)) @(negedge ring_clk);
          flits[0] = header(CMD_WRITE, REG_COMMIT);
          flits[1] = 16'h0001;
          send_cut_packet(2, cut);
          first_read(REG_ATOM_COUNT, 16'd12, "first header after a ring reset that followed a COMMIT");
          ring_release();
          enable_core();
        end
      join
      wait_grids_done();
      if (last_match == 0) taken = "old or reset";
      else if (last_match == 1) taken = "new";
      else taken = "bad";
      line = {line, $sformatf(" %0d/%0d:%s", offset, cut, taken)};
    end
    note({"COMMIT offset/ring reset cut and set taken:", line});
  endtask

  // Core reset pin falling 10 ps before a core_clk edge while a 12-atom grid drains its records
  // and the next grid streams at full rate. The equalizer has taken records 1 to 5, and with
  // drain set it takes more records up to the edge where the reset acts.
  task automatic cut_streams(int drained, int streamed, bit drain);
    int stop_beat;
    int beat;
    int waited;
    int checked_before;
    int aborts_before;
    longint moved_so_far;
    longint records_before;
    longint beats_at_pin;
    longint records_at_pin;
    real start;

    // Hold the drained grid's records in a list
    wait_grids_done();
    set_config(config_count[drained], config_threshold[drained]);
    atom_ready_mode = 3;
    atom_tready = 1'b0;
    expect_grid(drained);
    send_grid(drained);
    waited = 0;
    while (atom_tvalid !== 1'b1 && waited < GRID_TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (atom_tvalid !== 1'b1) abort_run($sformatf("no record of %s after %0d cycles", slot_name[drained], waited));

    // Take records 1 to 5
    checked_before = grids_checked;
    aborts_before = aborts_seen;
    records_before = atom_records_moved;
    atom_tready = 1'b1;
    while (atom_records_moved - records_before < 5) @(negedge core_clk);
    atom_tready = 1'b0;
    repeat (4) @(negedge core_clk);

    // Stream the next grid and lower the pin 10 ps before an edge
    stop_beat = $urandom_range(400, 40);
    beat = 0;
    beats_at_pin = -1;
    records_at_pin = 0;
    pilot_tvalid = 1'b1;
    pilot_tdata = pilot_mem[streamed*GRID_BEATS];
    pilot_tlast = 1'b0;
    while (!core_held()) begin
      moved_so_far = pilot_beats_moved;
      if (beat == stop_beat - 2 && drain) atom_tready = 1'b1;
      if (beat == stop_beat && beats_at_pin < 0) begin
        beats_at_pin = pilot_beats_moved;
        records_at_pin = atom_records_moved;
        #(period_ns / 2.0 - 0.010);
        lower_core_pin();
        start = $realtime;
      end
      @(negedge core_clk);
      if (pilot_beats_moved != moved_so_far) begin
        beat++;
        pilot_tdata = pilot_mem[streamed*GRID_BEATS + beat];
      end
    end
    pilot_tvalid = 1'b0;
    atom_tready = 1'b0;
    if (pilot_beats_moved - beats_at_pin != 3)
      fail($sformatf("%0d pilot beats moved at the edges after the pin fell, expected 3 (the reset acts at the third)",
                     pilot_beats_moved - beats_at_pin));
    note($sformatf("core reset pin fell before beat %0d; %0d beats and %0d records moved before the reset acted",
                   stop_beat, pilot_beats_moved - beats_at_pin, atom_records_moved - records_at_pin));

    // The abort record must close the cut packet, and the next grid must come out whole
    release_core_reset(start);
    send_sync_beat();
    queue_grid(streamed);
    run_sequence();
    if (aborts_seen != aborts_before + 1) fail($sformatf("%0d abort records after one core reset", aborts_seen - aborts_before));
    if (grids_checked != checked_before + 1)
      fail($sformatf("%0d grids judged after the cut packet, expected only the next grid", grids_checked - checked_before));
    check_frames_dropped(1, "lone tlast beat and a whole grid after the core reset");
  endtask

  // Ring reset pin falling 10 ps before a ring_clk edge while packets for other nodes pass.
  // Flits keep passing at the first two edges after the pin falls and stop at the third.
  task automatic cut_ring_traffic();
    int fall_at;
    longint outputs_at_pin;
    real start;
    fall_at = $urandom_range(12, 3);
    outputs_at_pin = 0;
    ring_acquire();
    for (int i = 0; !ring_held() || i <= fall_at; i++) begin
      ring_in_valid = 1'b1;
      ring_in_start = i % 2 == 0;
      ring_in_data = i % 2 == 0 ? header(CMD_WRITE, REG_THRESH_LO, 4'(1 + i % 7)) : 16'($urandom);
      if (i == fall_at) begin
        #(RING_PERIOD_NS / 2.0 - 0.010);
        lower_ring_pin();
        start = $realtime;
        outputs_at_pin = ring_valid_outputs;
      end
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    if (ring_valid_outputs - outputs_at_pin != 2)
      fail($sformatf("%0d valid flits left after the ring reset pin fell, expected 2", ring_valid_outputs - outputs_at_pin));
    release_ring_reset(start);
    ring_owner_epoch = ring_reset_count;
    ring_idle(RING_IDLE_AFTER_RESET);
    first_read(REG_ATOM_COUNT, 16'd12, "first header after a ring reset in passing traffic");
    ring_release();
  endtask

  task automatic test_resets();
    int slot;
    int workload_slot;
    int delay;
    int epoch;
    logic [15:0] value;
    slot = load_case("single_1_1");
    workload_slot = load_case("workload");
    bring_up();
    enable_core();
    set_config(config_count[slot], config_threshold[slot]);

    // Core reset alone while one grid runs and the next one streams
    delay = $urandom_range(3000, 50);
    note($sformatf("core reset %0d cycles after a grid", delay));
    expect_grid(slot);
    send_grid(slot);
    fork
      begin
        expect_grid(slot);
        send_grid(slot);
      end
      begin
        repeat (delay) @(negedge core_clk);
        pulse_core_reset();
      end
      begin
        while (core_rst_n !== 1'b0) @(negedge ring_clk);
        ring_acquire();
        while (core_rst_n !== 1'b1) @(negedge ring_clk);
        first_read(REG_CTRL, 16'h0001, "first ring read after the core reset");
        ring_release();
      end
    join

    // The core takes the committed set again by itself
    queue_grid(slot);
    run_sequence();
    check_grid_status(expected_count[slot], config_stop[slot], "after the core reset");
    check_reg(REG_GRIDS_DONE, 16'd1, "after the core reset");

    // Ring reset alone while a grid runs and reads are in flight
    delay = $urandom_range(2500, 20);
    note($sformatf("ring reset %0d cycles after a grid", delay));
    expect_grid(slot);
    send_grid(slot);
    epoch = ring_reset_count;
    fork
      begin
        repeat (delay) @(negedge core_clk);
        ring_reset_in_traffic();
        first_read(REG_CTRL, 16'h0000, "first header after the ring reset");
        ring_release();
      end
      begin
        while (ring_reset_count == epoch) reg_read(REG_STATUS, value);
      end
    join
    check_reg(REG_ATOM_COUNT, 16'd12, "after the ring reset");
    set_config(config_count[slot], config_threshold[slot]);
    enable_core();
    wait_grids_done();
    queue_grid(slot);
    run_sequence();

    // Both resets together, overlapping at random
    delay = $urandom_range(2500, 20);
    note($sformatf("both resets %0d cycles after a grid", delay));
    expect_grid(slot);
    send_grid(slot);
    repeat (delay) @(negedge core_clk);
    fork
      begin
        #($urandom_range(15000) / 1000.0);
        pulse_core_reset();
      end
      begin
        #($urandom_range(15000) / 1000.0);
        ring_reset_in_traffic();
        first_read(REG_ATOM_COUNT, 16'd12, "first header after both resets");
        ring_release();
      end
    join
    set_config(config_count[slot], config_threshold[slot]);
    enable_core();
    queue_grid(slot);
    run_sequence();
    check_grid_status(expected_count[slot], config_stop[slot], "after both resets");

    // Core reset one to four cycles after the last record moves; the counters must clear
    delay = $urandom_range(3);
    note($sformatf("core reset %0d cycles after the last record", delay + 1));
    epoch = grids_checked;
    expect_grid(slot);
    send_grid(slot);
    wait (grids_checked > epoch);
    repeat (delay) @(negedge core_clk);
    pulse_core_reset();
    settle_status();
    check_reg(REG_GRIDS_DONE, 16'h0000, "core reset after the last record");
    check_reg(REG_GRID_CYCLES_LO, 16'h0000, "core reset after the last record");
    check_reg(REG_GRID_CYCLES_HI, 16'h0000, "core reset after the last record");

    // Scan mode hands both reset pins straight to the design, which must still reset and run
    note("core reset, grid and ring reset with scan_mode high");
    core_reset_to_mode(1'b1);
    queue_grid(slot);
    run_sequence();
    check_grid_status(expected_count[slot], config_stop[slot], "with scan_mode high");
    ring_reset_in_traffic();
    first_read(REG_ATOM_COUNT, 16'd12, "first header after a ring reset with scan_mode high");
    ring_release();
    set_config(config_count[slot], config_threshold[slot]);
    enable_core();

    // Return to functional mode inside a core reset
    core_reset_to_mode(1'b0);
    queue_grid(slot);
    run_sequence();
    check_grid_status(expected_count[slot], config_stop[slot], "after scan_mode returns low");

    // Resets that fall just before a clock edge in moving traffic
    note("core reset 10 ps before an edge while both streams move");
    cut_streams(workload_slot, slot, seed % 2 == 0);
    note("ring reset 10 ps before an edge while flits pass");
    cut_ring_traffic();
    set_config(config_count[slot], config_threshold[slot]);
    enable_core();
    queue_grid(slot);
    run_sequence();
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns));
    load_kernel_words();

    // Clocks, monitors and watchdog
    limit_us = test_name == "config" ? 600.0 : 300.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      core_monitor();
      ring_monitor();
      atom_ready_driver();
      begin
        #(limit_us * 1000.0);
        abort_run($sformatf("watchdog: still running after %0.1f us", limit_us));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "paths": test_paths();
      "stops": test_stops();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "ring": test_ring();
      "config": test_config();
      "resets": test_resets();
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing more may arrive
    repeat (200) @(negedge core_clk);
    if (expect_first.size() != 0) fail($sformatf("%0d grids still expected", expect_first.size()));
    if (grid_records.size() != 0) fail($sformatf("%0d records of an unfinished grid", grid_records.size()));
    if (abort_due) fail("no abort record arrived after the last core reset");
    note($sformatf("%0d grids checked", grids_checked));
    finish_run();
  end

endmodule
