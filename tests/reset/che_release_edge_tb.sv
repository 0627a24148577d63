// Ring reset release edge testbench
`timescale 1ns/1ps

module che_release_edge_tb;

  localparam real RING_PERIOD_NS = 5.0;
  localparam logic [7:0] ADDR_LANES = 8'h1a;
  localparam int PHASES = 8;

  real core_period_ns = 0.68;
  int seed = 1;
  int failures = 0;
  int failed_trials = 0;
  int trials = 0;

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
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Watchdog
  initial begin
    #(200_000.0);
    $display("BENCH FAIL: watchdog after 200 us");
    $finish;
  end

  task automatic fail(string text);
    failures++;
    $display("FAIL trial %0d: %s", trials, text);
  endtask

  // Drive one flit for the next rising edge of ring_clk
  task automatic drive(logic valid, logic start, logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_start = start;
    ring_in_data = data;
  endtask

  // Sample the node's output one step after a rising edge
  task automatic sample(output logic valid, output logic start, output logic [15:0] data);
    @(posedge ring_clk);
    #(0.5);
    valid = ring_out_valid;
    start = ring_out_start;
    data = ring_out_data;
  endtask

  // Pulse the ring reset for about 20 ns, rising at the given offset after a rising edge of ring_clk, and
  // return just after E1', the first rising edge after the pin rises
  task automatic ring_reset(real rise_offset_ns);
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(rise_offset_ns);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
  endtask

  // A read of LANES whose header reaches the node at edge E<first>' after the pin rises, and its data flit at the
  // edge after. The registers hold their reset values up to E3', so nothing that arrives by then leaves the
  // node, and the header at E4' is the first that the node takes.
  task automatic release_trial(int first, real rise_offset_ns);
    logic valid[2];
    logic start[2];
    logic [15:0] data[2];
    logic [15:0] header;
    logic [15:0] filler;
    int failures_before = failures;
    trials++;
    header = {1'b0, 3'd1, 4'd0, ADDR_LANES};
    filler = {8'h7f, 8'($urandom(seed + trials))};
    ring_reset(rise_offset_ns);

    // Idle from E2' up to the edge before the header's
    for (int edge_index = 2; edge_index < first; edge_index++)
      drive(1'b0, 1'b0, 16'($urandom));
    drive(1'b1, 1'b1, header);
    fork
      begin
        drive(1'b1, 1'b0, filler);
        drive(1'b0, 1'b0, '0);
      end
      begin
        for (int slot = 0; slot < 2; slot++)
          sample(valid[slot], start[slot], data[slot]);
      end
    join

    // Judge each flit by the edge at which it reached the node
    for (int slot = 0; slot < 2; slot++) begin
      int arrival = first + slot;
      if (arrival <= 3) begin
        if (valid[slot] !== 1'b0)
          fail($sformatf("a flit that arrived at E%0d' left the node (valid %b start %b data %h)", arrival,
                         valid[slot], start[slot], data[slot]));
      end else if (first == 3) begin
        if (valid[slot] !== 1'b1 || start[slot] !== 1'b0 || data[slot] !== filler)
          fail($sformatf("the data flit at E4' after a dropped header left as valid %b start %b data %h",
                         valid[slot], start[slot], data[slot]));
      end else if (slot == 0) begin
        if (valid[0] !== 1'b1 || start[0] !== 1'b1 || data[0] !== {1'b1, header[14:0]})
          fail($sformatf("the header at E4' left as valid %b start %b data %h, not served", valid[0], start[0],
                         data[0]));
      end else if (valid[1] !== 1'b1 || start[1] !== 1'b0 || data[1] === filler || $isunknown(data[1])) begin
        fail($sformatf("the read at E4' came back with %h in place of LANES", data[1]));
      end
    end
    if (failures != failures_before)
      failed_trials++;
    repeat (4) drive(1'b0, 1'b0, '0);
    $display("trial %0d: header at E%0d', pin rising %.3f ns after an edge", trials, first, rise_offset_ns);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));

    // Bring both domains out of reset
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    core_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    // Put the header at E2', E3' and E4', with the pin rising at eight phases of ring_clk
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int first = 2; first <= 4; first++)
        release_trial(first, 0.1 + (RING_PERIOD_NS - 0.2) * phase / (PHASES - 1));
    end

    if (failures == 0 && trials == 3 * PHASES)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d trials failed", failed_trials, trials);
    $finish;
  end

endmodule
