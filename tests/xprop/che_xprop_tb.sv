// Four-state reset check
`timescale 1ns/1ps
module che_xprop_tb;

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
  logic [15:0] scan_out;

  real reset_ns = 20.0;
  int unsigned errors = 0;
  int unsigned checked = 0;
  bit checking = 1'b0;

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

  // Run both clocks
  always #0.34 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  // Check control outputs at every core edge once the resets have acted
  always @(posedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({pilot_tready, atom_tvalid, atom_tlast, ring_out_valid, ring_out_start, scan_out})) begin
        errors++;
        if (errors <= 10)
          $display("[%0.3f ns] unknown control output: pilot_tready %b atom_tvalid %b atom_tlast %b ring_out_valid %b ring_out_start %b scan_out %h",
                   $realtime, pilot_tready, atom_tvalid, atom_tlast, ring_out_valid, ring_out_start, scan_out);
      end
    end
  end

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    $display("xprop: both resets low for %0.1f ns from an unknown state", reset_ns);

    // Hold both resets for the stated minimum, then release them apart
    #(reset_ns);
    core_rst_n = 1'b1;
    #1.3;
    ring_rst_n = 1'b1;

    // Check from the first edge after release for 2,000 core cycles
    checking = 1'b1;
    repeat (2000) @(posedge core_clk);
    checking = 1'b0;

    $display("xprop: %0d cycles checked, %0d with an unknown control output", checked, errors);
    if (errors != 0) begin
      $error("control outputs unknown after reset");
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
