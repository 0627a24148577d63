// Spacing of the row factor requests in a bench run
//
// Bound into che_seq by the bench run of the mutant proofs. Counts the requests made outside reset and
// the least number of cycles between two of them, and prints both at the end of the run. The run fails
// if two came less than +request_gap=N cycles apart (4 if not given). request_monitor.py requires two
// requests or more across the runs.
module che_seq_request_monitor (
  input logic clk,
  input logic rst_n,
  input logic ka_request
);

  longint unsigned requests = 0;
  longint unsigned since = 0;
  longint unsigned least = 0;
  logic seen = 1'b0;
  int unsigned gap = 4;

  initial begin
    void'($value$plusargs("request_gap=%d", gap));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else begin
      since <= since + 1;
      if (ka_request) begin
        requests <= requests + 1;
        if (seen && (least == 0 || since + 1 < least))
          least <= since + 1;
        seen <= 1'b1;
        since <= 0;
      end
    end
  end

  final begin
    $display("REQUEST MONITOR: %0d requests, least spacing %0d cycles, bound %0d", requests, least, gap);
    if (requests >= 2 && least < gap)
      $error("REQUEST MONITOR FAIL: two requests %0d cycles apart, less than %0d", least, gap);
    else
      $display("REQUEST MONITOR PASS");
  end

endmodule

bind che_seq che_seq_request_monitor u_request_monitor (.clk(clk), .rst_n(rst_n), .ka_request(ka_request));
