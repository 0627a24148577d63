// Lane product check
`timescale 1ns / 1ps

module che_lane_products_tb;

  localparam int CYCLES = 200000;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic active = 1'b0;
  logic [1:0] op = '0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] coef = '0;
  logic [35:0] factor = '0;
  logic [31:0] y;
  logic [31:0] power;
  logic signed [34:0] product_re;
  logic signed [34:0] product_im;

  che_lane #(.ODD(1'b1)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .active(active),
    .op(op),
    .a(a),
    .b(b),
    .coef(coef),
    .factor(factor),
    .y(y),
    .power(power),
    .product_re(product_re),
    .product_im(product_im)
  );

  always #0.5 clk = ~clk;

  // Exact complex product of the lane's operand and coefficient, as the lane's outputs define it
  function automatic logic signed [69:0] expected(input logic [1:0] kind, input logic [31:0] in_a,
                                                   input logic [31:0] in_b, input logic [31:0] in_coef,
                                                   input logic [35:0] in_factor);
    longint x_re;
    longint x_im;
    longint c_re;
    longint c_im;
    longint p_re;
    longint p_im;
    case (kind)
      2'd1: begin
        x_re = longint'($signed(in_factor[35:18]));
        x_im = longint'($signed(in_factor[17:0]));
      end
      2'd0: begin
        x_re = longint'($signed(in_a[31:16])) - longint'($signed(in_b[31:16]));
        x_im = longint'($signed(in_a[15:0])) - longint'($signed(in_b[15:0]));
      end
      default: begin
        x_re = longint'($signed(in_a[31:16]));
        x_im = longint'($signed(in_a[15:0]));
      end
    endcase
    c_re = longint'($signed(in_coef[31:16]));
    c_im = longint'($signed(in_coef[15:0]));
    if (kind == 2'd2) begin
      p_re = x_re * c_re + x_im * c_im;
      p_im = x_im * c_re - x_re * c_im;
    end else begin
      p_re = x_re * c_re - x_im * c_im;
      p_im = x_re * c_im + x_im * c_re;
    end
    expected = {35'(p_re), 35'(p_im)};
  endfunction

  // Draw a 16-bit part, often at an extreme value
  function automatic logic [15:0] draw16();
    case ($urandom_range(7))
      0: draw16 = 16'h8000;
      1: draw16 = 16'h7fff;
      2: draw16 = 16'hffff;
      3: draw16 = 16'h0001;
      default: draw16 = 16'($urandom);
    endcase
  endfunction

  function automatic logic [17:0] draw18();
    case ($urandom_range(7))
      0: draw18 = 18'h20000;
      1: draw18 = 18'h1ffff;
      2: draw18 = 18'h3ffff;
      default: draw18 = 18'($urandom);
    endcase
  endfunction

  logic signed [69:0] queue [$];
  int errors = 0;
  int compared = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("lane products: %0d cycles, seed %0d", CYCLES, seed);

    // Reset, then run the lane every cycle
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    active = 1'b1;
    for (int cycle = 0; cycle < CYCLES + LATENCY; cycle++) begin
      #0.1;
      op = 2'($urandom_range(3));
      a = {draw16(), draw16()};
      b = {draw16(), draw16()};
      coef = {draw16(), draw16()};
      factor = {draw18(), draw18()};
      queue.push_back(expected(op, a, b, coef, factor));
      @(posedge clk);
      #0.05;
      if (queue.size() > LATENCY) begin
        logic signed [69:0] want;
        want = queue.pop_front();
        compared++;
        if ({product_re, product_im} !== want) begin
          errors++;
          if (errors <= 10)
            $display("lane products: cycle %0d: product %0d %0d, expected %0d %0d", cycle, product_re,
                     product_im, want[69:35], want[34:0]);
        end
      end
      if (cycle % 50000 == 0)
        $display("lane products: cycle %0d, %0d compared, %0d errors", cycle, compared, errors);
    end
    if (errors == 0 && compared >= CYCLES)
      $display("LANE PRODUCTS PASS: %0d products exact", compared);
    else
      $display("LANE PRODUCTS FAIL: %0d of %0d products wrong", errors, compared);
    $finish;
  end

endmodule
