// Smoke bench of prehnite_core: one uncorrectable codeword in, its type 2 record out
`timescale 1ns/1ps
module core_smoke_tb;

  logic       core_clk = 1'b0;
  logic       trk_clk = 1'b0;
  logic [7:0] trk_data = 8'h00;
  logic       trk_sof = 1'b0;
  logic       trk_valid = 1'b0;
  logic       rw_clk;
  logic [7:0] rw_data;
  logic       rw_valid;
  logic       rw_overflow;
  logic       spi_miso;
  logic       spi_irq;
  logic       rst_n = 1'b1;

  logic [7:0] record [4];
  int         count = 0;

  always #4.3475 core_clk = !core_clk;
  always #4.975 trk_clk = !trk_clk;

  prehnite_core dut (
    .core_clk   (core_clk),
    .trk_clk    (trk_clk),
    .trk_data   (trk_data),
    .trk_sof    (trk_sof),
    .trk_valid  (trk_valid),
    .rw_clk     (rw_clk),
    .rw_data    (rw_data),
    .rw_valid   (rw_valid),
    .rw_hold    (1'b0),
    .rw_overflow(rw_overflow),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .spi_irq    (spi_irq),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  // Formatter
  always @(posedge rw_clk) begin
    if (rw_valid && count < 4) begin
      record[count] = rw_data;
      count++;
    end
  end

  task automatic send(input logic sof, input logic [7:0] data);
    @(posedge trk_clk);
    #1.0;
    trk_valid = 1'b1;
    trk_sof = sof;
    trk_data = data;
  endtask

  initial begin
    // The reset falls after time zero, so that a four-state simulator sees its edge
    #1 rst_n = 1'b0;
    #200;
    rst_n = 1'b1;

    // The log clears for 256 core cycles after reset
    repeat (300) @(posedge core_clk);
    if ($isunknown({rw_clk, rw_data, rw_valid, rw_overflow, spi_miso, spi_irq})) begin
      $display("FAIL core_smoke: unknown output after reset");
      $finish;
    end

    // Track 3, set 5, row 7, then a body of random bytes
    send(1'b1, 8'h03);
    send(1'b0, 8'h05);
    send(1'b0, 8'h07);
    for (int i = 0; i < 240; i++) begin
      send(1'b0, 8'($urandom));
    end
    @(posedge trk_clk);
    #1.0;
    trk_valid = 1'b0;
    trk_sof = 1'b0;

    wait (count == 4);
    if (count == 4 && record[0] == 8'h23 && record[1] == 8'h05 && record[2] == 8'h07 && record[3] == 8'h00
        && !rw_overflow) begin
      $display("PASS core_smoke: record %02x %02x %02x %02x", record[0], record[1], record[2], record[3]);
    end else begin
      $display("FAIL core_smoke: %0d bytes, record %02x %02x %02x %02x", count, record[0], record[1], record[2],
               record[3]);
    end
    $finish;
  end

  initial begin
    #60us;
    $display("FAIL core_smoke: watchdog, %0d bytes", count);
    $finish;
  end

endmodule
