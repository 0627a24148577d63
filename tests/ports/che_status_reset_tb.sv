// Status copy after a ring reset
`timescale 1ns/1ps

module che_status_reset_tb;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int GRID_BEATS = 512;
  localparam int KERNEL_WORDS = 192;
  localparam int KERNEL_SPACING = 16;
  localparam int PILOT_WAIT_CYCLES = 200_000;
  localparam int ATOM_COUNT = 6;
  localparam int DROPS = 6;

  // Reads after the release
  localparam int FIRST_HEADER_EDGE = 5;
  localparam int READS = 18;
  localparam int RENEWED_EDGE = 23;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_ATOM_COUNT = 8'h01;
  localparam logic [7:0] ADDR_THRESH_LO = 8'h02;
  localparam logic [7:0] ADDR_THRESH_HI = 8'h03;
  localparam logic [7:0] ADDR_COMMIT = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h05;
  localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h11;
  localparam logic [7:0] ADDR_GRIDS_DONE = 8'h12;
  localparam logic [7:0] ADDR_LANES = 8'h1a;

  localparam logic [2:0] COMMAND_WRITE = 3'd0;
  localparam logic [2:0] COMMAND_READ = 3'd1;
  localparam logic [2:0] COMMAND_KERNEL = 3'd2;

  // Ring reset widths in ns. The two shortest are too short for the drops, which go just before them.
  localparam real WIDTHS[5] = '{30_000.0, 1_000.0, 200.0, 40.0, 20.0};
  localparam bit DROPS_BEFORE[5] = '{0, 0, 0, 1, 1};
  localparam int PHASES = 2;
  localparam int TRIALS = 5 * PHASES + 1;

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

  realtime core_edge_time = 0.0;
  always @(posedge core_clk) core_edge_time = $realtime;

  // Watchdog
  initial begin
    #(1_000_000.0);
    $display("FAIL watchdog after 1 ms in trial %0d", trial);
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
  longint response_edge [$];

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

  // Take the data flit that follows each served read header, with the edge at which the header reached the node
  initial begin
    logic in_read;
    logic [7:0] address;
    longint header_edge;
    in_read = 1'b0;
    forever begin
      @(negedge ring_clk);
      #(RING_PERIOD_NS / 4.0);
      if (ring_out_valid === 1'b1 && ring_out_start === 1'b1) begin
        in_read = ring_out_data[15] === 1'b1 && ring_out_data[14:12] === COMMAND_READ;
        address = ring_out_data[7:0];
        header_edge = ring_edge;
      end else begin
        if (ring_out_valid === 1'b1 && in_read) begin
          response_addr.push_back(address);
          response_data.push_back(ring_out_data);
          response_edge.push_back(header_edge);
        end
        in_read = 1'b0;
      end
    end
  end

  task automatic clear_responses();
    response_addr.delete();
    response_data.delete();
    response_edge.delete();
  endtask

  task automatic reg_write(logic [7:0] address, logic [15:0] value);
    ring_flit(1'b1, 1'b1, header(COMMAND_WRITE, address));
    ring_flit(1'b1, 1'b0, value);
    ring_idle(2);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] value);
    clear_responses();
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

  // Write the count and threshold, commit them and set enable
  task automatic configure();
    reg_write(ADDR_ATOM_COUNT, 16'(ATOM_COUNT));
    reg_write(ADDR_THRESH_LO, 16'h0000);
    reg_write(ADDR_THRESH_HI, 16'h0000);
    reg_write(ADDR_COMMIT, 16'h0001);
    reg_write(ADDR_CTRL, 16'h0001);
  endtask

  // Core side monitor
  // Inputs change at falling edges of core_clk and are sampled a quarter period later, so a sample shows
  // what the next rising edge takes.
  longint pilot_moved = 0;
  longint pilot_edge = 0;
  longint records_moved = 0;
  longint grid_ends = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      if (pilot_tvalid === 1'b1 && pilot_tready === 1'b1) begin
        pilot_moved++;
        pilot_edge = core_cycle + 1;
      end
      if (atom_tvalid === 1'b1 && atom_tready === 1'b1) begin
        records_moved++;
        if (atom_tlast === 1'b1 && atom_tdata[46] !== 1'b1) grid_ends++;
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

  task automatic send_grid();
    @(negedge core_clk);
    for (int beat = 0; beat < GRID_BEATS; beat++)
      pilot_beat(pilot_beats[beat], beat == GRID_BEATS - 1);
    pilot_stop();
  endtask

  // Send six short grids of 10 to 15 beats, each dropped by the intake
  task automatic send_drops();
    @(negedge core_clk);
    for (int grid = 0; grid < DROPS; grid++) begin
      int beats = $urandom_range(15, 10);
      for (int beat = 0; beat < beats; beat++)
        pilot_beat(pilot_beats[beat], beat == beats - 1);
    end
    pilot_stop();
  endtask

  // Read one register back to back after the release and judge every data flit. The node takes the first
  // header at E4', but the bench keeps the controller's four idle cycles and sends the first at E5'.
  task automatic read_after_release(logic [7:0] address, string name, longint rise_edge, logic [15:0] old_value,
                                    logic [15:0] new_value);
    int edge_after_rise;
    int header_edge;
    int last_header_edge = FIRST_HEADER_EDGE + 2 * (READS - 1);
    logic [15:0] value;
    bit renewed = 1'b0;
    string text = "";
    clear_responses();
    forever begin
      @(negedge ring_clk);
      edge_after_rise = int'(ring_edge + 1 - rise_edge);
      if (edge_after_rise < FIRST_HEADER_EDGE || edge_after_rise > last_header_edge + 1) begin
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
        ring_in_data = 16'($urandom);
      end else begin
        ring_in_valid = 1'b1;
        ring_in_start = (edge_after_rise - FIRST_HEADER_EDGE) % 2 == 0;
        ring_in_data = ring_in_start ? header(COMMAND_READ, address) : 16'($urandom);
      end
      if (edge_after_rise > last_header_edge + 4) break;
    end
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;

    // Judge each read by the edge at which its header reached the node
    for (int index = 0; index < READS; index++) begin
      header_edge = FIRST_HEADER_EDGE + 2 * index;
      if (index >= response_data.size() || int'(response_edge[index] - rise_edge) != header_edge
          || response_addr[index] !== address) begin
        fail($sformatf("%0d reads came back of %0d, the read with its header at E%0d' is missing",
                       response_data.size(), READS, header_edge));
        break;
      end
      value = response_data[index];
      text = {text, $sformatf(" %0d", value)};
      if (value !== 16'd0 && value !== new_value) begin
        fail($sformatf("%s reads %0d in the data flit at E%0d', expected 0 or %0d%s", name, value, header_edge + 1,
                       new_value, value === old_value ? " (the value from before the reset)" : ""));
      end else if (value === 16'd0 && renewed) begin
        fail($sformatf("%s reads 0 in the data flit at E%0d' after it had read %0d", name, header_edge + 1, new_value));
      end else if (value !== new_value && header_edge >= RENEWED_EDGE) begin
        fail($sformatf("%s still reads %0d in the data flit at E%0d', expected %0d by the header at E%0d'", name,
                       value, header_edge + 1, new_value, RENEWED_EDGE));
      end
      if (value === new_value) renewed = 1'b1;
    end
    $display("trial %0d: %s after the release, headers from E%0d':%s", trial, name, FIRST_HEADER_EDGE, text);
  endtask

  // Rise at a phase of ring_clk that the seed and the trial choose, and return the index of the last rising
  // edge before the pin rose, so that E1' is that index plus one
  task automatic raise_ring_reset(output longint rise_edge);
    real offset_ns = 0.1 + 4.8 * ((seed * 7 + trial * 5) % 24) / 23.0;
    @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b1;
    rise_edge = ring_edge;
    $display("trial %0d: ring_rst_n rises %.3f ns after a ring_clk edge, %.3f ns after a core_clk edge", trial,
             offset_ns, $realtime - core_edge_time);
  endtask

  task automatic lower_ring_reset();
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
  endtask

  task automatic settle();
    ring_idle(30);
  endtask

  // FRAMES_DROPPED across a ring reset of the given width, with six drops in it or just before it
  task automatic drop_trial(real width_ns, bit drops_before);
    logic [15:0] old_value;
    logic [15:0] new_value;
    realtime fall_time;
    realtime drops_done;
    longint rise_edge;
    trial++;
    trial_failures = 0;
    settle();
    reg_read(ADDR_FRAMES_DROPPED, old_value);
    new_value = old_value + DROPS > 255 ? 16'd255 : old_value + DROPS;
    $display("trial %0d: FRAMES_DROPPED %0d, ring reset of %.0f ns, drops %s it", trial, old_value, width_ns,
             drops_before ? "just before" : "inside");

    if (drops_before) begin
      send_drops();
      drops_done = $realtime;
      lower_ring_reset();
      fall_time = $realtime;
    end else begin
      lower_ring_reset();
      fall_time = $realtime;
      #(40.0);
      send_drops();
      drops_done = $realtime;
    end
    if (fall_time + width_ns > $realtime) #(fall_time + width_ns - $realtime);
    raise_ring_reset(rise_edge);
    if (!drops_before && drops_done > $realtime)
      fail("the drops outlasted the ring reset");

    read_after_release(ADDR_FRAMES_DROPPED, "FRAMES_DROPPED", rise_edge, old_value, new_value);
    configure();
    if (trial_failures > 0) failed_trials++;
    trials_done++;
  endtask

  // GRIDS_DONE across a ring reset in which the core finishes a grid
  task automatic grid_trial();
    logic [15:0] old_value;
    logic [15:0] new_value;
    longint ends_before;
    longint rise_edge;
    realtime fall_time;
    trial++;
    trial_failures = 0;
    settle();
    reg_read(ADDR_GRIDS_DONE, old_value);
    new_value = old_value + 1;
    $display("trial %0d: GRIDS_DONE %0d, ring reset from beat 511 until 1 us after the grid's last record", trial,
             old_value);

    ends_before = grid_ends;
    send_grid();
    lower_ring_reset();
    fall_time = $realtime;
    while (grid_ends == ends_before) begin
      @(negedge core_clk);
      if ($realtime - fall_time > 400_000.0) abandon("the grid sent no last record within 400 us");
    end
    $display("trial %0d: the grid's last record left %.0f ns into the ring reset", trial, $realtime - fall_time);
    #(1_000.0);
    raise_ring_reset(rise_edge);

    read_after_release(ADDR_GRIDS_DONE, "GRIDS_DONE", rise_edge, old_value, new_value);
    configure();
    if (trial_failures > 0) failed_trials++;
    trials_done++;
  endtask

  initial begin
    logic [15:0] value;
    longint ends_before;
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("pilot_case=%s", pilot_case));
    #(0.1);
    $display("status reset bench: core period %.3f ns, seed %0d", core_period_ns, seed);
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

    $display("loading the kernel table");
    for (int word = 0; word < KERNEL_WORDS; word++) kernel_write(8'(word), kernel_words[word]);
    reg_read(ADDR_ERROR, value);
    if (value !== 16'h0000) fail($sformatf("ERROR reads %h after the kernel table load", value));
    configure();

    // End the discarding after the core reset, which counts once
    @(negedge core_clk);
    pilot_beat({4{32'($urandom)}}, 1'b1);
    pilot_stop();
    settle();
    reg_read(ADDR_FRAMES_DROPPED, value);
    $display("FRAMES_DROPPED reads %0d after bring-up", value);
    if (value !== 16'd1) fail($sformatf("FRAMES_DROPPED reads %0d after bring-up, expected 1", value));

    // Every width at two phases of the release
    foreach (WIDTHS[index])
      for (int phase = 0; phase < PHASES; phase++) drop_trial(WIDTHS[index], DROPS_BEFORE[index]);

    // One grid done before the GRIDS_DONE trial, so that its old value is not 0
    ends_before = grid_ends;
    send_grid();
    while (grid_ends == ends_before) begin
      @(negedge core_clk);
      if (core_cycle > 1_000_000) abandon("the first grid sent no last record");
    end
    grid_trial();

    verdict();
    $finish;
  end

endmodule
