// Unit bench of rewrite_port behind clock_reset, with a formatter at rw_clk
`timescale 1ns/1ps
module rewrite_port_tb;

  localparam realtime CORE_PERIOD = 8.695;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rw_hold = 1'b0;
  logic        overflow_flag = 1'b0;
  logic        clk_core;
  logic        clk_trk;
  logic        clk_spi;
  logic        clk_rw;
  logic        rw_phase;
  logic        rw_clk;
  logic        core_rst_n;
  logic        dp_rst_n;
  logic        trk_rst_n;
  logic        rw_rst_n;
  logic        spi_rst_n;
  logic        q_valid;
  logic [31:0] q_record;
  logic        q_take;
  logic [7:0]  rw_data;
  logic        rw_valid;
  logic        rw_overflow;

  logic [31:0] queue [$];
  logic [31:0] sent [$];
  int          errors = 0;
  int          records = 0;
  int          pops = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  clock_reset u_clock_reset (
    .core_clk  (core_clk),
    .trk_clk   (1'b0),
    .spi_sclk  (1'b0),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .spi_cs_n  (1'b1),
    .soft_reset(1'b0),
    .spi_armed (1'b0),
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

  rewrite_port dut (
    .clk_rw       (clk_rw),
    .rw_rst_n     (rw_rst_n),
    .q_valid      (q_valid),
    .q_record     (q_record),
    .q_take       (q_take),
    .overflow_flag(overflow_flag),
    .rw_hold      (rw_hold),
    .rw_data      (rw_data),
    .rw_valid     (rw_valid),
    .rw_overflow  (rw_overflow)
  );

  // Record queue in the core domain, popped where q_take meets rw_phase
  assign q_valid = queue.size() != 0;
  assign q_record = q_valid ? queue[0] : 32'h0;

  always @(posedge clk_core) begin
    if (q_take && rw_phase) begin
      if (!q_valid) begin
        $display("FAIL pop of an empty queue");
        errors++;
      end else begin
        sent.push_back(queue.pop_front());
        pops++;
      end
    end
  end

  task automatic push(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_core);
      #0.5;
      queue.push_back($urandom);
    end
  endtask

  // Formatter: samples on rw_clk and counts bytes in fours
  realtime     launch_time = 0;
  realtime     hold_since = 0;
  realtime     latest_start = 0;
  logic        flag_at_launch = 1'b0;
  int          byte_index = 0;
  logic [31:0] assembled;

  always @(posedge clk_rw) begin
    launch_time = $realtime;
    flag_at_launch <= overflow_flag;
  end

  always @(posedge rw_clk) begin
    realtime delay;
    delay = $realtime - launch_time;
    if (rw_rst_n && (delay < 1.5 * CORE_PERIOD - 0.5 || delay > 1.5 * CORE_PERIOD + 0.5)) begin
      $display("FAIL rw_clk rose %0.3f ns after the launch", delay);
      errors++;
    end
    if (rw_overflow !== flag_at_launch) begin
      $display("FAIL rw_overflow %b, flag %b", rw_overflow, flag_at_launch);
      errors++;
    end
    if (rw_valid) begin
      if (byte_index == 0) begin
        if (rw_hold && $realtime - hold_since >= 3 * 2 * CORE_PERIOD) begin
          $display("FAIL record started with rw_hold high for %0.2f ns", $realtime - hold_since);
          errors++;
        end
        if (rw_hold && $realtime - hold_since > latest_start) begin
          latest_start = $realtime - hold_since;
        end
      end
      assembled = {assembled[23:0], rw_data};
      byte_index++;
      if (byte_index == 4) begin
        byte_index = 0;
        records++;
        if (sent.size() == 0) begin
          $display("FAIL record %08x was never taken", assembled);
          errors++;
        end else begin
          if (assembled !== sent[0]) begin
            $display("FAIL record %08x, expected %08x", assembled, sent[0]);
            errors++;
          end
          void'(sent.pop_front());
        end
      end
    end else if (byte_index != 0) begin
      $display("FAIL record cut after %0d bytes", byte_index);
      errors++;
      byte_index = 0;
    end
  end

  task automatic wait_empty;
    int guard;
    guard = 0;
    while ((queue.size() != 0 || byte_index != 0 || sent.size() != 0) && guard < 2000) begin
      @(posedge clk_core);
      guard++;
    end
    repeat (12) @(posedge clk_core);
    if (queue.size() != 0 || sent.size() != 0) begin
      $display("FAIL %0d queued and %0d sent records left", queue.size(), sent.size());
      errors++;
    end
  endtask

  initial begin
    // The reset falls after time zero, so that a four-state simulator sees its edge
    #1 rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #1.3 rst_n = 1'b1;
    if (rw_valid !== 1'b0 || rw_overflow !== 1'b0) begin
      $display("FAIL outputs after reset: valid %b overflow %b", rw_valid, rw_overflow);
      errors++;
    end
    repeat (10) @(posedge core_clk);

    // Single records, then records back to back
    push(1);
    wait_empty();
    push(12);
    wait_empty();

    // Overflow flag follows with the data
    overflow_flag = 1'b1;
    push(3);
    wait_empty();
    overflow_flag = 1'b0;
    repeat (8) @(posedge core_clk);

    // Hold raised at random phases while records wait
    for (int i = 0; i < 40; i++) begin
      push($urandom_range(1, 6));
      #($urandom_range(0, 20000) * 1ps);
      hold_since = $realtime;
      rw_hold = 1'b1;
      repeat ($urandom_range(8, 40)) @(posedge core_clk);
      #($urandom_range(0, 20000) * 1ps);
      rw_hold = 1'b0;
      wait_empty();
    end

    if (errors == 0 && records > 100 && pops == records) begin
      $display("PASS rewrite_port: %0d records, latest start %0.2f ns into rw_hold", records, latest_start);
    end else begin
      $display("FAIL rewrite_port: %0d errors, %0d records, %0d pops", errors, records, pops);
    end
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL rewrite_port: watchdog");
    $finish;
  end

endmodule
