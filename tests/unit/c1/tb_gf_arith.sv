// Exhaustive unit testbench of the GF(2^8) multiplier and inverse
module tb_gf_arith;

  logic       clk;
  logic       rst_n;
  logic [7:0] a;
  logic [7:0] b;
  logic [7:0] product;
  logic [7:0] inverse;
  int         failures;
  int         checks;

  gf_mul u_mul (
    .a       (a),
    .b       (b),
    .product (product)
  );

  gf_inverse u_inverse (
    .clk     (clk),
    .rst_n   (rst_n),
    .value   (a),
    .inverse (inverse)
  );

  // Shift-and-add reference, reduced by 0x11D
  function automatic logic [7:0] reference_mul(input logic [7:0] x, input logic [7:0] y);
    logic [15:0] wide;
    wide = 16'h0000;
    for (int i = 0; i < 8; i++) begin
      if (y[i]) begin
        wide = wide ^ (16'(x) << i);
      end
    end
    for (int i = 15; i >= 8; i--) begin
      if (wide[i]) begin
        wide = wide ^ (16'h011d << (i - 8));
      end
    end
    return wide[7:0];
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    failures = 0;
    checks = 0;
    rst_n = 1'b0;
    a = 8'h00;
    b = 8'h00;
    #12 rst_n = 1'b1;

    // Multiplier, every pair
    for (int x = 0; x < 256; x++) begin
      for (int y = 0; y < 256; y++) begin
        a = 8'(x);
        b = 8'(y);
        #1;
        checks++;
        if (product !== reference_mul(8'(x), 8'(y))) begin
          failures++;
          if (failures <= 10) begin
            $error("gf_mul %h * %h = %h, expected %h", x, y, product, reference_mul(8'(x), 8'(y)));
          end
        end
      end
    end

    // Inverse, every value, two cycles of latency
    for (int x = 0; x < 258; x++) begin
      @(negedge clk);
      a = 8'(x);
      if (x >= 2) begin
        logic [7:0] value;
        value = 8'(x - 2);
        checks++;
        if (value == 8'h00 ? inverse !== 8'h00 : reference_mul(value, inverse) !== 8'h01) begin
          failures++;
          if (failures <= 10) begin
            $error("gf_inverse %h = %h", value, inverse);
          end
        end
      end
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "GF bench failed");
    end
    $finish;
  end

endmodule
