// Unit bench of clock_reset: reset release, soft reset, SPI reset and test mode
`timescale 1ns/1ps
module clock_reset_tb;

  logic core_clk = 1'b0;
  logic trk_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic spi_cs_n = 1'b1;
  logic soft_reset = 1'b0;
  logic spi_armed = 1'b0;
  logic clk_core;
  logic clk_trk;
  logic clk_spi;
  logic clk_rw;
  logic rw_phase;
  logic rw_clk;
  logic core_rst_n;
  logic dp_rst_n;
  logic trk_rst_n;
  logic rw_rst_n;
  logic spi_rst_n;
  logic gated_clk;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;

  int errors = 0;
  int gated_edges = 0;

  always #4.3475 core_clk = !core_clk;
  always #4.975 trk_clk = !trk_clk;
  always #25.0 spi_sclk = !spi_sclk;

  clock_reset dut (
    .core_clk  (core_clk),
    .trk_clk   (trk_clk),
    .spi_sclk  (spi_sclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .spi_cs_n  (spi_cs_n),
    .soft_reset(soft_reset),
    .spi_armed (spi_armed),
    .clk_core  (clk_core),
    .clk_trk   (clk_trk),
    .clk_spi   (clk_spi),
    .clk_rw    (clk_rw),
    .rw_phase  (rw_phase),
    .rw_clk    (rw_clk),
    .core_rst_n(core_rst_n),
    .dp_rst_n  (dp_rst_n),
    .trk_rst_n (trk_rst_n),
    .rw_rst_n  (rw_rst_n),
    .spi_rst_n (spi_rst_n)
  );

  clock_gate u_gate (
    .clk        (clk_core),
    .enable     (gate_enable),
    .test_enable(gate_test),
    .gated_clk  (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic expect_level(input string name, input logic value, input logic expected);
    if (value !== expected) begin
      $display("FAIL %s is %b, expected %b at %0t", name, value, expected, $time);
      errors++;
    end
  endtask

  // Edges of a clock until a reset releases
  task automatic count_release(input string name, ref logic clock, ref logic reset, input int expected);
    int edges;
    edges = 0;
    while (!reset && edges < 10) begin
      @(posedge clock);
      #0.1;
      edges++;
    end
    if (edges != expected) begin
      $display("FAIL %s released after %0d edges, expected %0d", name, edges, expected);
      errors++;
    end
  endtask

  initial begin
    // The reset falls after time zero, so that a four-state simulator sees its edge
    #1 rst_n = 1'b0;

    // Every reset is asserted while rst_n is low
    #29;
    expect_level("core_rst_n", core_rst_n, 1'b0);
    expect_level("dp_rst_n", dp_rst_n, 1'b0);
    expect_level("trk_rst_n", trk_rst_n, 1'b0);
    expect_level("rw_rst_n", rw_rst_n, 1'b0);
    expect_level("spi_rst_n", spi_rst_n, 1'b0);
    expect_level("rw_clk", rw_clk, 1'b0);

    // Release through two flops in each domain
    @(negedge core_clk);
    rst_n = 1'b1;
    fork
      count_release("core_rst_n", core_clk, core_rst_n, 2);
      count_release("trk_rst_n", trk_clk, trk_rst_n, 2);
    join
    count_release("dp_rst_n", core_clk, dp_rst_n, 1);
    repeat (6) @(posedge core_clk);
    expect_level("rw_rst_n", rw_rst_n, 1'b1);

    // Divider and forwarded clock
    repeat (4) begin
      @(posedge core_clk);
      #0.1;
      expect_level("clk_rw", clk_rw, rw_phase);
    end

    // Soft reset: one cycle later in and out
    @(negedge core_clk);
    soft_reset = 1'b1;
    @(posedge core_clk);
    #0.1;
    expect_level("dp_rst_n on soft reset", dp_rst_n, 1'b0);
    expect_level("core_rst_n on soft reset", core_rst_n, 1'b1);
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    soft_reset = 1'b0;
    @(posedge core_clk);
    #0.1;
    expect_level("dp_rst_n after soft reset", dp_rst_n, 1'b1);

    // SPI side reset: needs the arm bit and a low chip select
    expect_level("spi_rst_n unarmed", spi_rst_n, 1'b0);
    spi_cs_n = 1'b0;
    #1;
    expect_level("spi_rst_n unarmed, selected", spi_rst_n, 1'b0);
    spi_armed = 1'b1;
    #1;
    expect_level("spi_rst_n armed, selected", spi_rst_n, 1'b1);
    spi_cs_n = 1'b1;
    #1;
    expect_level("spi_rst_n deselected", spi_rst_n, 1'b0);
    spi_cs_n = 1'b0;

    // Asynchronous assertion mid-cycle
    @(posedge core_clk);
    #2;
    rst_n = 1'b0;
    #0.1;
    expect_level("core_rst_n async", core_rst_n, 1'b0);
    expect_level("dp_rst_n async", dp_rst_n, 1'b0);
    expect_level("trk_rst_n async", trk_rst_n, 1'b0);
    expect_level("rw_rst_n async", rw_rst_n, 1'b0);
    expect_level("spi_rst_n async", spi_rst_n, 1'b0);
    #100;

    // Test mode: core_clk everywhere, pad reset on every net, soft reset ignored
    test_mode = 1'b1;
    soft_reset = 1'b1;
    spi_cs_n = 1'b1;
    spi_armed = 1'b0;
    #1;
    rst_n = 1'b1;
    #0.1;
    expect_level("core_rst_n test", core_rst_n, 1'b1);
    expect_level("dp_rst_n test", dp_rst_n, 1'b1);
    expect_level("trk_rst_n test", trk_rst_n, 1'b1);
    expect_level("rw_rst_n test", rw_rst_n, 1'b1);
    expect_level("spi_rst_n test", spi_rst_n, 1'b1);
    repeat (6) begin
      @(core_clk);
      #0.1;
      expect_level("clk_trk test", clk_trk, core_clk);
      expect_level("clk_spi test", clk_spi, core_clk);
      expect_level("clk_rw test", clk_rw, core_clk);
    end
    rst_n = 1'b0;
    #0.1;
    expect_level("dp_rst_n test reset", dp_rst_n, 1'b0);
    expect_level("spi_rst_n test reset", spi_rst_n, 1'b0);
    rst_n = 1'b1;
    test_mode = 1'b0;
    soft_reset = 1'b0;

    // Clock gate: enable and test enable both open it
    repeat (4) @(posedge core_clk);
    gated_edges = 0;
    @(negedge core_clk);
    gate_enable = 1'b1;
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    gate_enable = 1'b0;
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    gate_test = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.1;
    if (gated_edges != 8) begin
      $display("FAIL clock gate passed %0d edges, expected 8", gated_edges);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS clock_reset");
    end else begin
      $display("FAIL clock_reset: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL clock_reset: watchdog");
    $finish;
  end

endmodule
