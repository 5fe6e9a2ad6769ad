// Unit bench of spi_port, reg_file and margin_log behind clock_reset, with an SPI master and a bank model
`timescale 1ns/1ps
module tb_spi;

  localparam realtime CORE_PERIOD = 8.695;
  localparam int LANES = 8;

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        spi_irq;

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

  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        rsp_refused;
  logic [31:0] rsp_data;

  logic        track_enable;
  logic        soft_reset;
  logic [2:0]  weak_threshold;
  logic [23:0] idle_timeout;
  logic        spi_armed;
  logic        overflow_clear;

  logic        spi_valid;
  logic        spi_write;
  logic [2:0]  spi_bank;
  logic [8:0]  spi_addr;
  logic [63:0] spi_wdata;
  logic        spi_ready;
  logic        spi_data_valid;
  logic [63:0] spi_data;

  logic        log_valid;
  logic        log_write;
  logic [7:0]  log_addr;
  logic [31:0] log_wdata;
  logic        log_ready;
  logic        log_rdata_valid;
  logic [31:0] log_rdata;
  logic        log_clearing;

  logic        audit_done = 1'b0;
  logic        record_dropped = 1'b0;
  logic        stream_drop = 1'b0;
  logic        drop_set = 1'b0;
  logic        fifo_overflow = 1'b0;
  logic        audit_busy = 1'b0;
  logic [31:0] audit_cycles = 32'h0000_0801;
  logic [7:0]  last_set = 8'ha5;
  logic [6:0]  last_rows = 7'd64;
  logic [7:0]  cols_corrected = 8'd17;
  logic [7:0]  cols_failed = 8'd3;
  logic [15:0] roots_total = 16'd1234;

  logic        unused_flush_ready;
  logic        unused_rec_ready;
  logic        unused_miss_ready;
  logic        unused_q_valid;
  logic [31:0] unused_q_record;
  logic        unused_overflow_flag;
  logic        unused_record_dropped;

  // Bank model
  logic [63:0] bank_mem [8][512];
  int          bank_deny = 0;
  int          deny_left = 0;
  logic [6:0]  pipe_valid = '0;
  logic [63:0] pipe_data [7];
  int          bank_writes = 0;
  int          overflow_clears = 0;

  // SPI master timing
  realtime     half = 25.0;
  realtime     cs_setup = 0.0;
  realtime     lag = 0.0;
  realtime     gap = 100.0;
  int          stretch_at = 0;
  realtime     stretch = 0.0;
  logic [70:0] sampled;

  int          errors = 0;

  logic [15:0] unused_addresses [14] = '{16'h000d, 16'h000f, 16'h0010, 16'h0012, 16'h0015, 16'h001c,
                                         16'h00ff, 16'h0200, 16'h1fff, 16'h4000, 16'h8100, 16'ha001,
                                         16'hc000, 16'hffff};
  logic [7:0]  other_commands [6] = '{8'h00, 8'h01, 8'h12, 8'h82, 8'h83, 8'hff};

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #50ms;
    $display("FAIL: watchdog");
    $finish;
  end

  clock_reset u_clock_reset (
    .core_clk  (core_clk),
    .trk_clk   (1'b0),
    .spi_sclk  (spi_sclk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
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

  spi_port u_spi_port (
    .clk        (clk_spi),
    .rst_n      (core_rst_n),
    .spi_rst_n  (spi_rst_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rsp_refused(rsp_refused),
    .rsp_data   (rsp_data)
  );

  reg_file #(
    .LANES(LANES)
  ) u_reg_file (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .dp_rst_n       (dp_rst_n),
    .spi_cs_n       (spi_cs_n),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .rsp_refused    (rsp_refused),
    .rsp_data       (rsp_data),
    .track_enable   (track_enable),
    .soft_reset     (soft_reset),
    .weak_threshold (weak_threshold),
    .idle_timeout   (idle_timeout),
    .spi_armed      (spi_armed),
    .overflow_clear (overflow_clear),
    .spi_irq        (spi_irq),
    .spi_valid      (spi_valid),
    .spi_write      (spi_write),
    .spi_bank       (spi_bank),
    .spi_addr       (spi_addr),
    .spi_wdata      (spi_wdata),
    .spi_ready      (spi_ready),
    .spi_data_valid (spi_data_valid),
    .spi_data       (spi_data),
    .log_valid      (log_valid),
    .log_write      (log_write),
    .log_addr       (log_addr),
    .log_wdata      (log_wdata),
    .log_ready      (log_ready),
    .log_rdata_valid(log_rdata_valid),
    .log_rdata      (log_rdata),
    .audit_done     (audit_done),
    .record_dropped (record_dropped),
    .stream_drop    (stream_drop),
    .drop_set       (drop_set),
    .fifo_overflow  (fifo_overflow),
    .log_clearing   (log_clearing),
    .audit_busy     (audit_busy),
    .audit_cycles   (audit_cycles),
    .last_set       (last_set),
    .last_rows      (last_rows),
    .cols_corrected (cols_corrected),
    .cols_failed    (cols_failed),
    .roots_total    (roots_total)
  );

  margin_log u_margin_log (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .dp_rst_n          (dp_rst_n),
    .weak_threshold    (weak_threshold),
    .land_valid        (1'b0),
    .land_track        (4'h0),
    .land_set          (8'h00),
    .land_row          (6'h00),
    .land_errors       (3'd0),
    .land_uncorrectable(1'b0),
    .flush_valid       (1'b0),
    .flush_track       (4'h0),
    .flush_count       (16'h0000),
    .flush_ready       (unused_flush_ready),
    .rec_valid         (1'b0),
    .rec_set           (8'h00),
    .rec_column        (8'h00),
    .rec_degree        (4'h0),
    .rec_ready         (unused_rec_ready),
    .miss_valid        (1'b0),
    .miss_set          (8'h00),
    .miss_row          (6'h00),
    .miss_ready        (unused_miss_ready),
    .log_valid         (log_valid),
    .log_write         (log_write),
    .log_addr          (log_addr),
    .log_wdata         (log_wdata),
    .log_ready         (log_ready),
    .log_rdata_valid   (log_rdata_valid),
    .log_rdata         (log_rdata),
    .log_clearing      (log_clearing),
    .q_valid           (unused_q_valid),
    .q_record          (unused_q_record),
    .q_take            (1'b0),
    .rw_phase          (rw_phase),
    .overflow_clear    (overflow_clear),
    .overflow_flag     (unused_overflow_flag),
    .record_dropped    (unused_record_dropped)
  );

  // Bank port: a grant after bank_deny cycles, data 7 cycles after the grant
  assign spi_ready = spi_valid && deny_left == 0;
  assign spi_data_valid = pipe_valid[6];
  assign spi_data = pipe_data[6];

  always @(posedge clk_core) begin
    if (spi_valid && !spi_ready) begin
      deny_left <= deny_left - 1;
    end else begin
      deny_left <= bank_deny;
    end
    pipe_valid <= {pipe_valid[5:0], spi_valid && spi_ready && !spi_write};
    for (int i = 6; i > 0; i--) begin
      pipe_data[i] <= pipe_data[i - 1];
    end
    pipe_data[0] <= bank_mem[spi_bank][spi_addr];
    if (spi_valid && spi_ready && spi_write) begin
      bank_mem[spi_bank][spi_addr] <= spi_wdata;
      bank_writes++;
    end
    if (overflow_clear) begin
      overflow_clears++;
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

  // One frame of nbits edges; out[0] is bit 0, sampled[n] is what the master saw at edge n
  task automatic frame(input int nbits, input logic [69:0] out);
    sampled = '1;
    spi_cs_n = 1'b0;
    #(cs_setup);
    for (int n = 1; n <= nbits; n++) begin
      spi_mosi = out[n - 1];
      #(half - 0.5);
      sampled[n] = spi_miso;
      #0.5 spi_sclk = 1'b1;
      #(half) spi_sclk = 1'b0;
      if (n == stretch_at) begin
        #(stretch);
      end
    end
    #(lag);
    spi_cs_n = 1'b1;
    #1;
    check(spi_miso === 1'b1, "MISO not high after the frame");
    #(gap);
  endtask

  function automatic logic [69:0] bits_of(input logic [7:0] command, input logic [15:0] addr,
                                          input logic [31:0] data);
    logic [69:0] out;
    logic [55:0] word;
    out = '0;
    word = {command, addr, data};
    for (int i = 0; i < 56; i++) begin
      out[i] = word[55 - i];
    end
    return out;
  endfunction

  task automatic master_write(input logic [15:0] addr, input logic [31:0] data);
    frame(56, bits_of(8'h02, addr, data));
  endtask

  task automatic master_read(input logic [15:0] addr, output logic [7:0] status, output logic [31:0] data);
    logic [69:0] out;
    out = bits_of(8'h03, addr, 32'h0);
    out[69:24] = {$urandom(), $urandom()};
    frame(70, out);
    for (int i = 0; i < 8; i++) begin
      status[7 - i] = sampled[31 + i];
    end
    for (int i = 0; i < 32; i++) begin
      data[31 - i] = sampled[39 + i];
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [7:0] status, input logic [31:0] data,
                             input string what);
    logic [7:0]  got_status;
    logic [31:0] got_data;
    master_read(addr, got_status, got_data);
    if (got_status !== status || got_data !== data) begin
      $display("ERROR: %s: read %04h gave status %02h data %08h, expected %02h %08h", what, addr,
               got_status, got_data, status, data);
      errors++;
    end
  endtask

  task automatic pulse(ref logic event_line, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      event_line = 1'b1;
      @(negedge clk_core);
      event_line = 1'b0;
    end
  endtask

  task automatic random_phase();
    #($urandom_range(0, 8695) * 1ps);
  endtask

  initial begin
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] addr;
    logic [63:0] word;
    int          clears;
    int          writes;
    logic [69:0] tail;
    logic [69:0] out;

    // The fall from X starts every asynchronous reset in a four-state simulator
    rst_n = 1'b0;

    // Reads while the chip is in reset give ones
    #200;
    check(!$isunknown({spi_miso, spi_irq, track_enable, soft_reset, weak_threshold, idle_timeout, spi_armed,
                       overflow_clear, spi_valid, log_valid, req_toggle, ack_toggle}),
          "control output unknown in reset");
    expect_read(16'h0000, 8'hff, 32'hffffffff, "read in reset");

    // A frame running when the reset ends is ignored to its end
    fork
      master_write(16'h0002, 32'h0000_0002);
      begin
        #2500;
        rst_n = 1'b1;
      end
    join
    check(!soft_reset && track_enable, "frame across the reset release was taken");

    // First frame after the release: the log is still clearing
    check(log_clearing, "log clear already over");
    // The dummy cycles are stretched past the end of the clear, so a read that
    // waited for the log would come back in time with status 0
    stretch_at = 26;
    stretch = 3000.0;
    expect_read(16'h0100, 8'h01, 32'h0, "log read while clearing");
    stretch_at = 0;
    check(!log_clearing, "log clear not over");
    expect_read(16'h0100, 8'h00, 32'h0, "log read after clearing");

    // Reset values
    expect_read(16'h0000, 8'h00, 32'h5052_0001, "ID");
    expect_read(16'h0001, 8'h00, {16'h0, 8'd7, 8'(LANES)}, "CONFIG");
    expect_read(16'h0002, 8'h00, 32'h0000_0001, "CONTROL");
    expect_read(16'h0003, 8'h00, 32'h0000_0004, "WEAK");
    expect_read(16'h0004, 8'h00, 32'h0001_0000, "IDLE_TIMEOUT");
    expect_read(16'h0005, 8'h00, 32'h0, "IRQ_STATUS");
    expect_read(16'h0006, 8'h00, 32'h0, "IRQ_ENABLE");
    expect_read(16'h0007, 8'h00, 32'h0, "STATUS");
    expect_read(16'h0008, 8'h00, audit_cycles, "AUDIT_CYCLES");
    expect_read(16'h0009, 8'h00, {17'h0, last_rows, last_set}, "LAST_SET");
    expect_read(16'h000a, 8'h00, {roots_total, cols_failed, cols_corrected}, "C2_COLUMNS");
    expect_read(16'h000b, 8'h00, 32'h0, "DROPS");
    expect_read(16'h000c, 8'h00, 32'h0, "OVERFLOW");
    check(spi_armed, "SPI side not armed");

    // Status inputs
    audit_busy = 1'b1;
    expect_read(16'h0007, 8'h00, 32'h0000_0004, "STATUS audit_busy");
    audit_busy = 1'b0;

    // Read-write registers keep only their bits
    for (int i = 0; i < 8; i++) begin
      value = $urandom();
      master_write(16'h0003, value);
      expect_read(16'h0003, 8'h00, {29'h0, value[2:0]}, "WEAK");
      check(weak_threshold == value[2:0], "weak_threshold output");
      value = $urandom();
      master_write(16'h0004, value);
      expect_read(16'h0004, 8'h00, {8'h0, value[23:0]}, "IDLE_TIMEOUT");
      check(idle_timeout == value[23:0], "idle_timeout output");
      value = $urandom();
      master_write(16'h0006, value);
      expect_read(16'h0006, 8'h00, {27'h0, value[4:0]}, "IRQ_ENABLE");
    end
    master_write(16'h0002, 32'hffff_fffc);
    expect_read(16'h0002, 8'h00, 32'h0, "CONTROL cleared");
    check(!track_enable && !soft_reset, "CONTROL outputs");
    master_write(16'h0002, 32'h0000_0001);
    check(track_enable, "track_enable set");
    master_write(16'h0006, 32'h0);

    // Read-only registers ignore writes
    master_write(16'h0000, 32'h0);
    master_write(16'h0001, 32'h0);
    master_write(16'h000b, 32'hffff_ffff);
    expect_read(16'h0000, 8'h00, 32'h5052_0001, "ID after a write");
    expect_read(16'h0001, 8'h00, {16'h0, 8'd7, 8'(LANES)}, "CONFIG after a write");
    expect_read(16'h000b, 8'h00, 32'h0, "DROPS after a write");

    // Unused addresses read zero with status 0
    foreach (unused_addresses[i]) begin
      addr = unused_addresses[i];
      master_write(addr, 32'hffff_ffff);
      expect_read(addr, 8'h00, 32'h0, "unused address");
    end
    expect_read(16'h0002, 8'h00, 32'h0000_0001, "CONTROL after writes to unused addresses");
    expect_read(16'h0005, 8'h00, 32'h0, "IRQ_STATUS after writes to unused addresses");
    check(bank_writes == 0, "unused address wrote a bank");
    check(overflow_clears == 0, "unused address cleared the overflow flag");

    // Log words
    for (int i = 0; i < 256; i++) begin
      expect_read(16'h0100 + 16'(i), 8'h00, 32'h0, "log word after clear");
    end
    for (int i = 0; i < 12; i++) begin
      addr = 16'h0100 + 16'($urandom_range(0, 255));
      value = $urandom();
      master_write(addr, value);
      expect_read(addr, 8'h00, value, "log word");
    end

    // Bank words through the bank data register, with grants after 0 to 4 cycles
    for (int i = 0; i < 24; i++) begin
      bank_deny = i % 5;
      addr = 16'h2000 + 16'($urandom_range(0, 8191) & 16'h1ffe);
      word = {$urandom(), $urandom()};
      writes = bank_writes;
      master_write(addr, word[31:0]);
      check(bank_writes == writes, "half 0 write went to the bank");
      master_write(addr | 16'h0001, word[63:32]);
      check(bank_writes == writes + 1, "half 1 write did not go to the bank once");
      check(bank_mem[addr[12:10]][addr[9:1]] === word, "bank word written");
      random_phase();
      expect_read(addr, 8'h00, word[31:0], "bank half 0");
      random_phase();
      expect_read(addr | 16'h0001, 8'h00, word[63:32], "bank half 1");
    end

    // Worst-case wait at 20 MHz over many phases
    bank_deny = 4;
    for (int i = 0; i < 40; i++) begin
      addr = 16'h2000 + 16'($urandom_range(0, 8191));
      word = bank_mem[addr[12:10]][addr[9:1]];
      random_phase();
      expect_read(addr, 8'h00, addr[0] ? word[63:32] : word[31:0], "bank read, worst-case wait");
    end

    // An answer that is not back by edge 30 reads as refused
    bank_deny = 30;
    expect_read(16'h0000, 8'h00, 32'h5052_0001, "ID before a late read");
    expect_read(16'h2010, 8'h01, 32'h0, "late bank read");
    cycles(40);
    bank_deny = 0;

    // Soft reset refuses bank and log accesses, and keeps the registers
    master_write(16'h0003, 32'h0000_0005);
    master_write(16'h0002, 32'h0000_0003);
    check(soft_reset && !dp_rst_n, "soft reset not active");
    expect_read(16'h0007, 8'h00, 32'h0000_0002, "STATUS in soft reset");
    expect_read(16'h0003, 8'h00, 32'h0000_0005, "WEAK in soft reset");
    expect_read(16'h0110, 8'h01, 32'h0, "log read in soft reset");
    expect_read(16'h2010, 8'h01, 32'h0, "bank read in soft reset");
    writes = bank_writes;
    master_write(16'h2021, 32'h1111_1111);
    expect_read(16'h0007, 8'h00, 32'h0000_000a, "STATUS after a refused bank write");
    master_write(16'h0007, 32'h0000_0008);
    master_write(16'h2020, 32'h2222_2222);
    expect_read(16'h0007, 8'h00, 32'h0000_000a, "STATUS after a refused half 0 write");
    master_write(16'h0007, 32'h0000_0007);
    expect_read(16'h0007, 8'h00, 32'h0000_000a, "write_refused cleared by other bits");
    master_write(16'h0007, 32'h0000_0008);
    check(bank_writes == writes, "bank written in soft reset");
    master_write(16'h0002, 32'h0000_0001);
    expect_read(16'h0007, 8'h00, 32'h0, "STATUS after soft reset");
    expect_read(16'h0003, 8'h00, 32'h0000_0005, "WEAK after soft reset");
    value = $urandom();
    master_write(16'h01ff, value);
    expect_read(16'h01ff, 8'h00, value, "log after soft reset");

    // Interrupts
    master_write(16'h0006, 32'h0000_001f);
    check(!spi_irq, "IRQ with no event");
    pulse(audit_done, 1);
    pulse(record_dropped, 1);
    pulse(stream_drop, 1);
    pulse(drop_set, 1);
    pulse(fifo_overflow, 1);
    cycles(2);
    check(spi_irq, "IRQ not raised");
    expect_read(16'h0005, 8'h00, 32'h0000_001f, "IRQ_STATUS after events");
    master_write(16'h0006, 32'h0000_0010);
    master_write(16'h0005, 32'h0000_0010);
    cycles(2);
    check(!spi_irq, "IRQ not lowered by its enable and status");
    expect_read(16'h0005, 8'h00, 32'h0000_000f, "IRQ_STATUS after W1C");
    pulse(fifo_overflow, 1);
    cycles(2);
    check(spi_irq, "IRQ not raised by FIFO overflow");

    // An event in the cycle of the clearing write stays
    fork
      master_write(16'h0005, 32'h0000_001f);
      begin
        wait (u_reg_file.register_write);
        @(negedge clk_core);
        audit_done = 1'b1;
        @(negedge clk_core);
        audit_done = 1'b0;
      end
    join
    expect_read(16'h0005, 8'h00, 32'h0000_0001, "event with W1C");
    master_write(16'h0005, 32'h0000_0001);
    master_write(16'h0006, 32'h0);

    // Drop counters, cleared by a read and saturating
    expect_read(16'h000b, 8'h00, 32'h0001_0001, "DROPS");
    expect_read(16'h000b, 8'h00, 32'h0, "DROPS after read");
    pulse(stream_drop, 5);
    pulse(drop_set, 3);
    expect_read(16'h000b, 8'h00, 32'h0003_0005, "DROPS counts");
    fork
      master_read(16'h000b, status, value);
      begin
        wait (u_reg_file.drops_read);
        @(negedge clk_core);
        stream_drop = 1'b1;
        drop_set = 1'b1;
        @(negedge clk_core);
        stream_drop = 1'b0;
        drop_set = 1'b0;
      end
    join
    expect_read(16'h000b, 8'h00, 32'h0001_0001, "drops in the cycle of the read");
    fork
      pulse(stream_drop, 70000);
      pulse(drop_set, 65534);
    join
    expect_read(16'h000b, 8'h00, 32'hfffe_ffff, "DROPS saturation");
    pulse(stream_drop, 1);
    pulse(drop_set, 2);
    expect_read(16'h000b, 8'h00, 32'h0002_0001, "DROPS counting again after saturation");
    pulse(drop_set, 65537);
    expect_read(16'h000b, 8'h00, 32'hffff_0000, "set drops saturation");

    // Every write lands exactly once when spi_cs_n rises at the earliest time
    clears = overflow_clears;
    for (int i = 0; i < 64; i++) begin
      random_phase();
      master_write(16'h000c, 32'h0);
      value = $urandom();
      random_phase();
      master_write(16'h0004, value);
      check(idle_timeout == value[23:0], "back-to-back write lost");
    end
    cycles(8);
    check(overflow_clears == clears + 64, $sformatf("%0d OVERFLOW clears for 64 writes",
                                                    overflow_clears - clears));

    // Frames cut short do nothing, apart from a read issued after bit 23
    master_write(16'h0004, 32'h0000_1234);
    frame(55, bits_of(8'h02, 16'h0004, 32'h0000_5678));
    expect_read(16'h0004, 8'h00, 32'h0000_1234, "write cut at bit 54");
    pulse(stream_drop, 2);
    frame(23, bits_of(8'h03, 16'h000b, 32'h0));
    expect_read(16'h000b, 8'h00, 32'h0000_0002, "read cut before bit 23 was issued");
    pulse(stream_drop, 2);
    frame(24, bits_of(8'h03, 16'h000b, 32'h0));
    expect_read(16'h000b, 8'h00, 32'h0, "read cut after bit 23 was not issued");

    // Other commands are ignored and leave MISO high
    foreach (other_commands[i]) begin
      frame(70, bits_of(other_commands[i], 16'h0004, 32'h0000_9999));
      check(sampled == '1, "MISO not high in an ignored frame");
    end
    expect_read(16'h0004, 8'h00, 32'h0000_1234, "ignored command wrote");

    // MISO is high in a write frame, before the status and after the data
    master_write(16'h0004, 32'h0000_0000);
    check(sampled == '1, "MISO not high in a write frame");
    frame(70, bits_of(8'h03, 16'h0000, 32'h0));
    check(sampled[30:1] == '1, "MISO not high before the status");
    out = bits_of(8'h03, 16'h0000, 32'h0);
    spi_cs_n = 1'b0;
    for (int n = 1; n <= 90; n++) begin
      spi_mosi = n > 56 ? 1'b0 : out[n - 1];
      #(half - 0.5);
      if (n >= 71) begin
        check(spi_miso === 1'b1, $sformatf("MISO not high at edge %0d", n));
      end
      #0.5 spi_sclk = 1'b1;
      #(half) spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    #(gap);

    // An aborted frame leaves the next one intact
    frame(17, bits_of(8'h02, 16'h0003, 32'h0));
    expect_read(16'h0003, 8'h00, 32'h0000_0005, "aborted frame");

    // A chip reset in mid-frame stops the write, and the next frame works
    fork
      master_write(16'h0003, 32'h0000_0002);
      begin
        #1000;
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
      end
    join
    expect_read(16'h0003, 8'h00, 32'h0000_0004, "first read after a reset in mid-frame");

    // The tail of a frame after a reset release must not be taken as a frame
    tail = bits_of(8'h02, 16'h0003, 32'h0000_0007);
    out = '0;
    for (int i = 0; i < 56; i++) begin
      out[8 + i] = tail[i];
    end
    stretch_at = 8;
    stretch = 2000.0;
    fork
      begin
        #300;
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
      end
    join_none
    frame(64, out);
    stretch_at = 0;
    expect_read(16'h0003, 8'h00, 32'h0000_0004, "tail of a frame across a reset taken");
    expect_read(16'h0000, 8'h00, 32'h5052_0001, "ID after the reset");

    // Fastest frame timing: first edge 25 ns after spi_cs_n falls, 100 ns gap, cs_n half a period after the last edge
    cs_setup = 0.0;
    lag = 0.0;
    gap = 100.0;
    for (int i = 0; i < 16; i++) begin
      random_phase();
      value = $urandom();
      master_write(16'h0004, value);
      expect_read(16'h0004, 8'h00, {8'h0, value[23:0]}, "fastest frames");
    end

    if (errors == 0) begin
      $display("PASS: tb_spi");
    end else begin
      $display("FAIL: tb_spi, %0d errors", errors);
    end
    $finish;
  end

endmodule
