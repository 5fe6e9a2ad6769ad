// Four-state reset check of the chip from unknown values
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real TRACK_PERIOD = 9.95;
  localparam real SCLK_PERIOD = 50.0;
  localparam real RESET_START = 1.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real RUN_LENGTH = 5000.0;

  logic       core_clk;
  logic       trk_clk;
  logic [7:0] trk_data;
  logic       trk_sof;
  logic       trk_valid;
  wire        rw_clk;
  wire  [7:0] rw_data;
  wire        rw_valid;
  logic       rw_hold;
  wire        rw_overflow;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        spi_irq;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;

  prehnite dut (
    .core_clk   (core_clk),
    .trk_clk    (trk_clk),
    .trk_data   (trk_data),
    .trk_sof    (trk_sof),
    .trk_valid  (trk_valid),
    .rw_clk     (rw_clk),
    .rw_data    (rw_data),
    .rw_valid   (rw_valid),
    .rw_hold    (rw_hold),
    .rw_overflow(rw_overflow),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .spi_irq    (spi_irq),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // Clocks
  // The track clock starts a third of a period late, so its edges drift across core_clk.
  initial begin
    core_clk = 0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    trk_clk = 0;
    #(TRACK_PERIOD / 3.0);
    forever #(TRACK_PERIOD / 2.0) trk_clk = ~trk_clk;
  end

  // Quiet inputs
  initial begin
    trk_data = 8'h00;
    trk_sof = 0;
    trk_valid = 0;
    rw_hold = 0;
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    scan_en = 0;
    test_mode = 0;
  end

  // Reset at its minimum length
  // The reset falls ahead of the first clock edge, since the design's assertions hold only once
  // the internal resets are known.
  real release_time;

  initial begin
    rst_n = 1;
    #RESET_START;
    rst_n = 0;
    #RESET_LENGTH;
    rst_n = 1;
    release_time = $realtime;
  end

  // Net checks
  // Each net is reported once, at the first time that it is seen unknown.
  int failures;
  int checked;
  string reported[$];

  function automatic void check_known(input string name, input bit unknown);
    checked++;
    if (!unknown)
      return;
    foreach (reported[i])
      if (reported[i] == name)
        return;
    reported.push_back(name);
    failures++;
    $display("FAIL %s is unknown at %0.3f ns", name, $realtime);
  endfunction

  `define KNOWN(net) check_known(`"net`", $isunknown(net))

  task automatic check_outputs();
    `KNOWN(spi_miso);
    `KNOWN(spi_irq);
    `KNOWN(rw_clk);
    `KNOWN(rw_data);
    `KNOWN(rw_valid);
    `KNOWN(rw_overflow);
  endtask

  task automatic check_controls();
    // Clocks and resets
    `KNOWN(dut.u_core.core_rst_n);
    `KNOWN(dut.u_core.dp_rst_n);
    `KNOWN(dut.u_core.trk_rst_n);
    `KNOWN(dut.u_core.rw_rst_n);
    `KNOWN(dut.u_core.spi_rst_n);
    `KNOWN(dut.u_core.clk_rw);
    `KNOWN(dut.u_core.rw_phase);
    `KNOWN(dut.u_core.u_c2_audit.gate_enable);
    `KNOWN(dut.u_core.u_c2_audit.gated_clk);
    `KNOWN(dut.u_core.u_c2_audit.hold_enable);
    `KNOWN(dut.u_core.u_c2_audit.hold_clk);

    // Register file
    `KNOWN(dut.u_core.track_enable);
    `KNOWN(dut.u_core.soft_reset);
    `KNOWN(dut.u_core.weak_threshold);
    `KNOWN(dut.u_core.idle_timeout);
    `KNOWN(dut.u_core.spi_armed);
    `KNOWN(dut.u_core.overflow_clear);
    `KNOWN(dut.u_core.req_toggle);
    `KNOWN(dut.u_core.ack_toggle);
    `KNOWN(dut.u_core.rsp_refused);

    // Track input and C1
    `KNOWN(dut.u_core.write_enable);
    `KNOWN(dut.u_core.fifo_valid);
    `KNOWN(dut.u_core.fifo_overflow);
    `KNOWN(dut.u_core.c1_valid);
    `KNOWN(dut.u_core.c1_first);
    `KNOWN(dut.u_core.c1_last);
    `KNOWN(dut.u_core.drop_header);
    `KNOWN(dut.u_core.drop_short);
    `KNOWN(dut.u_core.drop_orphan);
    `KNOWN(dut.u_core.u_c1_decoder.u_delay_ram.a_en);
    `KNOWN(dut.u_core.u_c1_decoder.u_delay_ram.b_en);

    // Writer, sets and banks
    `KNOWN(dut.u_core.wr_valid);
    `KNOWN(dut.u_core.wr_ready);
    `KNOWN(dut.u_core.land_valid);
    `KNOWN(dut.u_core.drop_set);
    `KNOWN(dut.u_core.close_valid);
    `KNOWN(dut.u_core.row_map0);
    `KNOWN(dut.u_core.row_map1);
    `KNOWN(dut.u_core.spi_valid);
    `KNOWN(dut.u_core.spi_ready);
    `KNOWN(dut.u_core.spi_data_valid);
    `KNOWN(dut.u_core.c2_read_valid);
    `KNOWN(dut.u_core.c2_data_valid);
    `KNOWN(dut.u_core.u_bank_array.g_bank[0].pin_en);
    `KNOWN(dut.u_core.u_bank_array.g_bank[0].pin_we);
    `KNOWN(dut.u_core.u_bank_array.g_bank[1].pin_en);
    `KNOWN(dut.u_core.u_bank_array.g_bank[1].pin_we);
    `KNOWN(dut.u_core.u_bank_array.g_bank[2].pin_en);
    `KNOWN(dut.u_core.u_bank_array.g_bank[2].pin_we);
    `KNOWN(dut.u_core.u_bank_array.g_bank[3].pin_en);
    `KNOWN(dut.u_core.u_bank_array.g_bank[3].pin_we);
    `KNOWN(dut.u_core.u_bank_array.g_bank[4].pin_en);
    `KNOWN(dut.u_core.u_bank_array.g_bank[4].pin_we);
    `KNOWN(dut.u_core.u_bank_array.g_bank[5].pin_en);
    `KNOWN(dut.u_core.u_bank_array.g_bank[5].pin_we);
    `KNOWN(dut.u_core.u_bank_array.g_bank[6].pin_en);
    `KNOWN(dut.u_core.u_bank_array.g_bank[6].pin_we);
    `KNOWN(dut.u_core.u_bank_array.g_bank[7].pin_en);
    `KNOWN(dut.u_core.u_bank_array.g_bank[7].pin_we);

    // Audit
    `KNOWN(dut.u_core.audit_done);
    `KNOWN(dut.u_core.audit_busy);
    `KNOWN(dut.u_core.rec_valid);
    `KNOWN(dut.u_core.miss_valid);
    `KNOWN(dut.u_core.flush_valid);

    // Log and records
    `KNOWN(dut.u_core.log_clearing);
    `KNOWN(dut.u_core.log_valid);
    `KNOWN(dut.u_core.log_ready);
    `KNOWN(dut.u_core.log_rdata_valid);
    `KNOWN(dut.u_core.rec_ready);
    `KNOWN(dut.u_core.miss_ready);
    `KNOWN(dut.u_core.flush_ready);
    `KNOWN(dut.u_core.u_margin_log.ram_en);
    `KNOWN(dut.u_core.u_margin_log.ram_we);
    `KNOWN(dut.u_core.q_valid);
    `KNOWN(dut.u_core.q_take);
    `KNOWN(dut.u_core.overflow_flag);
    `KNOWN(dut.u_core.record_dropped);
  endtask

  // Outputs are judged from 10 ns into the reset, controls from two core cycles after its
  // release, when every domain has left reset. Both are sampled four times a core cycle.
  bit judge_outputs;
  bit judge_controls;

  initial begin
    #(RESET_START + 10.0);
    judge_outputs = 1;
    #(RESET_LENGTH - 10.0 + 2.0 * CORE_PERIOD);
    judge_controls = 1;
  end

  always begin
    #(CORE_PERIOD / 4.0);
    if (judge_outputs)
      check_outputs();
    if (judge_controls)
      check_controls();
  end

  // SPI read of ID, 1 us after the release
  logic [69:0] answer;
  logic [7:0]  read_status;
  logic [31:0] read_data;

  task automatic spi_read(input bit [15:0] address);
    bit [69:0] request;
    request = {8'h03, address, 46'h0};
    spi_cs_n = 0;
    for (int edge_number = 1; edge_number <= 70; edge_number++) begin
      spi_mosi = request[70 - edge_number];
      #(SCLK_PERIOD / 2.0);
      answer[70 - edge_number] = spi_miso;
      `KNOWN(spi_miso);
      spi_sclk = 1;
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 0;
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    read_status = answer[39:32];
    read_data = answer[31:0];
  endtask

  initial begin
    wait (release_time > 0.0);
    #1000.0;
    spi_read(16'h0000);
    if (read_status !== 8'h00 || read_data !== 32'h50520001) begin
      failures++;
      $display("FAIL read of ID gave status %h data %h", read_status, read_data);
    end else begin
      $display("PASS read of ID after the reset gave %h", read_data);
    end
  end

  // Verdict
  initial begin
    #(RESET_START + RESET_LENGTH + RUN_LENGTH);
    if (dut.u_core.log_clearing !== 1'b0) begin
      failures++;
      $display("FAIL the log clear has not ended %0.0f ns after the release", RUN_LENGTH);
    end
    $display("%0d net samples judged, %0d nets unknown", checked, failures);
    if (failures == 0) begin
      $display("PASS fourstate");
    end else begin
      $display("FAIL fourstate");
      $error("unknown values after reset");
    end
    $finish;
  end

endmodule
