// Atom stream stall behind the abort record
`timescale 1ns/1ps

module che_abort_stall_tb;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real CORE_PULSE_NS = 5.0;
  localparam int GRID_BEATS = 512;
  localparam int KERNEL_WORDS = 192;
  localparam int KERNEL_SPACING = 16;
  localparam int QUIET_CYCLES = 2000;
  localparam int PILOT_WAIT_CYCLES = 200_000;
  localparam int ABORT_WAIT_CYCLES = 40;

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

  // Trial settings
  localparam int DELAYS[8] = '{-1, 0, 1, 2, 3, 5, 10, 100};
  localparam int COUNTS[3] = '{6, 8, 12};
  localparam int TRIALS = 1 + 8 + 2 * 3 - 1;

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
  longint ring_edge = 0;

  always @(posedge core_clk) core_cycle++;
  always @(posedge ring_clk) ring_edge++;

  // Watchdog
  initial begin
    #(4_000_000.0);
    $display("FAIL watchdog after 4 ms in trial %0d", trial);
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

  task automatic configure(int count);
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
  longint shown_edge = -1;

  initial begin
    logic waiting;
    logic [64:0] held;
    int settle;
    waiting = 1'b0;
    settle = 0;
    forever begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);

      // Skip the handshake checks around a core reset pulse, which may drop a waiting record
      if (core_rst_n !== 1'b1) settle = 16;
      if (settle > 0) begin
        settle--;
        waiting = 1'b0;
      end else begin
        if ($isunknown(atom_tvalid) || (atom_tvalid === 1'b1 && $isunknown({atom_tlast, atom_tdata})))
          fail($sformatf("atom stream unknown: tvalid %b tlast %b tdata %h", atom_tvalid, atom_tlast, atom_tdata));
        if (waiting && (atom_tvalid !== 1'b1 || {atom_tlast, atom_tdata} !== held))
          fail($sformatf("record %h left the port before it moved, now tvalid %b tdata %h", held[63:0],
                         atom_tvalid, atom_tdata));
      end

      // Note the first edge after which a grid record stands on the port
      if (shown_edge < 0 && atom_tvalid === 1'b1 && atom_tdata[46] !== 1'b1) shown_edge = core_cycle;

      // Collect the transfers of the next rising edge
      if (atom_tvalid === 1'b1 && atom_tready === 1'b1) begin
        record_data.push_back(atom_tdata);
        record_last.push_back(atom_tlast);
        record_edge.push_back(core_cycle + 1);
      end
      if (pilot_tvalid === 1'b1 && pilot_tready === 1'b1) begin
        pilot_moved++;
        pilot_edge = core_cycle + 1;
      end
      waiting = atom_tvalid === 1'b1 && atom_tready !== 1'b1;
      held = {atom_tlast, atom_tdata};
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

  // Send the resynchronizing beat and the grid, and return the edge that took beat 511
  task automatic send_grid(output longint last_beat_edge);
    @(negedge core_clk);
    pilot_beat({4{32'($urandom)}}, 1'b1);
    for (int beat = 0; beat < GRID_BEATS; beat++)
      pilot_beat(pilot_beats[beat], beat == GRID_BEATS - 1);
    pilot_stop();
    last_beat_edge = pilot_edge;
  endtask

  // Pulse core_rst_n for 5 ns at a phase of core_clk taken from the seed
  task automatic core_pulse();
    @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * ((seed * 31 + trial * 17) % 100) / 100.0));
    core_rst_n = 1'b0;
    #(CORE_PULSE_NS);
    core_rst_n = 1'b1;
  endtask

  // Reference records per count, from a run with atom_tready high throughout
  logic [63:0] reference [int][$];
  longint first_offset [int];
  longint last_offset [int];

  function automatic string record_name(logic [63:0] data, logic last, int count);
    logic [63:0] wanted [$];
    string name;
    name = $sformatf("%h", data);
    if (reference.exists(count)) wanted = reference[count];
    if (data === ABORT_RECORD) name = "abort";
    else
      foreach (wanted[index])
        if (wanted[index] === data) name = $sformatf("r%0d", index);
    return last === 1'b1 ? {name, "+last"} : name;
  endfunction

  function automatic string sequence_text(int count);
    string text = "";
    foreach (record_data[index])
      text = {text, index == 0 ? "" : " ", record_name(record_data[index], record_last[index], count)};
    return text == "" ? "nothing" : text;
  endfunction

  // Wait for the expected records and then a quiet stretch, so that an extra record is caught too
  task automatic collect(int count, longint deadline);
    longint last_edge;
    forever begin
      @(negedge core_clk);
      last_edge = record_edge.size() == 0 ? 0 : record_edge[$];
      if (record_data.size() >= count + 1 && core_cycle >= last_edge + QUIET_CYCLES) break;
      if (core_cycle > deadline) begin
        fail($sformatf("time-out: %0d records by cycle %0d (%s)", record_data.size(), core_cycle,
                       sequence_text(count)));
        break;
      end
    end
  endtask

  // Compare the stream after the reset with the abort record and the reference
  task automatic judge(int count);
    logic [63:0] wanted [$] = reference[count];
    int seen [string];
    string missing;
    if (record_data.size() != count + 1)
      fail($sformatf("%0d records after the reset, expected the abort record and %0d", record_data.size(), count));
    if (record_data.size() > 0 && (record_data[0] !== ABORT_RECORD || record_last[0] !== 1'b1))
      fail($sformatf("first record is %s, expected abort+last", record_name(record_data[0], record_last[0], count)));
    for (int index = 0; index < count && index + 1 < record_data.size(); index++) begin
      if (record_data[index + 1] !== wanted[index] || record_last[index + 1] !== (index == count - 1)) begin
        fail($sformatf("record %0d after the abort is %s, expected r%0d%s", index,
                       record_name(record_data[index + 1], record_last[index + 1], count), index,
                       index == count - 1 ? "+last" : ""));
        break;
      end
    end
    foreach (record_data[index])
      if (index > 0) seen[record_name(record_data[index], 1'b0, count)]++;
    foreach (wanted[index]) begin
      string name = $sformatf("r%0d", index);
      if (!seen.exists(name)) missing = {missing, " ", name};
      else if (seen[name] > 1) fail($sformatf("%s appears %0d times", name, seen[name]));
    end
    if (missing != "") fail($sformatf("never sent:%s", missing));
  endtask

  // One core reset and one grid. Mode reference keeps atom_tready high, delay releases it that many cycles
  // after the edge at which the reference showed record 0, and long holds it until STATUS shows the grid done.
  typedef enum { REFERENCE, DELAY, LONG } mode_t;

  task automatic run_trial(mode_t mode, int count, int delay = 0);
    longint last_beat_edge;
    longint deadline;
    logic [15:0] status;
    string what;
    trial++;
    trial_failures = 0;
    case (mode)
      REFERENCE: what = $sformatf("reference, %0d records, atom_tready high", count);
      DELAY: what = $sformatf("%0d records, atom_tready rises %0d cycles after record 0 would show", count, delay);
      default: what = $sformatf("%0d records, atom_tready low until the grid is done", count);
    endcase
    $display("trial %0d: %s", trial, what);

    // Reset the core with the receiver stalled, except for the reference
    @(negedge core_clk);
    atom_tready = mode == REFERENCE;
    record_data.delete();
    record_last.delete();
    record_edge.delete();
    core_pulse();

    // Wait for the abort record on the port
    for (int cycles = 0; ; cycles++) begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      if (atom_tvalid === 1'b1) break;
      if (cycles == ABORT_WAIT_CYCLES) abandon("no record on the atom stream after the core reset");
    end
    if (atom_tdata !== ABORT_RECORD || atom_tlast !== 1'b1)
      fail($sformatf("port shows %h with atom_tlast %b after the reset, expected the abort record", atom_tdata,
                     atom_tlast));
    shown_edge = -1;

    send_grid(last_beat_edge);
    $display("trial %0d: grid taken at cycle %0d", trial, last_beat_edge);

    // Release atom_tready
    case (mode)
      REFERENCE: deadline = last_beat_edge + 400_000;
      DELAY: begin
        while (core_cycle < last_beat_edge + first_offset[count] + delay) @(negedge core_clk);
        atom_tready = 1'b1;
        $display("trial %0d: atom_tready high at cycle %0d", trial, core_cycle);
        deadline = last_beat_edge + 2 * last_offset[count] + 20_000;
      end
      default: begin
        while (core_cycle < last_beat_edge + last_offset[count]) @(negedge core_clk);
        forever begin
          reg_read(ADDR_STATUS, status);
          if (status[1] === 1'b0 && status[7:4] === 4'(count)) break;
          if (core_cycle > last_beat_edge + 4 * last_offset[count] + 100_000)
            abandon($sformatf("STATUS reads %h, the grid never finished", status));
          ring_idle(20);
        end
        repeat (200) @(negedge core_clk);
        atom_tready = 1'b1;
        $display("trial %0d: STATUS %h, atom_tready high at cycle %0d", trial, status, core_cycle);
        deadline = core_cycle + 20_000;
      end
    endcase

    collect(count, deadline);
    $display("trial %0d: %s", trial, sequence_text(count));

    // Keep the reference and its timing, or judge against it
    if (mode == REFERENCE) begin
      if (record_data.size() != count + 1 || record_data[0] !== ABORT_RECORD || shown_edge < 0)
        abandon($sformatf("reference gave %s, expected the abort record and %0d records", sequence_text(count),
                          count));
      reference[count] = record_data[1:count];
      for (int index = 1; index <= count; index++) begin
        if (record_data[index][46:45] !== 2'b00 || record_last[index] !== (index == count))
          fail($sformatf("reference record %0d is %h with atom_tlast %b", index - 1, record_data[index],
                         record_last[index]));
        for (int other = 1; other < index; other++)
          if (record_data[other] === record_data[index])
            fail($sformatf("reference records %0d and %0d are equal", other - 1, index - 1));
      end
      first_offset[count] = shown_edge - last_beat_edge;
      last_offset[count] = record_edge[$] - last_beat_edge;
      $display("trial %0d: record 0 shows %0d cycles after beat 511, the last moves after %0d", trial,
               first_offset[count], last_offset[count]);
    end else begin
      judge(count);
    end
    if (trial_failures > 0) failed_trials++;
    trials_done++;
  endtask

  initial begin
    logic [15:0] value;
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("pilot_case=%s", pilot_case));
    #(0.1);
    $display("abort stall bench: core period %.3f ns, seed %0d", core_period_ns, seed);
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

    // Load the kernel table with enable off, then commit the first count and enable
    $display("loading the kernel table");
    for (int word = 0; word < KERNEL_WORDS; word++) kernel_write(8'(word), kernel_words[word]);
    reg_read(ADDR_ERROR, value);
    if (value !== 16'h0000) fail($sformatf("ERROR reads %h after the kernel table load", value));
    configure(COUNTS[0]);
    reg_write(ADDR_CTRL, 16'h0001);

    // Short delays around record 0 at the first count
    run_trial(REFERENCE, COUNTS[0]);
    foreach (DELAYS[index]) run_trial(DELAY, COUNTS[0], DELAYS[index]);

    // Long stalls at every count
    foreach (COUNTS[index]) begin
      if (index > 0) begin
        configure(COUNTS[index]);
        run_trial(REFERENCE, COUNTS[index]);
      end
      run_trial(LONG, COUNTS[index]);
    end

    verdict();
    $finish;
  end

endmodule
