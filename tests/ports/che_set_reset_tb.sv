// Committed set after a core reset
`timescale 1ns/1ps

module che_set_reset_tb;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real CORE_RESET_NS = 2_000.0;
  localparam real COMMIT_IN_RESET_NS = 1_000.0;
  localparam int GRID_BEATS = 512;
  localparam int KERNEL_WORDS = 192;
  localparam int KERNEL_SPACING = 16;
  localparam int QUIET_CYCLES = 2000;
  localparam int GRID_WAIT_CYCLES = 400_000;
  localparam int PILOT_WAIT_CYCLES = 200_000;
  localparam int TAKEN_READS = 40;

  localparam int COUNT_A = 6;
  localparam int COUNT_B = 3;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_ATOM_COUNT = 8'h01;
  localparam logic [7:0] ADDR_THRESH_LO = 8'h02;
  localparam logic [7:0] ADDR_THRESH_HI = 8'h03;
  localparam logic [7:0] ADDR_COMMIT = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_LANES = 8'h1a;

  localparam logic [2:0] COMMAND_WRITE = 3'd0;
  localparam logic [2:0] COMMAND_READ = 3'd1;
  localparam logic [2:0] COMMAND_KERNEL = 3'd2;

  localparam logic [63:0] ABORT_RECORD = 64'h0000_4000_0000_0000;

  // Reset trials
  // Each COMMIT and each core reset moves the set across once, so the extra commits put the ring's request
  // toggle at both parities when the reset begins. The last two repeat the first two after the control trials.
  localparam bit IN_RESET[7] = '{1, 1, 1, 0, 0, 1, 1};
  localparam int EXTRA_COMMITS[7] = '{0, 1, 2, 0, 1, 0, 1};
  localparam int TRIALS = 2 + 7;

  real core_period_ns = 0.68;
  int seed = 1;
  string case_root = "tests/cases";
  string pilot_case = "workload";
  int failures = 0;
  int trial = 0;
  int trials_done = 0;
  int trial_failures = 0;
  int failed_trials = 0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pilot_tvalid = 1'b0;
  logic pilot_tready;
  logic [127:0] pilot_tdata = '0;
  logic pilot_tlast = 1'b0;
  logic atom_tvalid;
  logic atom_tready = 1'b1;
  logic [63:0] atom_tdata;
  logic atom_tlast;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_start;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // The seed shifts core_clk against ring_clk by a fraction of a core period.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    #(core_period_ns * ((seed * 7919) % 1000) / 1000.0);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  // Watchdog
  initial begin
    #(2_000_000.0);
    $display("FAIL watchdog after 2 ms in trial %0d", trial);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  function automatic void fail(string text);
    failures++;
    trial_failures++;
    if (trial == 0) $display("FAIL set-up: %s", text);
    else $display("FAIL trial %0d: %s", trial, text);
  endfunction

  function automatic void verdict();
    if (failures == 0 && trials_done == TRIALS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d trials failed, %0d of %0d ran", failed_trials, TRIALS, trials_done, TRIALS);
  endfunction

  task automatic abandon(string text);
    fail(text);
    verdict();
    $finish;
  endtask

  // Test data
  logic [127:0] kernel_words [KERNEL_WORDS];
  logic [127:0] pilot_beats [GRID_BEATS];

  task automatic load_files();
    string path;
    foreach (kernel_words[i]) kernel_words[i] = 'x;
    foreach (pilot_beats[i]) pilot_beats[i] = 'x;
    path = {case_root, "/kernel_table.hex"};
    $readmemh(path, kernel_words);
    foreach (kernel_words[i])
      if ($isunknown(kernel_words[i])) abandon($sformatf("%s gave no word %0d", path, i));
    path = {case_root, "/", pilot_case, "/pilot.hex"};
    $readmemh(path, pilot_beats);
    foreach (pilot_beats[i])
      if ($isunknown(pilot_beats[i])) abandon($sformatf("%s gave no beat %0d", path, i));
  endtask

  // Ring master and monitor
  logic [7:0] response_addr [$];
  logic [15:0] response_data [$];

  // Present one flit at a falling edge, for the next rising edge
  task automatic ring_flit(logic valid, logic start, logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_start = start;
    ring_in_data = data;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) ring_flit(1'b0, 1'b0, 16'($urandom));
  endtask

  function automatic logic [15:0] header(logic [2:0] command, logic [7:0] address);
    return {1'b0, command, 4'd0, address};
  endfunction

  // Take the data flit that follows each served read header
  initial begin
    logic in_read;
    logic [7:0] address;
    in_read = 1'b0;
    forever begin
      @(negedge ring_clk);
      #(RING_PERIOD_NS / 4.0);
      if (ring_out_valid === 1'b1 && ring_out_start === 1'b1) begin
        in_read = ring_out_data[15] === 1'b1 && ring_out_data[14:12] === COMMAND_READ;
        address = ring_out_data[7:0];
      end else begin
        if (ring_out_valid === 1'b1 && in_read) begin
          response_addr.push_back(address);
          response_data.push_back(ring_out_data);
        end
        in_read = 1'b0;
      end
    end
  end

  task automatic reg_write(logic [7:0] address, logic [15:0] value);
    ring_flit(1'b1, 1'b1, header(COMMAND_WRITE, address));
    ring_flit(1'b1, 1'b0, value);
    ring_idle(2);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] value);
    response_addr.delete();
    response_data.delete();
    ring_flit(1'b1, 1'b1, header(COMMAND_READ, address));
    ring_flit(1'b1, 1'b0, 16'($urandom));
    ring_flit(1'b0, 1'b0, 16'($urandom));
    for (int wait_cycles = 0; wait_cycles < 8 && response_data.size() == 0; wait_cycles++)
      ring_idle(1);
    if (response_data.size() == 0)
      abandon($sformatf("no answer to a read of register %h", address));
    if (response_addr[0] !== address)
      fail($sformatf("read of register %h answered for %h", address, response_addr[0]));
    value = response_data[0];
  endtask

  task automatic kernel_write(logic [7:0] address, logic [127:0] word);
    ring_flit(1'b1, 1'b1, header(COMMAND_KERNEL, address));
    for (int part = 0; part < 8; part++)
      ring_flit(1'b1, 1'b0, word[16*part +: 16]);
    ring_idle(KERNEL_SPACING - 9);
  endtask

  // Wait for STATUS bit 8 to clear, so that the next commit or reset meets an idle crossing
  task automatic wait_taken();
    logic [15:0] status;
    for (int reads = 0; ; reads++) begin
      reg_read(ADDR_STATUS, status);
      if (status[8] === 1'b0 && status[0] === 1'b0) break;
      if (reads == TAKEN_READS) abandon($sformatf("STATUS reads %h, the core never took the committed set", status));
    end
  endtask

  task automatic commit_set(int count);
    reg_write(ADDR_ATOM_COUNT, 16'(count));
    reg_write(ADDR_THRESH_LO, 16'h0000);
    reg_write(ADDR_THRESH_HI, 16'h0000);
    reg_write(ADDR_COMMIT, 16'h0001);
  endtask

  // Core side monitor
  // Inputs change at falling edges of core_clk and are sampled a quarter period later, so a sample shows
  // what the next rising edge takes.
  logic [63:0] record_data [$];
  logic record_last [$];
  longint record_edge [$];
  longint pilot_moved = 0;
  longint pilot_edge = 0;
  longint grid_ends = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      if (atom_tvalid === 1'b1 && atom_tready === 1'b1) begin
        record_data.push_back(atom_tdata);
        record_last.push_back(atom_tlast);
        record_edge.push_back(core_cycle + 1);
        if (atom_tlast === 1'b1 && atom_tdata !== ABORT_RECORD) grid_ends++;
      end
      if (pilot_tvalid === 1'b1 && pilot_tready === 1'b1) begin
        pilot_moved++;
        pilot_edge = core_cycle + 1;
      end
    end
  end

  // Pilot stream
  // Start at a falling edge and return at the falling edge after the beat moved. Beats then go back to back.
  task automatic pilot_beat(logic [127:0] data, logic last);
    longint moved_before = pilot_moved;
    int waited = 0;
    pilot_tvalid = 1'b1;
    pilot_tdata = data;
    pilot_tlast = last;
    while (pilot_moved == moved_before) begin
      @(negedge core_clk);
      if (++waited > PILOT_WAIT_CYCLES) abandon($sformatf("pilot beat waited %0d cycles", waited));
    end
  endtask

  task automatic pilot_stop();
    pilot_tvalid = 1'b0;
    pilot_tdata = {4{32'($urandom)}};
    pilot_tlast = 1'b0;
  endtask

  // Send the grid, after a resynchronizing beat if asked, and return the edge that took beat 511
  task automatic send_grid(bit resync, output longint last_beat_edge);
    @(negedge core_clk);
    if (resync) pilot_beat({4{32'($urandom)}}, 1'b1);
    for (int beat = 0; beat < GRID_BEATS; beat++)
      pilot_beat(pilot_beats[beat], beat == GRID_BEATS - 1);
    pilot_stop();
    last_beat_edge = pilot_edge;
  endtask

  // Core reset pins
  // The seed and the trial choose the phase of both pin changes within a core_clk cycle.
  task automatic lower_core_reset();
    @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * ((seed * 31 + trial * 17) % 100) / 100.0));
    core_rst_n = 1'b0;
  endtask

  task automatic raise_core_reset();
    @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * ((seed * 13 + trial * 29) % 100) / 100.0));
    core_rst_n = 1'b1;
  endtask

  // References per count, from grids run without a core reset
  logic [63:0] reference [int][$];

  function automatic string record_name(logic [63:0] data, logic last);
    string name = $sformatf("%h", data);
    if (data === ABORT_RECORD) name = "abort";
    else
      foreach (reference[count, index])
        if (reference[count][index] === data) name = $sformatf("%0d.r%0d", count, index);
    return last === 1'b1 ? {name, "+last"} : name;
  endfunction

  function automatic string sequence_text();
    string text = "";
    foreach (record_data[index])
      text = {text, index == 0 ? "" : " ", record_name(record_data[index], record_last[index])};
    return text == "" ? "nothing" : text;
  endfunction

  // Wait for the grid's last record and then a quiet stretch, so that an extra record is caught too
  task automatic collect(longint ends_before, longint deadline);
    forever begin
      @(negedge core_clk);
      if (grid_ends > ends_before && core_cycle >= record_edge[$] + QUIET_CYCLES) break;
      if (core_cycle > deadline) begin
        fail($sformatf("time-out: %0d records by cycle %0d (%s)", record_data.size(), core_cycle, sequence_text()));
        break;
      end
    end
  endtask

  // Check that the grid ran with the given count, after the abort record if the core was reset
  task automatic judge(int count, bit after_reset);
    logic [63:0] grid [$];
    logic grid_last [$];
    logic [15:0] status;
    int first = after_reset ? 1 : 0;
    bit matches_a;

    if (after_reset && (record_data.size() == 0 || record_data[0] !== ABORT_RECORD || record_last[0] !== 1'b1))
      fail($sformatf("first record after the reset is %s, expected abort+last",
                     record_data.size() == 0 ? "missing" : record_name(record_data[0], record_last[0])));
    for (int index = first; index < record_data.size(); index++) begin
      grid.push_back(record_data[index]);
      grid_last.push_back(record_last[index]);
    end

    // Record count and framing
    if (grid.size() != count) begin
      matches_a = grid.size() == COUNT_A && reference.exists(COUNT_A);
      foreach (grid[index])
        if (matches_a && grid[index] !== reference[COUNT_A][index]) matches_a = 1'b0;
      fail($sformatf("the grid gave %0d records, expected %0d from the set committed last%s", grid.size(), count,
                     matches_a ? $sformatf(", and they are the %0d of the set from before the reset", COUNT_A) : ""));
    end
    foreach (grid[index]) begin
      if (grid[index][46:45] !== 2'b00)
        fail($sformatf("grid record %0d is %h", index, grid[index]));
      if (grid_last[index] !== (index == grid.size() - 1))
        fail($sformatf("grid record %0d has atom_tlast %b of %0d records", index, grid_last[index], grid.size()));
    end

    // Data against the reference of the same count
    if (reference.exists(count) && grid.size() == count)
      foreach (grid[index])
        if (grid[index] !== reference[count][index]) begin
          fail($sformatf("grid record %0d is %s, expected %0d.r%0d", index, record_name(grid[index], 1'b0), count,
                         index));
          break;
        end

    // STATUS of the last grid
    reg_read(ADDR_STATUS, status);
    $display("trial %0d: STATUS %h after the grid", trial, status);
    if (status[1] !== 1'b0 || status[7:4] !== 4'(count) || status[3:2] !== 2'd0 || status[8] !== 1'b0)
      fail($sformatf("STATUS reads %h after the grid, expected idle, %0d atoms, stop reason 0 (count), set taken",
                     status, count));
  endtask

  // Reference grid at a count, committed and taken with the core running
  task automatic reference_trial(int count, bit resync);
    longint ends_before;
    longint last_beat_edge;
    trial++;
    trial_failures = 0;
    $display("trial %0d: reference, count %0d committed with the core running", trial, count);
    commit_set(count);
    wait_taken();

    record_data.delete();
    record_last.delete();
    record_edge.delete();
    ends_before = grid_ends;
    send_grid(resync, last_beat_edge);
    $display("trial %0d: grid taken at cycle %0d", trial, last_beat_edge);
    collect(ends_before, last_beat_edge + GRID_WAIT_CYCLES);
    $display("trial %0d: %s", trial, sequence_text());
    judge(count, 1'b0);
    if (trial_failures == 0) reference[count] = record_data;

    if (trial_failures > 0) failed_trials++;
    trials_done++;
  endtask

  // Watch the set that the core holds after a core reset. No grid can start before the ring's resend arrives,
  // because the intake drops beats up to the first pilot_tlast after the reset, so the ports cannot show a set
  // taken from before the reset. The watch reads the core's copy of the set instead.
  bit watch_set = 1'b0;
  bit watch_failed = 1'b0;
  int watch_count;

  always @(posedge core_clk) begin
    if (watch_set && !watch_failed && dut.u_ring.cfg_valid && dut.u_ring.cfg_count != watch_count) begin
      watch_failed = 1'b1;
      fail($sformatf("the core holds count %0d at cycle %0d after the core reset, expected %0d, the set committed last",
                     dut.u_ring.cfg_count, core_cycle, watch_count));
    end
  end

  // Core reset with the count changed inside it or just before it, and a grid sent as the core leaves reset
  task automatic reset_trial(bit in_reset, int extra_commits);
    longint ends_before;
    longint last_beat_edge;
    logic [15:0] status;
    realtime fall_time;
    trial++;
    trial_failures = 0;
    $display("trial %0d: count %0d then %0d %s a core reset of %.0f ns, %0d extra commits before it", trial,
             COUNT_A, COUNT_B, in_reset ? "inside" : "before", CORE_RESET_NS, extra_commits);

    // Set A and the extra commits, each taken before the next
    commit_set(COUNT_A);
    wait_taken();
    repeat (extra_commits) begin
      reg_write(ADDR_COMMIT, 16'h0001);
      wait_taken();
    end
    if (!in_reset) begin
      commit_set(COUNT_B);
      wait_taken();
    end

    // Hold the core in reset
    record_data.delete();
    record_last.delete();
    record_edge.delete();
    ends_before = grid_ends;
    lower_core_reset();
    fall_time = $realtime;
    #(COMMIT_IN_RESET_NS);
    reg_read(ADDR_STATUS, status);
    if (status !== 16'h0001) fail($sformatf("STATUS reads %h in the core reset, expected 0001", status));
    if (in_reset) begin
      commit_set(COUNT_B);
      $display("trial %0d: count %0d committed %.0f ns into the core reset", trial, COUNT_B, $realtime - fall_time);
    end
    if (fall_time + CORE_RESET_NS > $realtime) #(fall_time + CORE_RESET_NS - $realtime);
    reg_read(ADDR_STATUS, status);
    if (status !== 16'h0001) fail($sformatf("STATUS reads %h at the end of the core reset, expected 0001", status));

    // Release and send the grid at once
    watch_count = COUNT_B;
    watch_failed = 1'b0;
    watch_set = 1'b1;
    raise_core_reset();
    $display("trial %0d: core_rst_n rises at %.3f ns", trial, $realtime);
    send_grid(1'b1, last_beat_edge);
    watch_set = 1'b0;
    $display("trial %0d: grid taken at cycle %0d, %.0f ns after the rise", trial, last_beat_edge,
             $realtime - fall_time - CORE_RESET_NS);
    collect(ends_before, last_beat_edge + GRID_WAIT_CYCLES);
    $display("trial %0d: %s", trial, sequence_text());
    judge(COUNT_B, 1'b1);

    if (trial_failures > 0) failed_trials++;
    trials_done++;
  endtask

  initial begin
    logic [15:0] value;
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("pilot_case=%s", pilot_case));
    #(0.1);
    $display("set reset bench: core period %.3f ns, seed %0d", core_period_ns, seed);
    load_files();

    // Bring both domains out of reset
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(6);
    core_rst_n = 1'b1;
    ring_idle(6);

    reg_read(ADDR_LANES, value);
    $display("LANES reads %0d", value);
    if (value != 4 && value != 8) fail($sformatf("LANES reads %0d", value));

    // Load the kernel table with enable off, then commit set A and enable
    $display("loading the kernel table");
    for (int word = 0; word < KERNEL_WORDS; word++) kernel_write(8'(word), kernel_words[word]);
    reg_read(ADDR_ERROR, value);
    if (value !== 16'h0000) fail($sformatf("ERROR reads %h after the kernel table load", value));
    commit_set(COUNT_A);
    reg_write(ADDR_CTRL, 16'h0001);

    // References for both counts
    reference_trial(COUNT_A, 1'b1);
    reference_trial(COUNT_B, 1'b0);

    foreach (IN_RESET[index]) reset_trial(IN_RESET[index], EXTRA_COMMITS[index]);

    verdict();
    $finish;
  end

endmodule
