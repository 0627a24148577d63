// Atom stream with long resets
module che_atom_out_long_reset #(
  parameter int EDGES = 2
) (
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

  logic [4:0] hold_count;
  logic unit_rst_n;

  // The unit's reset follows rst_n at once and stays low for EDGES - 1 more edges after it
  // rises, so every reset that the unit sees lasts EDGES edges or more, and any longer one
  // comes from a longer rst_n.
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_count <= 5'(EDGES - 1);
    else if (hold_count != 5'd0)
      hold_count <= hold_count - 5'd1;
  end

  assign unit_rst_n = rst_n && hold_count == 5'd0;

  che_atom_out u_atom_out (
    .clk(clk),
    .rst_n(unit_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready),
    .grid_stamp(grid_stamp),
    .cycle_now(cycle_now),
    .atom_tvalid(atom_tvalid),
    .atom_tready(atom_tready),
    .atom_tdata(atom_tdata),
    .atom_tlast(atom_tlast),
    .grid_sent(grid_sent),
    .grid_cycles(grid_cycles),
    .draining(draining)
  );

endmodule
