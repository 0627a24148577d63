// Row factor unit with spaced requests
module che_rowfactor_spaced #(
  parameter int LANES = 4,
  parameter int GAP = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ka_request,
  input  logic ka_correlate,
  input  logic [4:0] ka_row,
  input  logic [4:0] ka_index,
  input  logic [35:0] ka_dq,
  input  logic [127:0] kt_word,
  input  logic factor_advance,
  output logic [LANES/2-1:0][35:0] factor,
  input  logic corr_clear,
  input  logic corr_valid,
  input  logic corr_first,
  input  logic corr_last,
  input  logic signed [LANES-1:0][34:0] product_re,
  input  logic signed [LANES-1:0][34:0] product_im,
  output logic signed [47:0] corr_re,
  output logic signed [47:0] corr_im,
  output logic busy
);

  logic [4:0] wait_count;
  logic request;

  // Drop a request that comes less than GAP cycles after the last one passed
  assign request = ka_request && wait_count == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_count <= 5'd0;
    else if (request)
      wait_count <= 5'(GAP - 1);
    else if (wait_count != 5'd0)
      wait_count <= wait_count - 5'd1;
  end

  che_rowfactor #(.LANES(LANES)) u_rowfactor (
    .clk(clk),
    .rst_n(rst_n),
    .ka_request(request),
    .ka_correlate(ka_correlate),
    .ka_row(ka_row),
    .ka_index(ka_index),
    .ka_dq(ka_dq),
    .kt_word(kt_word),
    .factor_advance(factor_advance),
    .factor(factor),
    .corr_clear(corr_clear),
    .corr_valid(corr_valid),
    .corr_first(corr_first),
    .corr_last(corr_last),
    .product_re(product_re),
    .product_im(product_im),
    .corr_re(corr_re),
    .corr_im(corr_im),
    .busy(busy)
  );

endmodule
