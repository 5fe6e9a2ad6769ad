// Unit bench of margin_log behind clock_reset, with the rewrite port draining the queue
`timescale 1ns/1ps
module tb_margin_log;

  localparam realtime CORE_PERIOD = 8.695;

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        soft_reset = 1'b0;
  logic        rw_hold = 1'b0;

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

  logic [2:0]  weak_threshold = 3'd4;
  logic        land_valid = 1'b0;
  logic [3:0]  land_track = 4'h0;
  logic [7:0]  land_set = 8'h00;
  logic [5:0]  land_row = 6'h00;
  logic [2:0]  land_errors = 3'd0;
  logic        land_uncorrectable = 1'b0;
  logic        flush_valid = 1'b0;
  logic [3:0]  flush_track = 4'h0;
  logic [15:0] flush_count = 16'h0000;
  logic        flush_ready;
  logic        rec_valid = 1'b0;
  logic [7:0]  rec_set = 8'h00;
  logic [7:0]  rec_column = 8'h00;
  logic [3:0]  rec_degree = 4'h0;
  logic        rec_ready;
  logic        miss_valid = 1'b0;
  logic [7:0]  miss_set = 8'h00;
  logic [5:0]  miss_row = 6'h00;
  logic        miss_ready;
  logic        log_valid = 1'b0;
  logic        log_write = 1'b0;
  logic [7:0]  log_addr = 8'h00;
  logic [31:0] log_wdata = 32'h0;
  logic        log_ready;
  logic        log_rdata_valid;
  logic [31:0] log_rdata;
  logic        log_clearing;
  logic        q_valid;
  logic [31:0] q_record;
  logic        q_take;
  logic        overflow_clear = 1'b0;
  logic        overflow_flag;
  logic        record_dropped;
  logic [7:0]  rw_data;
  logic        rw_valid;
  logic        rw_overflow;

  logic [31:0] log_model [256];
  logic [31:0] expected [$];
  logic [31:0] popped [$];
  logic [31:0] sent [$];
  logic [31:0] assembling;
  int          byte_index = 0;
  int          errors = 0;
  int          drops_seen = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

  clock_reset u_clock_reset (
    .core_clk  (core_clk),
    .trk_clk   (1'b0),
    .spi_sclk  (1'b0),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .spi_cs_n  (1'b1),
    .soft_reset(soft_reset),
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

  margin_log dut (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .dp_rst_n          (dp_rst_n),
    .weak_threshold    (weak_threshold),
    .land_valid        (land_valid),
    .land_track        (land_track),
    .land_set          (land_set),
    .land_row          (land_row),
    .land_errors       (land_errors),
    .land_uncorrectable(land_uncorrectable),
    .flush_valid       (flush_valid),
    .flush_track       (flush_track),
    .flush_count       (flush_count),
    .flush_ready       (flush_ready),
    .rec_valid         (rec_valid),
    .rec_set           (rec_set),
    .rec_column        (rec_column),
    .rec_degree        (rec_degree),
    .rec_ready         (rec_ready),
    .miss_valid        (miss_valid),
    .miss_set          (miss_set),
    .miss_row          (miss_row),
    .miss_ready        (miss_ready),
    .log_valid         (log_valid),
    .log_write         (log_write),
    .log_addr          (log_addr),
    .log_wdata         (log_wdata),
    .log_ready         (log_ready),
    .log_rdata_valid   (log_rdata_valid),
    .log_rdata         (log_rdata),
    .log_clearing      (log_clearing),
    .q_valid           (q_valid),
    .q_record          (q_record),
    .q_take            (q_take),
    .rw_phase          (rw_phase),
    .overflow_clear    (overflow_clear),
    .overflow_flag     (overflow_flag),
    .record_dropped    (record_dropped)
  );

  rewrite_port u_rewrite_port (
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

  // Monitors
  always @(posedge clk_core) begin
    if (q_take && rw_phase && q_valid) begin
      popped.push_back(q_record);
    end
    if (record_dropped) begin
      drops_seen++;
    end
    if (log_clearing && log_ready) begin
      $display("ERROR: log access taken while clearing");
      errors++;
    end
  end

  always @(posedge rw_clk) begin
    if (rw_valid) begin
      assembling = {assembling[23:0], rw_data};
      byte_index++;
      if (byte_index == 4) begin
        sent.push_back(assembling);
        byte_index = 0;
      end
    end else begin
      byte_index = 0;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Drive on the falling edge, so the design samples stable values
  task automatic drive_edge();
    @(negedge clk_core);
  endtask

  // SPI-side log access as reg_file makes it
  task automatic log_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    drive_edge();
    log_valid = 1'b1;
    log_write = write;
    log_addr = addr;
    log_wdata = wdata;
    @(posedge clk_core);
    while (!log_ready) @(posedge clk_core);
    drive_edge();
    log_valid = 1'b0;
    rdata = 32'hx;
    if (!write) begin
      while (!log_rdata_valid) @(posedge clk_core);
      rdata = log_rdata;
    end else begin
      repeat (3) begin
        @(posedge clk_core);
        check(!log_rdata_valid, "read data valid after a write");
      end
    end
  endtask

  task automatic log_check(input logic [7:0] addr, input string what);
    logic [31:0] value;
    log_access(1'b0, addr, 32'h0, value);
    if (value !== log_model[addr]) begin
      $display("ERROR: %s: log word %02h is %08h, expected %08h", what, addr, value, log_model[addr]);
      errors++;
    end
  endtask

  task automatic log_check_all(input string what);
    for (int a = 0; a < 256; a++) begin
      log_check(8'(a), what);
    end
  endtask

  task automatic log_write_word(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    log_access(1'b1, addr, value, unused);
    log_model[addr] = value;
  endtask

  function automatic logic [31:0] c1_record(input logic [3:0] track, input logic [7:0] set,
                                            input logic [5:0] row, input logic [2:0] count,
                                            input bit uncorrectable);
    if (uncorrectable) begin
      return {4'd2, track, set, 2'b00, row, 8'h00};
    end
    return {4'd1, track, set, 2'b00, row, 5'h00, count};
  endfunction

  // A landing as c1_writer gives it, with the expected log and record updates
  task automatic land(input logic [3:0] track, input logic [7:0] set, input logic [5:0] row,
                      input logic [2:0] count, input bit uncorrectable);
    logic [3:0] bin;
    drive_edge();
    land_valid = 1'b1;
    land_track = track;
    land_set = set;
    land_row = row;
    land_errors = uncorrectable ? 3'd0 : count;
    land_uncorrectable = uncorrectable;
    drive_edge();
    land_valid = 1'b0;
    bin = uncorrectable ? 4'd6 : {1'b0, count};
    log_model[{track, bin}] = log_model[{track, bin}] + 32'd1;
    if (uncorrectable || (weak_threshold != 0 && count >= weak_threshold)) begin
      expected.push_back(c1_record(track, set, row, count, uncorrectable));
    end
  endtask

  // A flush as c2_audit gives it; returns the cycles until flush_ready
  task automatic flush(input logic [3:0] track, input logic [15:0] count, output int wait_cycles);
    drive_edge();
    flush_valid = 1'b1;
    flush_track = track;
    flush_count = count;
    wait_cycles = 0;
    @(posedge clk_core);
    while (!flush_ready) begin
      wait_cycles++;
      @(posedge clk_core);
    end
    wait_cycles++;
    drive_edge();
    flush_valid = 1'b0;
    log_model[{track, 4'd7}] = log_model[{track, 4'd7}] + {16'h0000, count};
  endtask

  task automatic column(input logic [7:0] set, input logic [7:0] col, input logic [3:0] degree);
    drive_edge();
    rec_valid = 1'b1;
    rec_set = set;
    rec_column = col;
    rec_degree = degree;
    @(posedge clk_core);
    check(rec_ready === 1'b1, "column record not taken at once");
    drive_edge();
    rec_valid = 1'b0;
  endtask

  task automatic wait_drained();
    int timeout = 0;
    cycles(4);
    while ((q_valid || rw_valid || sent.size() < popped.size()) && timeout < 2000) begin
      @(posedge clk_core);
      timeout++;
    end
    cycles(8);
  endtask

  task automatic compare_records(input string what);
    check(popped.size() == expected.size(),
          $sformatf("%s: %0d records popped, %0d expected", what, popped.size(), expected.size()));
    check(sent.size() == popped.size(),
          $sformatf("%s: %0d records sent, %0d popped", what, sent.size(), popped.size()));
    for (int i = 0; i < expected.size() && i < popped.size(); i++) begin
      if (popped[i] !== expected[i]) begin
        $display("ERROR: %s: record %0d is %08h, expected %08h", what, i, popped[i], expected[i]);
        errors++;
      end
    end
    for (int i = 0; i < sent.size() && i < popped.size(); i++) begin
      if (sent[i] !== popped[i]) begin
        $display("ERROR: %s: record %0d sent as %08h, popped as %08h", what, i, sent[i], popped[i]);
        errors++;
      end
    end
    expected.delete();
    popped.delete();
    sent.delete();
  endtask

  initial begin
    int cycles_clearing;
    int wait_cycles;
    int worst;
    logic [31:0] value;
    logic [31:0] word;

    // The fall from X starts every asynchronous reset in a four-state simulator
    rst_n = 1'b0;

    // Garbage in the log SRAM before the clear
    for (int a = 0; a < 256; a++) begin
      dut.u_log_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom();
      log_model[a] = 32'h0;
    end

    // Clear after rst_n
    cycles(3);
    #1 rst_n = 1'b1;
    @(posedge core_rst_n);
    check(!$isunknown({flush_ready, rec_ready, miss_ready, log_ready, log_rdata_valid, log_clearing,
                       q_valid, overflow_flag, record_dropped}), "control output unknown after reset");
    cycles_clearing = 0;
    @(posedge clk_core);
    while (log_clearing) begin
      cycles_clearing++;
      @(posedge clk_core);
    end
    check(cycles_clearing == 256, $sformatf("log clear took %0d cycles", cycles_clearing));
    log_check_all("after the clear");
    check(!overflow_flag && !q_valid, "queue or overflow flag not empty after reset");

    // Landings with records, one per 20 cycles
    for (int i = 0; i < 150; i++) begin
      land(4'($urandom_range(0, 15)), 8'($urandom()), 6'($urandom_range(0, 63)),
           3'($urandom_range(0, 5)), $urandom_range(0, 5) == 0);
      cycles($urandom_range(18, 30));
      if (i == 50) begin
        weak_threshold = 3'd0;
      end
      if (i == 100) begin
        weak_threshold = 3'd1;
      end
    end
    wait_drained();
    compare_records("landings");
    log_check_all("after landings");

    // Flushes back to back
    worst = 0;
    for (int t = 0; t < 16; t++) begin
      flush(4'(t), 16'($urandom()), wait_cycles);
      if (wait_cycles > worst) begin
        worst = wait_cycles;
      end
    end
    check(worst == 3, $sformatf("flush took %0d cycles", worst));
    log_check_all("after flushes");

    // Counts wrap, and a flush carries into the upper half
    log_write_word(8'h23, 32'hffffffff);
    land(4'h2, 8'h10, 6'h01, 3'd3, 1'b0);
    cycles(6);
    log_write_word(8'h57, 32'h0000ffff);
    flush(4'h5, 16'h0001, wait_cycles);
    log_check(8'h23, "wrap");
    log_check(8'h57, "carry");
    wait_drained();
    compare_records("wrap");

    // SPI, C1 and flush meet: SPI goes first, then the landing, then the flush
    weak_threshold = 3'd4;
    fork
      land(4'h9, 8'h20, 6'h02, 3'd1, 1'b0);
      flush(4'h9, 16'd5, wait_cycles);
      begin
        drive_edge();
        log_valid = 1'b1;
        log_write = 1'b0;
        log_addr = 8'h91;
        @(posedge clk_core);
        // the landing is registered on this edge, the SPI request is seen with it
        check(log_ready, "SPI not first on the log port");
        drive_edge();
        log_valid = 1'b0;
      end
    join
    check(wait_cycles == 7, $sformatf("flush behind SPI and landing took %0d cycles", wait_cycles));
    cycles(10);
    log_check(8'h91, "landing behind SPI");
    log_check(8'h97, "flush behind landing");

    // Collisions of the record sources: column, then C1, then missing row
    rw_hold = 1'b1;
    cycles(12);
    drive_edge();
    land_valid = 1'b1;
    land_track = 4'h3;
    land_set = 8'h30;
    land_row = 6'h05;
    land_errors = 3'd5;
    land_uncorrectable = 1'b0;
    log_model[8'h35] = log_model[8'h35] + 32'd1;
    drive_edge();
    land_valid = 1'b0;
    rec_valid = 1'b1;
    rec_set = 8'h30;
    rec_column = 8'd17;
    rec_degree = 4'd7;
    miss_valid = 1'b1;
    miss_set = 8'h30;
    miss_row = 6'd9;
    @(posedge clk_core);
    check(rec_ready && !miss_ready, "column record not first");
    drive_edge();
    rec_valid = 1'b0;
    @(posedge clk_core);
    check(!miss_ready, "missing row taken ahead of the landing record");
    @(posedge clk_core);
    check(miss_ready, "missing row not taken third");
    drive_edge();
    miss_valid = 1'b0;
    expected.push_back({4'd3, 4'h0, 8'h30, 8'd17, 8'd7});
    expected.push_back(c1_record(4'h3, 8'h30, 6'h05, 3'd5, 1'b0));
    expected.push_back({4'd4, 4'h0, 8'h30, 2'b00, 6'd9, 8'h00});

    // Missing rows stop at 8 records in the queue
    for (int i = 0; i < 8; i++) begin
      drive_edge();
      miss_valid = 1'b1;
      miss_set = 8'h31;
      miss_row = 6'(i);
      @(posedge clk_core);
      if (i < 5) begin
        check(miss_ready, $sformatf("missing row %0d refused below 8 records", i));
        expected.push_back({4'd4, 4'h0, 8'h31, 2'b00, 6'(i), 8'h00});
      end else begin
        check(!miss_ready, $sformatf("missing row %0d taken at 8 records", i));
      end
    end
    drive_edge();
    miss_valid = 1'b0;

    // Column records fill the queue and the rest are dropped
    for (int i = 0; i < 10; i++) begin
      column(8'h32, 8'(i), 4'(i));
      if (i < 8) begin
        expected.push_back({4'd3, 4'h0, 8'h32, 8'(i), 4'h0, 4'(i)});
      end
    end
    cycles(2);
    check(drops_seen == 2, $sformatf("%0d drops seen, 2 expected", drops_seen));
    check(overflow_flag, "overflow flag not set");

    // A landing record on a full queue is dropped too, but the log still counts it
    land(4'h4, 8'h33, 6'h06, 3'd0, 1'b1);
    expected.pop_back();
    cycles(3);
    check(drops_seen == 3, "landing record not dropped on a full queue");
    cycles(5);
    log_check(8'h46, "landing with a dropped record");

    // Overflow clear, with a drop in the same cycle keeping the flag
    drive_edge();
    overflow_clear = 1'b1;
    drive_edge();
    overflow_clear = 1'b0;
    cycles(1);
    check(!overflow_flag, "overflow flag not cleared");
    fork
      column(8'h34, 8'd1, 4'd6);
      begin
        drive_edge();
        overflow_clear = 1'b1;
        drive_edge();
        overflow_clear = 1'b0;
      end
    join
    cycles(2);
    check(overflow_flag, "drop with a clear lost the overflow flag");

    rw_hold = 1'b0;
    wait_drained();
    compare_records("collisions and overflow");

    // Records that meet a full queue are dropped, even in the cycle of a pop
    rw_hold = 1'b1;
    cycles(12);
    for (int i = 0; i < 16; i++) begin
      column(8'h35, 8'(i), 4'd6);
      expected.push_back({4'd3, 4'h0, 8'h35, 8'(i), 8'd6});
    end
    check(drops_seen == 4 && overflow_flag, "queue not full");
    rw_hold = 1'b0;
    begin
      int model_fill;
      int dropped;
      model_fill = 16;
      dropped = 0;
      drive_edge();
      for (int i = 0; i < 40; i++) begin
        rec_valid = 1'b1;
        rec_set = 8'h36;
        rec_column = 8'(i);
        rec_degree = 4'd8;
        @(posedge clk_core);
        if (model_fill < 16) begin
          expected.push_back({4'd3, 4'h0, 8'h36, 8'(i), 8'd8});
          model_fill++;
        end else begin
          dropped++;
        end
        if (q_take && rw_phase) begin
          model_fill--;
        end
        drive_edge();
      end
      rec_valid = 1'b0;
      cycles(2);
      check(drops_seen == 4 + dropped, $sformatf("%0d drops seen, %0d expected", drops_seen - 4, dropped));
      drops_seen = 4;
    end
    wait_drained();
    compare_records("full queue while draining");

    // Soft reset with records queued: the record being sent completes, the rest go
    rw_hold = 1'b1;
    cycles(12);
    for (int i = 0; i < 6; i++) begin
      column(8'h40, 8'(i), 4'd6);
    end
    rw_hold = 1'b0;
    @(posedge rw_valid);
    cycles(3);
    drive_edge();
    soft_reset = 1'b1;
    cycles(4);
    drive_edge();
    soft_reset = 1'b0;
    check(!q_valid, "queue not empty in soft reset");
    wait_drained();
    check(popped.size() == 1 && sent.size() == 1,
          $sformatf("soft reset: %0d popped, %0d sent, 1 expected", popped.size(), sent.size()));
    popped.delete();
    sent.delete();
    check(overflow_flag, "soft reset cleared the overflow flag");
    log_check_all("after soft reset");

    // Access in the first cycle after the soft reset ends
    drive_edge();
    soft_reset = 1'b1;
    cycles(4);
    drive_edge();
    soft_reset = 1'b0;
    @(posedge dp_rst_n);
    #1;
    land_valid = 1'b1;
    land_track = 4'h7;
    land_set = 8'h50;
    land_row = 6'd3;
    land_errors = 3'd4;
    land_uncorrectable = 1'b0;
    @(posedge clk_core);
    #1 land_valid = 1'b0;
    log_model[8'h74] = log_model[8'h74] + 1;
    expected.push_back(c1_record(4'h7, 8'h50, 6'd3, 3'd4, 1'b0));
    wait_drained();
    compare_records("landing at reset release");
    log_check(8'h74, "landing at reset release");

    // A soft reset cuts a flush; the audit restarts it after the reset
    drive_edge();
    flush_valid = 1'b1;
    flush_track = 4'hc;
    flush_count = 16'd9;
    cycles(1);
    drive_edge();
    soft_reset = 1'b1;
    flush_valid = 1'b0;
    cycles(4);
    drive_edge();
    soft_reset = 1'b0;
    cycles(4);
    log_check(8'hc7, "flush cut by soft reset");

    // rst_n clears the log and the flag again
    drive_edge();
    rst_n = 1'b0;
    cycles(12);
    check(log_clearing && !overflow_flag && !q_valid, "state in rst_n");
    drive_edge();
    rst_n = 1'b1;
    for (int a = 0; a < 256; a++) begin
      log_model[a] = 32'h0;
    end
    @(negedge log_clearing);
    log_check_all("after the second rst_n");

    if (errors == 0) begin
      $display("PASS: tb_margin_log");
    end else begin
      $display("FAIL: tb_margin_log, %0d errors", errors);
    end
    $finish;
  end

endmodule
