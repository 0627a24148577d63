// Array reads past the end in a bench run
//
// Bound into che_refit and che_rowfactor. Each read counts the cycles outside reset in which its
// index is outside its array, and the count is printed at the end of the run with the verdict of
// the read proofs. A read that the proofs call not reached fails the run if it is ever counted.
// +read_unreached=N makes read N count as not reached, for the control of read_monitor.py.
module che_read_counter #(
  parameter int    READ = 0,
  parameter string NAME = "",
  parameter bit    REACHED = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic outside
);

  longint unsigned cycles = 0;
  bit reached = REACHED;

  initial begin
    int unreached;
    if ($value$plusargs("read_unreached=%d", unreached) && unreached == READ)
      reached = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && outside === 1'b1)
      cycles <= cycles + 1;
  end

  final begin
    $display("READ MONITOR: read %0d %s: %0d cycles out of range, proofs: %s", READ, NAME, cycles,
             reached ? "reached" : "not reached");
    if (!reached && cycles != 0)
      $error("READ MONITOR FAIL: read %0d %s out of range in %0d cycles, which the proofs call not reached",
             READ, NAME, cycles);
  end

endmodule

module che_refit_read_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] gram_entry,
  input logic [2:0] next_decide_slot,
  input logic [2:0] next_plan_slot,
  input logic [2:0] slot,
  input logic       planned_s5,
  input logic [3:0] planned_m,
  input logic [3:0] slack_index
);

  localparam int ATOMS = 12;
  localparam int THREADS = 6;

  che_read_counter #(.READ(1), .NAME("position_a[gram_entry]"), .REACHED(1'b1)) u_read1 (
    .clk, .rst_n, .outside(gram_entry >= 4'(ATOMS)));

  che_read_counter #(.READ(2), .NAME("position_d[gram_entry]"), .REACHED(1'b1)) u_read2 (
    .clk, .rst_n, .outside(gram_entry >= 4'(ATOMS)));

  che_read_counter #(.READ(3), .NAME("threads[next_decide_slot]")) u_read3_decide (
    .clk, .rst_n, .outside(next_decide_slot >= 3'(THREADS)));

  che_read_counter #(.READ(3), .NAME("threads[next_plan_slot]")) u_read3_plan (
    .clk, .rst_n, .outside(next_plan_slot >= 3'(THREADS)));

  che_read_counter #(.READ(4), .NAME("operand_keep[slot]")) u_read4 (
    .clk, .rst_n, .outside(slot >= 3'(THREADS)));

  che_read_counter #(.READ(5), .NAME("lrow_ready[planned_thread.m]")) u_read5 (
    .clk, .rst_n, .outside(planned_s5 && planned_m >= 4'(ATOMS - 1)));

  che_read_counter #(.READ(6), .NAME("ready_move_e[slack_index]")) u_read6 (
    .clk, .rst_n, .outside(slack_index >= 4'(ATOMS - 1)));

endmodule

module che_rowfactor_read_monitor #(
  parameter int SLOTS = 2,
  parameter int STEP_BITS = 2
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic [STEP_BITS-1:0] step_row
);

  che_read_counter #(.READ(7), .NAME("rounded_re[step_row]"), .REACHED(1'b1)) u_read7 (
    .clk, .rst_n, .outside(step_row >= STEP_BITS'(SLOTS)));

  che_read_counter #(.READ(8), .NAME("rounded_im[step_row]"), .REACHED(1'b1)) u_read8 (
    .clk, .rst_n, .outside(step_row >= STEP_BITS'(SLOTS)));

  che_read_counter #(.READ(9), .NAME("ka_row_value[step_row]"), .REACHED(1'b1)) u_read9 (
    .clk, .rst_n, .outside(step_row >= STEP_BITS'(SLOTS)));

endmodule

bind che_refit che_refit_read_monitor u_read_monitor (
  .clk, .rst_n, .gram_entry, .next_decide_slot, .next_plan_slot, .slot,
  .planned_s5(planned_thread.job == WORK_S5), .planned_m(planned_thread.m), .slack_index);

bind che_rowfactor che_rowfactor_read_monitor #(.SLOTS(SLOTS), .STEP_BITS(STEP_BITS)) u_read_monitor (
  .clk, .rst_n, .step_row);
