// Self-checking top-level testbench of Prehnite-RAW
`timescale 1ns/1ps

module prehnite_tb;
  import prehnite_tb_pkg::*;

  // Register map
  localparam bit [15:0] REG_ID           = 16'h0000;
  localparam bit [15:0] REG_CONFIG       = 16'h0001;
  localparam bit [15:0] REG_CONTROL      = 16'h0002;
  localparam bit [15:0] REG_WEAK         = 16'h0003;
  localparam bit [15:0] REG_IDLE_TIMEOUT = 16'h0004;
  localparam bit [15:0] REG_IRQ_STATUS   = 16'h0005;
  localparam bit [15:0] REG_IRQ_ENABLE   = 16'h0006;
  localparam bit [15:0] REG_STATUS       = 16'h0007;
  localparam bit [15:0] REG_AUDIT_CYCLES = 16'h0008;
  localparam bit [15:0] REG_LAST_SET     = 16'h0009;
  localparam bit [15:0] REG_C2_COLUMNS   = 16'h000A;
  localparam bit [15:0] REG_DROPS        = 16'h000B;
  localparam bit [15:0] REG_OVERFLOW     = 16'h000C;
  localparam bit [15:0] LOG_BASE         = 16'h0100;
  localparam bit [15:0] BANK_BASE        = 16'h2000;

  localparam bit [31:0] ID_VALUE = 32'h50520001;

  localparam int IRQ_SET_AUDITED      = 0;
  localparam int IRQ_RECORD_DROPPED   = 1;
  localparam int IRQ_CODEWORD_DROPPED = 2;
  localparam int IRQ_SET_OVERRUN      = 3;

  localparam int STATUS_LOG_CLEARING  = 0;
  localparam int STATUS_WRITE_REFUSED = 3;

  localparam int CODEWORD_BYTES = 243;
  localparam int LOG_CLEAR_CYCLES = 256;

  // Time from the end of the log clear, or from the write that ends a reset, after which the
  // track input must take a trk_sof. It is later than the first trk_sof in edges, which the
  // first access tests place exactly.
  localparam real TRACK_START_MARGIN_NS = 200.0;
  // Core cycles from the last byte of a set at the pins to its landing, at most
  localparam int LANDING_LATENCY_MAX = 600;

  // Run settings
  string test_name;
  int    seed;
  real   core_period;
  real   trk_period;
  real   trk_high;
  real   sclk_period;
  int    errors;
  int    lanes;

  // Pins
  logic       core_clk_drive;
  logic       trk_clk_drive;
  logic [7:0] trk_data_drive;
  logic       trk_sof_drive;
  logic       trk_valid_drive;
  logic       sclk_drive;
  logic       cs_n_drive;
  logic       mosi_drive;
  logic       rst_n_drive;
  logic       rw_hold_drive;

  wire       core_clk = core_clk_drive;
  wire       trk_clk = trk_clk_drive;
  wire [7:0] trk_data = trk_data_drive;
  wire       trk_sof = trk_sof_drive;
  wire       trk_valid = trk_valid_drive;
  wire       spi_sclk = sclk_drive;
  wire       spi_cs_n = cs_n_drive;
  wire       spi_mosi = mosi_drive;
  wire       rst_n = rst_n_drive;
  wire       rw_hold = rw_hold_drive;
  wire       scan_en = 1'b0;
  wire       test_mode = 1'b0;
  wire       spi_miso;
  wire       spi_irq;
  wire       rw_clk;
  wire [7:0] rw_data;
  wire       rw_valid;
  wire       rw_overflow;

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

  // The bench keeps its own generator, so that a seed gives the same run in every simulator
  bit [31:0] random_state;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int high, input int low = 0);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Failure reporting
  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  always @(errors)
    if (errors >= 40) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s is 0x%08x, expected 0x%08x", what, seen, expected));
  endtask

  task automatic wait_ns(input real delay);
    if (delay > 0.0)
      #(delay);
  endtask

  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Set only while rst_n is low. Each clock finishes its high phase and then stays low.
  bit clocks_stopped;
  // trk_clk alone, from inside rst_n until after the log clear
  bit trk_stopped;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk_drive);
  endtask

  //--------------------------------------------------------------------------
  // Track source
  //--------------------------------------------------------------------------
  bit [15:0] track_queue [$];
  bit        track_idle;
  bit [31:0] launch_state;

  // Output delay of each byte, anywhere in the source's window of 1.0 to 4.5 ns. It has a
  // generator of its own, so that the traffic of a seed does not depend on it.
  function automatic real launch_delay();
    launch_state = launch_state ^ (launch_state << 13);
    launch_state = launch_state ^ (launch_state >> 17);
    launch_state = launch_state ^ (launch_state << 5);
    return 1.0 + real'(launch_state % 36) / 10.0;
  endfunction

  // At a 40% duty cycle trk_clk falls 3.98 ns after its rise, inside the window, so a byte
  // taken on the falling edge would be seen twice or missed where the delay moves across it
  task automatic track_driver();
    bit [15:0] word;
    forever begin
      @(posedge trk_clk_drive);
      #(launch_delay());
      if (track_queue.size() > 0) begin
        word = track_queue.pop_front();
        track_idle = 0;
      end else begin
        word = 16'h0000;
        track_idle = 1;
      end
      trk_valid_drive = word[15];
      trk_sof_drive = word[8];
      trk_data_drive = word[7:0];
    end
  endtask

  task automatic track_drain();
    while (track_queue.size() > 0 || !track_idle)
      @(posedge trk_clk_drive);
  endtask

  // Pin monitor: bytes presented, codeword ends per set
  bit      track_measure;
  longint  track_bytes;
  real     track_first_edge;
  real     track_last_edge;
  int      track_byte_index;
  bit [7:0] track_header [3];
  real     set_last_byte_time [256];

  always @(posedge trk_clk_drive) begin
    if (trk_valid_drive === 1'b1) begin
      if (trk_sof_drive === 1'b1)
        track_byte_index = 0;
      if (track_byte_index < 3)
        track_header[track_byte_index] = trk_data_drive;
      if (track_byte_index == CODEWORD_BYTES - 1)
        set_last_byte_time[track_header[1]] = $realtime;
      if (track_byte_index < CODEWORD_BYTES)
        track_byte_index++;
      if (track_measure) begin
        if (track_bytes == 0)
          track_first_edge = $realtime;
        track_last_edge = $realtime;
        track_bytes++;
      end
    end
  end

  task automatic push_codeword(input int track, input int set_number, input int row,
                               input word_t body, input int length = CODEWORD_BYTES);
    bit [7:0] value;
    for (int i = 0; i < length; i++) begin
      if (i == 0)
        value = 8'(track);
      else if (i == 1)
        value = 8'(set_number);
      else if (i == 2)
        value = 8'(row);
      else
        value = body[i - 3];
      track_queue.push_back({1'b1, 6'd0, (i == 0), value});
    end
  endtask

  //--------------------------------------------------------------------------
  // SPI master, mode 0
  //--------------------------------------------------------------------------
  bit          spi_busy;
  real         spi_cs_rise_time;
  int          spi_requests;
  int          spi_served;
  bit [69:0]   spi_request_bits;
  int          spi_request_edges;
  real         spi_request_cs_delay;
  bit          spi_request_stray;
  logic [69:0] spi_answer_bits;
  real         spi_frame_fall;
  real         spi_frame_edges [71];
  logic        spi_stray_miso;

  // Time from the fall of spi_cs_n to rising edge e of the frame
  function automatic real frame_edge_offset(input int e);
    return sclk_period / 2.0 + real'(e - 1) * sclk_period;
  endfunction

  function automatic real stray_lead();
    return sclk_period / 2.0 + 1.0;
  endfunction

  // One process drives every frame. Bit 69 - i of the request is driven for edge i + 1, and
  // bit 69 - i of the answer is sampled just before edge i + 1. The chip launches answer bit n
  // on edge n, so the status byte is sampled on edges 31 to 38 and the data on 39 to 70.
  // cs_delay runs from the last rising edge to the rise of spi_cs_n.
  task automatic spi_server();
    forever begin
      wait (spi_requests != spi_served);

      // A stray rise of spi_sclk one period ahead of bit 0, still inside the 100 ns gap
      if (spi_request_stray) begin
        wait_until(spi_cs_rise_time + 100.0 - stray_lead());
        spi_stray_miso = spi_miso;
        sclk_drive = 1;
        #(sclk_period / 2.0);
        sclk_drive = 0;
        #(stray_lead() - sclk_period / 2.0);
      end
      wait_until(spi_cs_rise_time + 100.0);
      spi_answer_bits = 'x;

      cs_n_drive = 0;
      spi_frame_fall = $realtime;
      for (int e = 1; e <= spi_request_edges; e++) begin
        mosi_drive = spi_request_bits[70 - e];
        #(sclk_period / 2.0);
        spi_answer_bits[70 - e] = spi_miso;
        sclk_drive = 1;
        spi_frame_edges[e] = $realtime;
        if (e < spi_request_edges) begin
          #(sclk_period / 2.0);
          sclk_drive = 0;
        end
      end

      if (spi_request_cs_delay >= sclk_period / 2.0) begin
        #(sclk_period / 2.0);
        sclk_drive = 0;
        wait_ns(spi_request_cs_delay - sclk_period / 2.0);
      end else begin
        wait_ns(spi_request_cs_delay);
        sclk_drive = 0;
      end
      cs_n_drive = 1;
      mosi_drive = 0;
      spi_cs_rise_time = $realtime;
      spi_served = spi_requests;
    end
  endtask

  // Frame fields: command in bits 0 to 7, address in 8 to 23, write data in 24 to 55
  task automatic spi_transfer(input bit [7:0] command, input bit [15:0] address,
                              input bit [31:0] data, input int edges, input real cs_delay,
                              output logic [7:0] status, output logic [31:0] read_data,
                              input bit stray_rise = 0);
    while (spi_busy)
      #1;
    spi_busy = 1;
    spi_request_bits = {command, address, data, 14'h0};
    spi_request_edges = edges;
    spi_request_cs_delay = cs_delay;
    spi_request_stray = stray_rise;
    spi_requests++;
    wait (spi_served == spi_requests);
    status = spi_answer_bits[39:32];
    read_data = spi_answer_bits[31:0];
    spi_busy = 0;
  endtask

  task automatic spi_write_frame(input bit [15:0] address, input bit [31:0] data,
                                 input int edges = 56, input real cs_delay = 25.0,
                                 input bit [7:0] command = 8'h02);
    logic [7:0] status;
    logic [31:0] read_data;
    spi_transfer(command, address, data, edges, cs_delay, status, read_data);
  endtask

  task automatic spi_write(input bit [15:0] address, input bit [31:0] data);
    spi_write_frame(address, data);
  endtask

  task automatic spi_read(input bit [15:0] address, output logic [7:0] status,
                          output logic [31:0] data, input int edges = 70);
    spi_transfer(8'h03, address, 32'h0, edges, 25.0, status, data);
  endtask

  task automatic wait_spi_idle();
    while (spi_busy)
      #10;
  endtask

  // Read that must be accepted
  task automatic read_register(input bit [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    spi_read(address, status, data);
    if (status !== 8'h00)
      fail($sformatf("read of 0x%04x gave status 0x%02x", address, status));
  endtask

  task automatic check_register(input bit [15:0] address, input logic [31:0] expected,
                                input string what = "");
    logic [31:0] data;
    read_register(address, data);
    expect_equal($sformatf("register 0x%04x %s", address, what), data, expected);
  endtask

  function automatic bit [15:0] log_address(input int track, input int bin);
    return LOG_BASE + 16'(16 * track + bin);
  endfunction

  function automatic bit [15:0] bank_address(input int bank, input int word, input int half);
    return BANK_BASE | 16'(bank << 10) | 16'(word << 1) | 16'(half);
  endfunction

  // Bank word of row r, word w in buffer b
  function automatic int bank_word(input int buffer, input int row, input int word);
    return (buffer << 8) | ((row >> 3) << 5) | word;
  endfunction

  // Word w of a row, with body byte 8w + k in bits [8k+7:8k]
  function automatic bit [63:0] row_word(input word_t body, input int word);
    bit [63:0] value;
    for (int k = 0; k < 8; k++)
      value[8 * k +: 8] = body[8 * word + k];
    return value;
  endfunction

  task automatic bank_write(input int bank, input int word, input bit [63:0] data);
    spi_write(bank_address(bank, word, 0), data[31:0]);
    spi_write(bank_address(bank, word, 1), data[63:32]);
  endtask

  task automatic bank_read(input int bank, input int word, output logic [63:0] data);
    logic [31:0] half;
    read_register(bank_address(bank, word, 0), half);
    data[31:0] = half;
    read_register(bank_address(bank, word, 1), half);
    data[63:32] = half;
  endtask

  //--------------------------------------------------------------------------
  // Rewrite port monitor and the rw_clk phase check (R4)
  //--------------------------------------------------------------------------
  bit [31:0] records_seen [$];
  real       record_start_times [$];
  bit [7:0]  record_bytes [4];
  int        record_index;
  bit        rw_checking;
  int        rw_phase_checks;
  bit        rw_changed;
  real       rw_change_time;
  real       rw_hold_rise_time;
  bit        rw_hold_checking;

  // An event wait rather than a combinational block, which the simulator may schedule freely
  initial
    forever begin
      @(rw_data or rw_valid or rw_overflow);
      rw_change_time = $realtime;
      rw_changed = 1;
    end

  always @(posedge rw_clk) begin
    real delta;
    if (rw_checking && rw_changed) begin
      delta = $realtime - rw_change_time;
      rw_phase_checks++;
      assert (delta > 1.5 * core_period - 0.5 && delta < 1.5 * core_period + 0.5)
        else fail($sformatf("rw_clk rose %0.3f ns after the rewrite outputs changed, expected %0.3f",
                            delta, 1.5 * core_period));
    end
    rw_changed = 0;

    if (rw_checking) begin
      if (rw_valid === 1'b1) begin
        if (record_index == 0 && rw_hold_checking && rw_hold_drive &&
            $realtime - rw_hold_rise_time >= 3.0 * 2.0 * core_period)
          fail("a record started after rw_hold had been high for 3 rw_clk periods");
        if (record_index == 0)
          record_start_times.push_back($realtime);
        record_bytes[record_index] = rw_data;
        record_index++;
        if (record_index == 4) begin
          records_seen.push_back({record_bytes[0], record_bytes[1], record_bytes[2], record_bytes[3]});
          record_index = 0;
        end
      end else begin
        if (rw_valid !== 1'b0)
          fail("rw_valid is unknown");
        if (record_index != 0)
          fail($sformatf("record cut after %0d bytes", record_index));
        record_index = 0;
      end
    end
  end

  always @(posedge rw_hold_drive)
    rw_hold_rise_time = $realtime;

  //--------------------------------------------------------------------------
  // Interrupt edges
  //--------------------------------------------------------------------------
  real irq_rise_times [$];

  always @(posedge spi_irq)
    if (rst_n_drive === 1'b1)
      irq_rise_times.push_back($realtime);

  //--------------------------------------------------------------------------
  // Resets and bring-up
  //--------------------------------------------------------------------------
  real         reset_release_time;
  int unsigned expected_log [256];

  task automatic assert_reset();
    rw_checking = 0;
    record_index = 0;
    rst_n_drive = 0;
  endtask

  task automatic release_reset();
    rst_n_drive = 1;
    reset_release_time = $realtime;
    for (int i = 0; i < 256; i++)
      expected_log[i] = 0;
  endtask

  // rw_valid and rw_overflow must be low 1 ns into a reset
  task automatic enter_reset();
    assert_reset();
    #1;
    if (rw_valid !== 1'b0 || rw_overflow !== 1'b0)
      fail("rw_valid or rw_overflow not low in reset");
  endtask

  task automatic pulse_reset(input real low_time = 100.0);
    enter_reset();
    wait_ns(low_time - 1.0);
    release_reset();
  endtask

  // rw checking starts on the first rw_clk rise after the outputs have settled
  task automatic start_rw_checking();
    core_cycles(8);
    @(posedge rw_clk);
    #0.1;
    rw_changed = 0;
    record_index = 0;
    rw_checking = 1;
  endtask

  task automatic wait_log_clear();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 20) begin
        fail("log clearing never ended");
        break;
      end
    end while (status[STATUS_LOG_CLEARING] !== 1'b0);
  endtask

  task automatic bring_up(input real low_time = 200.0);
    pulse_reset(low_time);
    wait_until(reset_release_time + 1000.0);
    check_register(REG_ID, ID_VALUE, "ID in the first frame after rst_n");
    wait_log_clear();
    start_rw_checking();
  endtask

  task automatic read_drops(output int stream_drops, output int set_drops);
    logic [31:0] data;
    read_register(REG_DROPS, data);
    stream_drops = data[15:0];
    set_drops = data[31:16];
  endtask

  task automatic check_log_bins(input int track, input int first_bin, input int last_bin,
                                input string what = "");
    logic [31:0] data;
    for (int bin = first_bin; bin <= last_bin; bin++) begin
      read_register(log_address(track, bin), data);
      expect_equal($sformatf("log track %0d bin %0d %s", track, bin, what), data,
                   expected_log[16 * track + bin]);
    end
  endtask

  //--------------------------------------------------------------------------
  // Generated traffic
  //--------------------------------------------------------------------------
  byte_t set_rows [64][240];

  // A set whose rows are C1 codewords and whose columns are C2 codewords. Data rows marked in
  // blank are zero, so the audit reads a set that lacks them as clean.
  task automatic build_set(input bit [63:0] blank = '0);
    word_t column;
    for (int r = 0; r < 54; r++)
      for (int c = 0; c < 230; c++)
        set_rows[r][c] = blank[r] ? 8'h00 : byte_t'(random_word());
    for (int c = 0; c < 230; c++) begin
      for (int r = 0; r < 64; r++)
        column[r] = set_rows[r][c];
      rs_encode(column, 64);
      for (int r = 54; r < 64; r++)
        set_rows[r][c] = column[r];
    end
    for (int r = 0; r < 64; r++) begin
      word_t row;
      for (int c = 0; c < 240; c++)
        row[c] = set_rows[r][c];
      rs_encode(row, 240);
      for (int c = 230; c < 240; c++)
        set_rows[r][c] = row[c];
    end
  endtask

  function automatic word_t random_codeword();
    word_t row;
    for (int c = 0; c < 230; c++)
      row[c] = byte_t'(random_word());
    rs_encode(row, 240);
    return row;
  endfunction

  function automatic word_t set_row(input int row);
    word_t result;
    for (int c = 0; c < 240; c++)
      result[c] = set_rows[row][c];
    return result;
  endfunction

  // Flips count distinct bytes
  function automatic word_t add_errors(input word_t body, input int count);
    bit [239:0] used;
    int position;
    used = '0;
    for (int i = 0; i < count; i++) begin
      do
        position = random_range(239);
      while (used[position]);
      used[position] = 1;
      body[position] = body[position] ^ byte_t'(random_range(255, 1));
    end
    return body;
  endfunction

  // A codeword that must land with count corrected bytes, counted in the expected log
  task automatic push_landing(input int track, input int set_number, input int row,
                              input word_t body, input int count = 0);
    push_codeword(track, set_number, row, add_errors(body, count));
    expected_log[16 * track + count]++;
  endtask

  // Expected audit of a generated set: rows that did not land read as zero
  typedef struct {
    int corrected;
    int not_cleared;
    int roots;
    bit [31:0] column_records [$];
  } audit_t;

  function automatic void predict_audit(input int set_number, input bit [63:0] landed,
                                        input int row_track [64], output audit_t result);
    word_t column;
    decode_t decoded;
    result.corrected = 0;
    result.not_cleared = 0;
    result.roots = 0;
    result.column_records.delete();
    for (int c = 0; c < 240; c++) begin
      for (int r = 0; r < 64; r++)
        column[r] = landed[r] ? set_rows[r][c] : 8'h00;
      decoded = rs_check(column, 64);
      if (decoded.correctable) begin
        if (decoded.length > 0) begin
          result.corrected++;
          result.roots += decoded.length;
          for (int r = 0; r < 64; r++)
            if (decoded.root_map[r] && landed[r])
              expected_log[16 * row_track[r] + 7]++;
        end
      end else begin
        result.not_cleared++;
        result.column_records.push_back({8'h30, 8'(set_number), 8'(c), 8'(decoded.length)});
      end
    end
  endfunction

  function automatic bit [31:0] expected_c2_columns(input audit_t audit);
    return {16'(audit.roots), 8'(audit.not_cleared), 8'(audit.corrected)};
  endfunction

  //--------------------------------------------------------------------------
  // Record checks
  //--------------------------------------------------------------------------
  bit [31:0] no_records [$];

  function automatic bit [31:0] weak_record(input int track, input int set_number, input int row,
                                            input int count);
    return {4'h1, 4'(track), 8'(set_number), 8'(row), 8'(count)};
  endfunction

  function automatic bit [31:0] missing_record(input int set_number, input int row);
    return {8'h40, 8'(set_number), 8'(row), 8'h00};
  endfunction

  task automatic compare_records(input bit [31:0] expected [$], input string what);
    bit [31:0] seen_of_type [$];
    bit [31:0] expected_of_type [$];
    for (int kind = 0; kind < 16; kind++) begin
      seen_of_type.delete();
      expected_of_type.delete();
      foreach (records_seen[i])
        if (records_seen[i][31:28] == kind)
          seen_of_type.push_back(records_seen[i]);
      foreach (expected[i])
        if (expected[i][31:28] == kind)
          expected_of_type.push_back(expected[i]);
      if (seen_of_type.size() != expected_of_type.size())
        fail($sformatf("%s: %0d records of type %0d, expected %0d", what, seen_of_type.size(),
                       kind, expected_of_type.size()));
      for (int i = 0; i < seen_of_type.size() && i < expected_of_type.size(); i++)
        if (seen_of_type[i] != expected_of_type[i])
          fail($sformatf("%s: record %0d of type %0d is %08x, expected %08x", what, i, kind,
                         seen_of_type[i], expected_of_type[i]));
    end
  endtask

  task automatic wait_records(input int count, input real timeout);
    real limit;
    limit = $realtime + timeout;
    while (records_seen.size() < count && $realtime < limit)
      core_cycles(16);
    core_cycles(64);
  endtask

  //--------------------------------------------------------------------------
  // Cases from the reference model
  //--------------------------------------------------------------------------
  localparam int CASE_STREAM_MAX = 1 << 18;
  // Record files are padded with zero words to this length
  localparam int CASE_RECORDS_MAX = 512;

  bit [15:0] case_stream [CASE_STREAM_MAX];
  bit [31:0] case_log [256];
  bit [31:0] case_records [CASE_RECORDS_MAX];
  bit [31:0] case_meta [16];

  // Audits serviced from the interrupt
  typedef struct {
    real  irq_time;
    logic [31:0] audit_cycles;
    logic [31:0] last_set;
    logic [31:0] c2_columns;
  } audit_seen_t;

  audit_seen_t audits_seen [$];
  bit          irq_service_stop;
  bit          irq_service_running;

  task automatic irq_service();
    audit_seen_t audit;
    irq_service_running = 1;
    while (!irq_service_stop) begin
      if (spi_irq === 1'b1) begin
        if (irq_rise_times.size() > 0)
          audit.irq_time = irq_rise_times.pop_front();
        else
          audit.irq_time = $realtime;
        read_register(REG_AUDIT_CYCLES, audit.audit_cycles);
        read_register(REG_LAST_SET, audit.last_set);
        read_register(REG_C2_COLUMNS, audit.c2_columns);
        spi_write(REG_IRQ_STATUS, 32'h1 << IRQ_SET_AUDITED);
        audits_seen.push_back(audit);
        core_cycles(4);
      end else begin
        core_cycles(4);
      end
    end
    irq_service_running = 0;
  endtask

  task automatic start_irq_service();
    audits_seen.delete();
    irq_rise_times.delete();
    irq_service_stop = 0;
    fork
      irq_service();
    join_none
  endtask

  // Audits and records still in flight, then the service stops
  task automatic finish_irq_service(input int audits, input real audit_timeout, input int records,
                                    input real record_timeout);
    real limit;
    limit = $realtime + audit_timeout;
    while (audits_seen.size() < audits && $realtime < limit)
      core_cycles(64);
    wait_records(records, record_timeout);
    irq_service_stop = 1;
    while (irq_service_running)
      core_cycles(4);
  endtask

  task automatic wait_irq(input real timeout);
    real limit;
    limit = $realtime + timeout;
    while (spi_irq !== 1'b1 && $realtime < limit)
      core_cycles(64);
  endtask

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string base;
    base = {"tests/cases/", name};
    ok = 1;
    foreach (case_meta[i])
      case_meta[i] = 0;
    foreach (case_log[i])
      case_log[i] = 0;
    if (!file_exists({base, ".in.hex"}) || !file_exists({base, ".log.hex"}) ||
        !file_exists({base, ".rec.hex"}) || !file_exists({base, ".meta.hex"})) begin
      fail($sformatf("case %s is missing from tests/cases", name));
      ok = 0;
      return;
    end
    $readmemh({base, ".meta.hex"}, case_meta);
    if (case_meta[0] > CASE_STREAM_MAX || case_meta[1] > CASE_RECORDS_MAX) begin
      fail($sformatf("case %s is larger than the bench takes", name));
      ok = 0;
      return;
    end
    $readmemh({base, ".in.hex"}, case_stream, 0, case_meta[0] - 1);
    $readmemh({base, ".log.hex"}, case_log);
    $readmemh({base, ".rec.hex"}, case_records);
  endtask

  // Streams one case from reset and checks the log, the records and the registers
  task automatic run_case(input string name, input bit workload);
    bit ok;
    bit [31:0] expected [$];
    logic [31:0] data;
    int stream_drops;
    int set_drops;
    real last_byte;
    longint landed;
    int audit_max;
    int full_sets;
    int pin_cycles;

    load_case(name, ok);
    if (!ok)
      return;
    $display("case %s: %0d stream words, %0d records, %0d audits", name, case_meta[0],
             case_meta[1], case_meta[2]);

    records_seen.delete();
    foreach (set_last_byte_time[i])
      set_last_byte_time[i] = 0.0;
    spi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SET_AUDITED);
    start_irq_service();

    track_bytes = 0;
    track_measure = 1;
    @(posedge trk_clk_drive);
    for (int i = 0; i < case_meta[0]; i++)
      track_queue.push_back(case_stream[i]);
    track_drain();
    track_measure = 0;

    finish_irq_service(case_meta[2], 200000.0, case_meta[1], 50000.0);
    if (audits_seen.size() != case_meta[2])
      fail($sformatf("%s: %0d audits seen, expected %0d", name, audits_seen.size(), case_meta[2]));

    // Registers
    read_drops(stream_drops, set_drops);
    expect_equal({name, " DROPS.stream"}, stream_drops, case_meta[3]);
    expect_equal({name, " DROPS.set"}, set_drops, case_meta[4]);
    if (case_meta[2] > 0) begin
      check_register(REG_LAST_SET, case_meta[5], {name, " LAST_SET"});
      check_register(REG_C2_COLUMNS, case_meta[6], {name, " C2_COLUMNS"});
    end

    // Log, and the codewords that the histograms account for
    landed = 0;
    for (int track = 0; track < 16; track++)
      for (int bin = 0; bin < (workload ? 16 : 8); bin++) begin
        read_register(log_address(track, bin), data);
        expect_equal($sformatf("%s log track %0d bin %0d", name, track, bin), data,
                     case_log[16 * track + bin]);
        if (bin < 7)
          landed += data;
      end

    // Records
    for (int i = 0; i < case_meta[1]; i++)
      expected.push_back(case_records[i]);
    compare_records(expected, name);

    // Audit times at the pins
    audit_max = 0;
    full_sets = 0;
    foreach (audits_seen[i]) begin
      last_byte = set_last_byte_time[audits_seen[i].last_set[7:0]];
      pin_cycles = int'((audits_seen[i].irq_time - last_byte) / core_period);
      if (last_byte > 0.0 && (audits_seen[i].audit_cycles > pin_cycles ||
                              pin_cycles > audits_seen[i].audit_cycles + LANDING_LATENCY_MAX))
        fail($sformatf("%s: set %0d AUDIT_CYCLES %0d against %0d cycles at the pins", name,
                       audits_seen[i].last_set[7:0], audits_seen[i].audit_cycles, pin_cycles));
      $display("audit of set %0d: %0d rows, AUDIT_CYCLES %0d, %0d cycles from its last byte to spi_irq",
               audits_seen[i].last_set[7:0], audits_seen[i].last_set[14:8],
               audits_seen[i].audit_cycles, pin_cycles);
      if (audits_seen[i].last_set[14:8] == 64) begin
        full_sets++;
        if (audits_seen[i].audit_cycles > audit_max)
          audit_max = audits_seen[i].audit_cycles;
      end
    end

    if (workload) begin
      expect_equal("workload bytes of landed codewords", 32'(landed * CODEWORD_BYTES), case_meta[8]);
      if (full_sets < 3 || full_sets != case_meta[7])
        fail($sformatf("workload: %0d full sets audited, expected %0d", full_sets, case_meta[7]));
      if (audit_max * lanes > 19200)
        fail($sformatf("audit of a full set took %0d cycles with %0d lanes", audit_max, lanes));
      $display("FIGURE track_mbytes_per_s %0.2f",
               1000.0 * real'(landed * CODEWORD_BYTES) /
               (track_last_edge - track_first_edge + trk_period));
      $display("FIGURE audit_cycles %0d", audit_max);
      $display("FIGURE lanes %0d", lanes);
      if (landed * CODEWORD_BYTES != track_bytes)
        $display("note: %0d bytes presented, %0d of them in landed codewords", track_bytes,
                 landed * CODEWORD_BYTES);
    end
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------
  // Register values after rst_n, and the fields that ignore writes
  task automatic check_reset_values();
    logic [31:0] data;
    read_register(REG_CONFIG, data);
    lanes = data[7:0];
    if (!(lanes inside {4, 8}) || data[15:8] !== 8'd7 || data[31:16] !== 16'h0)
      fail($sformatf("CONFIG is 0x%08x", data));
    check_register(REG_CONTROL, 32'h1, "CONTROL");
    check_register(REG_WEAK, 32'h4, "WEAK");
    check_register(REG_IDLE_TIMEOUT, 32'h10000, "IDLE_TIMEOUT");
    check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    check_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    check_register(REG_STATUS, 32'h0, "STATUS");
    check_register(REG_AUDIT_CYCLES, 32'h0, "AUDIT_CYCLES");
    check_register(REG_LAST_SET, 32'h0, "LAST_SET");
    check_register(REG_C2_COLUMNS, 32'h0, "C2_COLUMNS");
    check_register(REG_DROPS, 32'h0, "DROPS");
  endtask

  //--------------------------------------------------------------------------
  // Set closing, overrun and a reset mid-set (R11)
  //--------------------------------------------------------------------------
  task automatic test_set_closing();
    audit_t audit;
    int row_track [64];
    bit [63:0] landed;
    bit [31:0] expected [$];
    logic [31:0] data;
    int stream_drops;
    int set_drops;
    int count;
    int set_a;

    set_a = 8'h40 + seed;
    spi_write(REG_IDLE_TIMEOUT, 32'd3000);
    spi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SET_AUDITED);
    records_seen.delete();
    start_irq_service();

    // Set A complete, with 0 to 5 errors in its rows
    build_set();
    for (int r = 0; r < 64; r++) begin
      count = r % 6;
      row_track[r] = r % 16;
      push_landing(r % 16, set_a, r, set_row(r), count);
      if (count >= 4)
        expected.push_back(weak_record(r % 16, set_a, r, count));
    end

    // Set A + 1 opens, A + 2 finds buffer 0 still in its audit, and A + 1 closes on idle
    build_set();
    push_landing(0, set_a + 1, 0, set_row(0));
    push_codeword(1, set_a + 2, 0, random_codeword());
    landed = 64'h1;
    for (int r = 1; r < 59; r++) begin
      push_landing(r % 16, set_a + 1, r, set_row(r));
      landed[r] = 1;
    end
    track_drain();

    predict_audit(set_a + 1, landed, row_track, audit);
    finish_irq_service(2, 100000.0, expected.size() + audit.column_records.size() + 5, 20000.0);

    if (audits_seen.size() != 2) begin
      fail($sformatf("%0d audits after set closing, expected 2", audits_seen.size()));
    end else begin
      expect_equal("LAST_SET of the complete set", audits_seen[0].last_set, {17'd64, 8'(set_a)});
      expect_equal("C2_COLUMNS of the complete set", audits_seen[0].c2_columns, 32'h0);
      expect_equal("LAST_SET of the set closed on idle", audits_seen[1].last_set, {17'd59, 8'(set_a + 1)});
      expect_equal("C2_COLUMNS of the set closed on idle", audits_seen[1].c2_columns,
                   expected_c2_columns(audit));
    end
    foreach (audit.column_records[i])
      expected.push_back(audit.column_records[i]);
    for (int r = 59; r < 64; r++)
      expected.push_back(missing_record(set_a + 1, r));

    read_drops(stream_drops, set_drops);
    expect_equal("DROPS.stream after set closing", stream_drops, 0);
    expect_equal("DROPS.set after the overrun", set_drops, 1);
    read_register(REG_IRQ_STATUS, data);
    if (data[IRQ_SET_OVERRUN] !== 1'b1)
      fail("IRQ_STATUS.set_overrun not set by the overrun");
    spi_write(REG_IRQ_STATUS, 32'h1 << IRQ_SET_OVERRUN);
    read_register(REG_IRQ_STATUS, data);
    if (data[IRQ_SET_OVERRUN] !== 1'b0)
      fail("IRQ_STATUS.set_overrun not cleared by writing one");

    compare_records(expected, "set closing");
    expected.delete();

    // A reset discards the open set, and the next codeword of an older set is taken
    records_seen.delete();
    for (int r = 0; r < 3; r++)
      push_landing(2, set_a + 3, r, random_codeword());
    track_drain();
    core_cycles(400);
    spi_write(REG_CONTROL, 32'h3);
    spi_write(REG_CONTROL, 32'h1);
    build_set();
    wait_ns(TRACK_START_MARGIN_NS);
    push_landing(3, set_a + 1, 10, set_row(10));
    track_drain();
    landed = '0;
    landed[10] = 1;
    row_track[10] = 3;
    predict_audit(set_a + 1, landed, row_track, audit);

    start_irq_service();
    finish_irq_service(1, 60000.0, 63 + audit.column_records.size(), 20000.0);
    if (audits_seen.size() != 1) begin
      fail($sformatf("%0d audits after the reset mid-set, expected 1", audits_seen.size()));
    end else begin
      expect_equal("LAST_SET after the reset mid-set", audits_seen[0].last_set, {17'd1, 8'(set_a + 1)});
      expect_equal("C2_COLUMNS after the reset mid-set", audits_seen[0].c2_columns,
                   expected_c2_columns(audit));
    end
    foreach (audit.column_records[i])
      expected.push_back(audit.column_records[i]);
    for (int r = 0; r < 64; r++)
      if (r != 10)
        expected.push_back(missing_record(set_a + 1, r));
    compare_records(expected, "set closing after a reset");

    read_drops(stream_drops, set_drops);
    expect_equal("DROPS after the reset mid-set", {set_drops[15:0], stream_drops[15:0]}, 0);
    for (int track = 0; track < 16; track++)
      check_log_bins(track, 0, 7, "after set closing");
  endtask

  // R19: a dropout of 40 rows, with every column and missing-row record received
  task automatic test_row_dropout();
    audit_t audit;
    int row_track [64];
    bit [63:0] landed;
    bit [31:0] expected [$];
    int set_number;

    set_number = 8'h90 + seed;
    spi_write(REG_IDLE_TIMEOUT, 32'd3000);
    spi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SET_AUDITED);
    records_seen.delete();
    build_set();
    landed = '0;
    for (int r = 0; r < 64; r++) begin
      row_track[r] = (r + 3) % 16;
      if (r % 8 < 3) begin
        push_landing(row_track[r], set_number, r, set_row(r));
        landed[r] = 1;
      end
    end
    track_drain();
    predict_audit(set_number, landed, row_track, audit);
    expected = audit.column_records;
    for (int r = 0; r < 64; r++)
      if (!landed[r])
        expected.push_back(missing_record(set_number, r));

    wait_irq(200000.0);
    wait_records(expected.size(), 50000.0);
    check_register(REG_LAST_SET, {17'd24, 8'(set_number)}, "after a dropout of 40 rows");
    check_register(REG_C2_COLUMNS, expected_c2_columns(audit), "after a dropout of 40 rows");
    compare_records(expected, "dropout of 40 rows");
    if (rw_overflow !== 1'b0)
      fail("rw_overflow set by the records of a dropout");
    for (int track = 0; track < 16; track++)
      check_log_bins(track, 0, 7, "after a dropout of 40 rows");
  endtask

  // R14: rows that C1 cannot correct stay raw in their bank, also at the locator's roots
  task automatic check_raw_rows();
    word_t body;
    decode_t decoded;
    bit [63:0] value;
    logic [63:0] data;
    bit [7:0] header [3];
    int start;
    int words_checked;
    int rows_checked;

    if (!file_exists("tests/cases/c1_errors.in.hex") || !file_exists("tests/cases/c1_errors.meta.hex"))
      return;
    $readmemh("tests/cases/c1_errors.meta.hex", case_meta);
    $readmemh("tests/cases/c1_errors.in.hex", case_stream, 0, case_meta[0] - 1);
    start = -1;
    words_checked = 0;
    rows_checked = 0;
    for (int i = 0; i < case_meta[0] && rows_checked < 12; i++) begin
      if (case_stream[i][15] && case_stream[i][8])
        start = i;
      if (start >= 0 && i - start == CODEWORD_BYTES - 1) begin
        for (int k = 0; k < 3; k++)
          header[k] = case_stream[start + k][7:0];
        for (int j = 0; j < 240; j++)
          body[j] = case_stream[start + 3 + j][7:0];
        decoded = rs_check(body, 240);
        if (!decoded.correctable) begin
          rows_checked++;
          for (int w = 0; w < 30; w++)
            if (w == 0 || decoded.root_map[8 * w +: 8] != 0) begin
              value = row_word(body, w);
              bank_read(header[2] % 8, bank_word(header[1] % 2, header[2], w), data);
              words_checked++;
              if (data !== value)
                fail($sformatf("uncorrectable row %0d word %0d is 0x%016x in its bank, raw 0x%016x",
                               header[2], w, data, value));
            end
        end
        start = -1;
      end
    end
    if (rows_checked == 0)
      fail("no uncorrectable row found in the c1_errors case");
    $display("%0d words of %0d uncorrectable rows read back raw", words_checked, rows_checked);
  endtask

  //--------------------------------------------------------------------------
  // SPI: registers, frame ends (R1), cut frames, interrupt, bank traffic (R10)
  //--------------------------------------------------------------------------
  task automatic test_registers();
    logic [7:0] status;
    logic [31:0] data;
    bit [15:0] unused [6] = '{16'h000D, 16'h00FF, 16'h0200, 16'h1FFF, 16'h4000, 16'hFFFF};

    foreach (unused[i]) begin
      spi_read(unused[i], status, data);
      expect_equal($sformatf("status of unused address 0x%04x", unused[i]), status, 8'h00);
      expect_equal($sformatf("unused address 0x%04x", unused[i]), data, 32'h0);
    end

    spi_write(REG_WEAK, 32'hFFFFFFFF);
    check_register(REG_WEAK, 32'h7, "WEAK written with ones");
    spi_write(REG_WEAK, 32'h4);
    spi_write(REG_IDLE_TIMEOUT, 32'hFFFFFFFF);
    check_register(REG_IDLE_TIMEOUT, 32'h00FFFFFF, "IDLE_TIMEOUT written with ones");
    spi_write(REG_IDLE_TIMEOUT, 32'h10000);
    spi_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    check_register(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE written with ones");
    if (spi_irq !== 1'b0)
      fail("spi_irq high with IRQ_STATUS clear");

    // Writes to the other registers leave IRQ_ENABLE alone
    spi_write(REG_IRQ_ENABLE, 32'h0A);
    spi_write(REG_ID, 32'h0);
    spi_write(REG_CONFIG, 32'h0);
    spi_write(REG_CONTROL, 32'h1);
    spi_write(REG_WEAK, 32'h15);
    spi_write(REG_IDLE_TIMEOUT, 32'h10015);
    spi_write(REG_IRQ_STATUS, 32'h0);
    spi_write(REG_STATUS, 32'h10);
    spi_write(REG_AUDIT_CYCLES, 32'h1234);
    spi_write(REG_LAST_SET, 32'h1234);
    spi_write(REG_C2_COLUMNS, 32'h1F);
    spi_write(REG_OVERFLOW, 32'h0);
    spi_write(16'h000D, 32'h1F);
    check_register(REG_IRQ_ENABLE, 32'h0A, "after writes to the other registers");
    check_register(REG_ID, ID_VALUE, "ID after a write");
    check_register(REG_CONFIG, {16'h0, 8'd7, 8'(lanes)}, "CONFIG after a write");
    check_register(REG_AUDIT_CYCLES, 32'h0, "AUDIT_CYCLES after a write");
    check_register(REG_LAST_SET, 32'h0, "LAST_SET after a write");
    check_register(REG_C2_COLUMNS, 32'h0, "C2_COLUMNS after a write");
    check_register(REG_WEAK, 32'h5, "WEAK written with 0x15");
    spi_write(REG_IRQ_ENABLE, 32'h0);
    spi_write(REG_WEAK, 32'h4);
    spi_write(REG_IDLE_TIMEOUT, 32'h10000);
  endtask

  // Addresses that differ from a register, log or bank address only in upper bits reach
  // nothing. The words they alias hold nonzero data, DROPS and IRQ_STATUS are set by a bad
  // header, and every alias is read and written with other data.
  task automatic unused_access(input bit [15:0] address, input bit [31:0] value);
    logic [7:0] status;
    logic [31:0] data;
    spi_read(address, status, data);
    expect_equal($sformatf("status of a read of unused address 0x%04x", address), status, 8'h00);
    expect_equal($sformatf("read of unused address 0x%04x", address), data, 32'h0);
    spi_write(address, value);
  endtask

  task automatic test_unused_addresses();
    bit [15:0] register_alias [6] = '{16'h0010, 16'h4000, 16'h0200, 16'h1000, 16'h0800, 16'h0400};
    int next_alias = 0;
    bit [15:0] bank_alias [3] = '{16'h8000, 16'h4000, 16'hC000};
    bit [15:0] log_alias [6] = '{16'h8000, 16'h4000, 16'h1000, 16'h0800, 16'h0400, 16'h0200};
    bit [15:0] page_alias [3] = '{16'h0020, 16'h0040, 16'h0080};
    bit [15:0] nonzero_register [3] = '{REG_WEAK, REG_IDLE_TIMEOUT, REG_IRQ_ENABLE};
    bit [31:0] register_value [13];
    bit [63:0] bank_value [8];
    bit [31:0] log_value [4];
    bit [15:0] log_word [4];
    int bank_word_of [8];
    bit [31:0] low_half;
    bit [31:0] high_half;
    logic [63:0] data;

    // Nonzero contents behind every alias
    spi_write(REG_WEAK, 32'h5);
    spi_write(REG_IDLE_TIMEOUT, 32'h00C0FFEE);
    spi_write(REG_IRQ_ENABLE, 32'h1A);
    push_codeword(32'h20 | 6, 8'h02, 0, random_codeword());
    track_drain();
    core_cycles(400);
    for (int r = 0; r < 13; r++)
      if (r != REG_DROPS)
        read_register(16'(r), register_value[r]);
    register_value[REG_DROPS] = 32'h1;
    expect_equal("IRQ_STATUS before the unused addresses", register_value[REG_IRQ_STATUS],
                 32'h1 << IRQ_CODEWORD_DROPPED);
    for (int b = 0; b < 8; b++) begin
      bank_word_of[b] = random_range(511);
      bank_value[b] = {random_word() | 32'h1, random_word() | 32'h1};
      bank_write(b, bank_word_of[b], bank_value[b]);
    end
    log_word = '{16'h0100, 16'h0155, 16'h01A7, 16'h01FF};
    foreach (log_word[i]) begin
      log_value[i] = random_word() | 32'h1;
      spi_write(log_word[i], log_value[i]);
    end

    // Registers: bit 15 for every one, and the other aliases in turn. The four registers that
    // hold a written nonzero value take two each, so every upper bit meets one of them. DROPS is
    // read through its aliases, which must not clear it.
    for (int r = 0; r <= REG_OVERFLOW; r++) begin
      unused_access(16'h8000 | 16'(r), r == REG_CONTROL ? 32'h2 : 32'hFFFFFFFF);
      repeat (r inside {REG_CONTROL, REG_WEAK, REG_IDLE_TIMEOUT, REG_IRQ_ENABLE} ? 2 : 1) begin
        unused_access(register_alias[next_alias] | 16'(r), 32'h0);
        next_alias = (next_alias + 1) % 6;
      end
    end
    unused_access(16'h00FF, 32'hFFFFFFFF);
    unused_access(16'h00F3, 32'h0);

    // Bits 7 to 5 alone in page 0x00
    foreach (page_alias[k]) begin
      unused_access(page_alias[k] | REG_ID, 32'h0);
      unused_access(page_alias[k] | nonzero_register[k], 32'h0);
    end

    // Bank words: both halves of each bank at bit 15, and bits 14 and 15 together or alone in
    // turn. A write to half 0 of an alias must leave the bank data register alone.
    for (int b = 0; b < 8; b++) begin
      unused_access(bank_alias[0] | bank_address(b, bank_word_of[b], 0), ~bank_value[b][31:0]);
      unused_access(bank_alias[0] | bank_address(b, bank_word_of[b], 1), ~bank_value[b][63:32]);
      unused_access(bank_alias[1 + b % 2] | bank_address(b, bank_word_of[b], b / 4),
                    ~bank_value[b][32 * (b / 4) +: 32]);
    end
    low_half = random_word();
    high_half = random_word();
    spi_write(bank_address(3, 7, 0), low_half);
    unused_access(16'h8000 | bank_address(3, 7, 0), ~low_half);
    spi_write(bank_address(3, 7, 1), high_half);
    bank_read(3, 7, data);
    if (data !== {high_half, low_half})
      fail($sformatf("bank 3 word 7 is 0x%016x after a half 0 write to its alias, expected 0x%016x",
                     data, {high_half, low_half}));

    // Log words
    foreach (log_word[i])
      foreach (log_alias[k])
        unused_access(log_alias[k] | log_word[i], ~log_value[i]);

    // Nothing changed
    for (int r = 0; r < 13; r++)
      if (r != REG_DROPS)
        check_register(16'(r), register_value[r], "after accesses to its aliases");
    check_register(REG_DROPS, register_value[REG_DROPS], "after reads of its aliases");
    for (int b = 0; b < 8; b++) begin
      bank_read(b, bank_word_of[b], data);
      if (data !== bank_value[b])
        fail($sformatf("bank %0d word 0x%03x is 0x%016x after accesses to its aliases, written 0x%016x",
                       b, bank_word_of[b], data, bank_value[b]));
    end
    foreach (log_word[i])
      check_register(log_word[i], log_value[i], "after accesses to its aliases");

    // In soft reset an unused address is neither refused nor counted as a refused write
    spi_write(REG_CONTROL, 32'h3);
    unused_access(16'h8000 | bank_address(5, bank_word_of[5], 0), 32'h5A5A5A5A);
    unused_access(16'h8000 | bank_address(5, bank_word_of[5], 1), 32'hA5A5A5A5);
    unused_access(16'h8000 | log_word[2], 32'h0);
    unused_access(16'h0200, 32'h1);
    check_register(REG_STATUS, 32'h2, "after unused addresses in soft reset");
    spi_write(REG_CONTROL, 32'h1);
    bank_read(5, bank_word_of[5], data);
    if (data !== bank_value[5])
      fail("bank 5 changed by writes to its alias in soft reset");
    check_register(log_word[2], log_value[2], "after writes to its alias in soft reset");

    spi_write(REG_IRQ_ENABLE, 32'h0);
    spi_write(REG_IRQ_STATUS, 32'h1F);
    spi_write(REG_WEAK, 32'h4);
    spi_write(REG_IDLE_TIMEOUT, 32'h10000);
    foreach (log_word[i])
      spi_write(log_word[i], 32'h0);
  endtask

  // R1: spi_cs_n rises half a period after the last edge, at phases across core_clk
  task automatic test_frame_end_phases(input int count);
    bit [31:0] idle_value;
    bit [31:0] log_value;
    int track;
    int bin;
    for (int k = 0; k < count; k++) begin
      idle_value = 32'h00A00000 | 32'(k * 4099 + seed);
      log_value = {16'hC0DE, 16'(k)};
      track = k % 16;
      bin = k % 7;
      @(posedge core_clk_drive);
      wait_ns(core_period * real'(k % 13) / 13.0 + 0.05 * real'(k));
      wait_until(spi_cs_rise_time + 100.0);
      spi_write_frame(REG_IDLE_TIMEOUT, idle_value, 56, sclk_period / 2.0);
      spi_write_frame(log_address(track, bin), log_value, 56, sclk_period / 2.0);
      check_register(REG_IDLE_TIMEOUT, idle_value, "after a frame ending at the earliest time");
      check_register(log_address(track, bin), log_value, "after a frame ending at the earliest time");
      spi_write_frame(log_address(track, bin), 32'h0, 56, sclk_period / 2.0);
    end
    spi_write(REG_IDLE_TIMEOUT, 32'h10000);
    check_register(REG_IDLE_TIMEOUT, 32'h10000);
    for (int k = 0; k < count && k < 16; k++)
      check_log_bins(k, k % 7, k % 7, "cleared after the frame end sweep");
  endtask

  // Frames cut short, and commands that are not 0x02 or 0x03, do nothing
  task automatic test_cut_frames();
    int cuts [6] = '{1, 8, 23, 24, 40, 55};
    logic [7:0] status;
    logic [31:0] data;
    spi_write(REG_IDLE_TIMEOUT, 32'h00123456);
    foreach (cuts[i]) begin
      spi_write_frame(REG_IDLE_TIMEOUT, 32'h00ABCDEF, cuts[i], 25.0);
      check_register(REG_IDLE_TIMEOUT, 32'h00123456, $sformatf("after a write cut at edge %0d", cuts[i]));
    end
    spi_write_frame(REG_IDLE_TIMEOUT, 32'h00ABCDEF, 56, 25.0, 8'h12);
    spi_write_frame(REG_IDLE_TIMEOUT, 32'h00ABCDEF, 56, 25.0, 8'h82);
    spi_write_frame(REG_IDLE_TIMEOUT, 32'h00ABCDEF, 56, 25.0, 8'h00);
    check_register(REG_IDLE_TIMEOUT, 32'h00123456, "after frames with other commands");
    spi_read(REG_ID, status, data, 40);
    check_register(REG_ID, ID_VALUE, "after a cut read");
    spi_write(REG_IDLE_TIMEOUT, 32'h10000);
  endtask

  task automatic check_irq_pin(input bit level, input string message);
    core_cycles(8);
    if (spi_irq !== level)
      fail(message);
  endtask

  // Drop counter, interrupt pin and write-one-to-clear
  task automatic test_interrupt();
    logic [31:0] data;
    int stream_drops;
    int set_drops;
    word_t body;
    body = random_codeword();
    spi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CODEWORD_DROPPED);
    push_codeword(32'h10 | 3, 8'h01, 0, body);
    track_drain();
    core_cycles(400);
    if (spi_irq !== 1'b1)
      fail("spi_irq low after a bad header with codeword_dropped enabled");
    read_register(REG_IRQ_STATUS, data);
    if (data[IRQ_CODEWORD_DROPPED] !== 1'b1)
      fail("IRQ_STATUS.codeword_dropped not set by a bad header");
    spi_write(REG_IRQ_ENABLE, 32'h0);
    check_irq_pin(0, "spi_irq high with its bit disabled");
    spi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CODEWORD_DROPPED);
    check_irq_pin(1, "spi_irq low after enabling a set bit again");
    spi_write(REG_IRQ_STATUS, 32'h1 << IRQ_CODEWORD_DROPPED);
    check_irq_pin(0, "spi_irq high after the bit was cleared");
    read_drops(stream_drops, set_drops);
    expect_equal("DROPS.stream after a bad header", stream_drops, 1);
    read_drops(stream_drops, set_drops);
    expect_equal("DROPS after being read", {set_drops[15:0], stream_drops[15:0]}, 0);
    spi_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Time from the last byte of a row at the pins to the start of its type 1 record, which is
  // queued as the row lands
  real landing_delay;

  // Aim of an SPI access at the cycles in which the writer puts row r of a set that streams at
  // full rate from first_byte into its bank. The words of a row go out in the cycles before it
  // lands, so the aim is 120 core cycles ahead of the landing. The step moves it by one core
  // cycle from one access to the next, which puts about one access in eight on a cycle with a
  // word for that bank.
  function automatic real writer_aim(input real first_byte, input int row, input int step);
    return first_byte + real'(CODEWORD_BYTES * (row + 1) - 1) * trk_period + landing_delay -
           real'(120 - step % 8) * core_period;
  endfunction

  // A read is requested on edge 24 of its frame. A bank write takes two frames, and the second
  // requests it on edge 56.
  localparam real READ_LEAD = 23.5;
  localparam real WRITE_LEAD = 113.5;

  // First row after row whose aim is still ahead by lead SCLK periods
  function automatic int next_aimed_row(input real first_byte, input int row, input int step,
                                        input real lead);
    real start;
    start = spi_cs_rise_time + 100.0 > $realtime ? spi_cs_rise_time + 100.0 : $realtime;
    row++;
    while (row < 64 && writer_aim(first_byte, row, step) - lead * sclk_period < start)
      row++;
    return row;
  endfunction

  task automatic aimed_read(input real aim, input int bank, input int word, input int half,
                            output logic [31:0] data);
    wait_until(aim - READ_LEAD * sclk_period);
    read_register(bank_address(bank, word, half), data);
  endtask

  task automatic aimed_write(input real aim, input int bank, input int word, input bit [63:0] value);
    wait_until(aim - WRITE_LEAD * sclk_period);
    spi_write(bank_address(bank, word, 0), value[31:0]);
    spi_write(bank_address(bank, word, 1), value[63:32]);
  endtask

  // Bank words written over SPI beside the stream
  typedef struct {
    int bank;
    int word;
    bit [63:0] value;
  } spi_word_t;

  // A set streamed beside SPI must be audited clean, and every word that SPI wrote must read back
  task automatic finish_set_beside_spi(input int set_number, input spi_word_t written [$],
                                       input string what);
    logic [63:0] data;
    wait_irq(60000.0);
    check_register(REG_LAST_SET, {17'd64, 8'(set_number)}, {"after ", what});
    check_register(REG_C2_COLUMNS, 32'h0, {"after ", what});
    spi_write(REG_IRQ_STATUS, 32'h1);
    spi_write(REG_IRQ_ENABLE, 32'h0);
    foreach (written[i]) begin
      bank_read(written[i].bank, written[i].word, data);
      if (data !== written[i].value)
        fail($sformatf("bank %0d word 0x%03x read 0x%016x after %s, written 0x%016x",
                       written[i].bank, written[i].word, data, what, written[i].value));
    end
  endtask

  // Byte order of every fifth row of the generated set, from first_row on
  task automatic check_stored_rows(input int buffer, input int first_row, input int word_step,
                                   input string what);
    logic [63:0] data;
    bit [63:0] value;
    int word;
    for (int r = first_row; r < 64; r += 5) begin
      word = (r * word_step) % 30;
      bank_read(r % 8, bank_word(buffer, r, word), data);
      value = row_word(set_row(r), word);
      if (data !== value)
        fail($sformatf("row %0d word %0d %s is 0x%016x, expected 0x%016x", r, word, what, data,
                       value));
    end
  endtask

  // R10: SPI bank words in the free buffer while a set streams into the other one
  task automatic test_bank_traffic();
    spi_word_t spi_words [$];
    bit [63:0] value;
    logic [63:0] data;
    logic [31:0] half_data;
    int bank;
    int address;
    int set_number;
    int row_track [64];
    bit [63:0] reserved [8];
    real limit;
    real first_byte;
    int row;
    int step;
    int word;
    int errors_of_row;
    int reads_aimed;

    set_number = 8'h11;
    build_set();

    // Words 30 of rows 0 to 7 in the stream's buffer are never written by the stream
    for (int r = 0; r < 8; r++) begin
      reserved[r] = {random_word(), random_word()};
      bank_write(r, bank_word(1, r, 30), reserved[r]);
    end

    // Row 0 carries four errors, so its record gives the landing delay
    records_seen.delete();
    record_start_times.delete();
    audits_seen.delete();
    irq_rise_times.delete();
    spi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SET_AUDITED);
    @(posedge trk_clk_drive);
    first_byte = $realtime + trk_period;
    for (int r = 0; r < 64; r++) begin
      row_track[r] = (r + 5) % 16;
      errors_of_row = r == 0 ? 4 : r % 4;
      push_landing(row_track[r], set_number, r, set_row(r), errors_of_row);
    end
    limit = $realtime + 20000.0;
    while (record_start_times.size() == 0 && $realtime < limit)
      core_cycles(1);
    if (record_start_times.size() == 0) begin
      fail("no record from row 0 of the set streamed beside SPI");
      landing_delay = real'(LANDING_LATENCY_MAX) * core_period;
    end else begin
      landing_delay = record_start_times[0] - first_byte - real'(CODEWORD_BYTES - 1) * trk_period;
    end
    $display("row 0 record %0.1f core cycles after its last byte", landing_delay / core_period);

    // Each write goes to the bank that shares a write bus with the bank the writer is filling
    row = -1;
    step = 0;
    forever begin
      row = next_aimed_row(first_byte, row, step, WRITE_LEAD);
      if (row >= 64)
        break;
      bank = (row % 8) ^ 2;
      address = (spi_words.size() * 37 + seed) % 256;
      value = {random_word(), random_word()};
      aimed_write(writer_aim(first_byte, row, step), bank, address, value);
      spi_words.push_back('{bank, address, value});
      bank_read(bank, address, data);
      if (data !== value)
        fail($sformatf("bank %0d word 0x%03x read 0x%016x during streaming, written 0x%016x",
                       bank, address, data, value));
      step++;
    end
    track_drain();
    finish_set_beside_spi(set_number, spi_words, "the set streamed beside SPI");
    $display("%0d SPI bank words written and read back beside the stream", spi_words.size());

    for (int r = 0; r < 8; r++) begin
      bank_read(r, bank_word(1, r, 30), data);
      if (data !== reserved[r])
        fail($sformatf("word 30 of row %0d changed by the stream", r));
    end

    check_stored_rows(1, 0, 7, "in its bank");
    for (int track = 0; track < 16; track++)
      check_log_bins(track, 0, 7, "after bank traffic");
    compare_records('{weak_record(row_track[0], set_number, 0, 4)}, "bank traffic");

    // The same rows as the next set into buffer 0, while SPI reads the set in buffer 1 and
    // writes its words 31, on the bank that the writer is filling
    set_number = 8'h12;
    spi_words.delete();
    records_seen.delete();
    spi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SET_AUDITED);
    @(posedge trk_clk_drive);
    first_byte = $realtime + trk_period;
    for (int r = 0; r < 64; r++)
      push_landing(row_track[r], set_number, r, set_row(r));

    // Reads and writes step their aims apart, so that each sweeps all eight cycles
    row = -1;
    reads_aimed = 0;
    for (int i = 0; row < 64; i++) begin
      if (i % 4 == 3) begin
        step = spi_words.size();
        row = next_aimed_row(first_byte, row, step, WRITE_LEAD);
        if (row >= 64)
          break;
        bank = row % 8;
        address = bank_word(1, row, 31);
        value = {random_word(), random_word()};
        aimed_write(writer_aim(first_byte, row, step), bank, address, value);
        spi_words.push_back('{bank, address, value});
      end else begin
        step = reads_aimed;
        row = next_aimed_row(first_byte, row, step, READ_LEAD);
        if (row >= 64)
          break;
        word = (i * 7) % 30;
        aimed_read(writer_aim(first_byte, row, step), row % 8, bank_word(1, row, word), i % 2,
                   half_data);
        reads_aimed++;
        value = row_word(set_row(row), word);
        if (half_data !== value[32 * (i % 2) +: 32])
          fail($sformatf("row %0d word %0d half %0d of the audited set read 0x%08x beside the writer, expected 0x%08x",
                         row, word, i % 2, half_data, value[32 * (i % 2) +: 32]));
      end
    end
    track_drain();
    finish_set_beside_spi(set_number, spi_words, "the second set streamed beside SPI");
    check_stored_rows(0, 2, 11, "of the second set");
    $display("%0d half words read and %0d words written on the bank the writer was filling",
             reads_aimed, spi_words.size());

    for (int track = 0; track < 16; track++)
      check_log_bins(track, 0, 7, "after the second set");
    compare_records(no_records, "second set beside SPI");
  endtask

  //--------------------------------------------------------------------------
  // Rewrite port: records, rw_hold and overflow
  //--------------------------------------------------------------------------
  task automatic test_rewrite();
    bit [31:0] expected [$];
    logic [31:0] data;
    int count;
    int track;
    int set_number;
    real limit;

    set_number = 8'h20;
    spi_write(REG_WEAK, 32'h1);
    spi_write(REG_IDLE_TIMEOUT, 32'h0);
    spi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_RECORD_DROPPED);
    records_seen.delete();

    // Records with rw_hold low
    for (int r = 0; r < 6; r++) begin
      count = 1 + r % 5;
      track = (r * 3) % 16;
      push_landing(track, set_number, r, random_codeword(), count);
      expected.push_back(weak_record(track, set_number, r, count));
    end
    track_drain();
    wait_records(6, 5000.0);
    compare_records(expected, "records with rw_hold low");

    // The queue fills behind rw_hold and drops four records
    records_seen.delete();
    expected.delete();
    @(posedge core_clk_drive);
    wait_ns(real'(random_range(999)) / 100.0);
    rw_hold_drive = 1;
    core_cycles(8);
    rw_hold_checking = 1;
    for (int r = 6; r < 26; r++) begin
      count = 1 + r % 5;
      track = (r * 7) % 16;
      push_landing(track, set_number, r, random_codeword(), count);
      if (r < 22)
        expected.push_back(weak_record(track, set_number, r, count));
    end
    track_drain();
    core_cycles(600);
    if (records_seen.size() != 0)
      fail($sformatf("%0d records sent while rw_hold was high", records_seen.size()));
    if (rw_overflow !== 1'b1)
      fail("rw_overflow low after the queue overflowed");
    if (spi_irq !== 1'b1)
      fail("spi_irq low after a record was dropped");
    read_register(REG_IRQ_STATUS, data);
    if (data[IRQ_RECORD_DROPPED] !== 1'b1)
      fail("IRQ_STATUS.record_dropped not set");

    // With the queue still full, every further record is dropped
    fork
      test_overflow_edges(set_number);
    join

    // Drain with rw_hold pulsed at random phases
    limit = $realtime + 20000.0;
    while (records_seen.size() < 16 && $realtime < limit) begin
      rw_hold_drive = 0;
      wait_ns(real'(random_range(20000, 2000)) / 100.0);
      rw_hold_drive = 1;
      wait_ns(real'(random_range(20000, 2000)) / 100.0);
    end
    rw_hold_drive = 0;
    wait_records(16, 2000.0);
    rw_hold_checking = 0;
    compare_records(expected, "records after rw_hold");

    // rw_overflow stays until OVERFLOW is written
    core_cycles(100);
    if (rw_overflow !== 1'b1)
      fail("rw_overflow fell before OVERFLOW was written");
    spi_write(REG_IRQ_STATUS, 32'h1 << IRQ_RECORD_DROPPED);
    check_irq_pin(0, "spi_irq high after record_dropped was cleared");
    spi_write(REG_OVERFLOW, 32'h0);
    core_cycles(16);
    if (rw_overflow !== 1'b0)
      fail("rw_overflow high after OVERFLOW was written");

    // No record is lost while rw_hold toggles faster than the records come
    records_seen.delete();
    expected.delete();
    rw_hold_checking = 1;
    fork
      begin
        for (int r = 26; r < 34; r++) begin
          count = 1 + r % 5;
          track = r % 16;
          push_landing(track, set_number, r, random_codeword(), count);
          expected.push_back(weak_record(track, set_number, r, count));
        end
        track_drain();
      end
      begin
        repeat (200) begin
          wait_ns(real'(random_range(20000, 100)) / 100.0);
          rw_hold_drive = ~rw_hold_drive;
        end
        rw_hold_drive = 0;
      end
    join
    wait_records(8, 5000.0);
    rw_hold_checking = 0;
    compare_records(expected, "records with rw_hold toggling");
    if (rw_overflow !== 1'b0)
      fail("rw_overflow set without a dropped record");
    for (int t = 0; t < 16; t++)
      check_log_bins(t, 0, 6, "after the rewrite test");
  endtask

  //--------------------------------------------------------------------------
  // trk_clk stopped or slow after the last byte
  //--------------------------------------------------------------------------
  // A record is queued as its row lands, launched one or two core cycles later and sampled on
  // rw_clk 1.5 cycles after that. Two more cover a wait for the queue.
  localparam int RECORD_START_CYCLES = 6;

  // Codewords of one set with one C1 error each, from the next trk_clk edge on. Gives the edge
  // that samples the last byte.
  task automatic stream_weak_rows(input int track, input int set_number, input int first_row,
                                  input int rows, output real last_byte);
    track_drain();
    @(posedge trk_clk_drive);
    for (int r = first_row; r < first_row + rows; r++)
      push_landing(track, set_number, r, random_codeword(), 1);
    repeat (rows * CODEWORD_BYTES)
      @(posedge trk_clk_drive);
    last_byte = $realtime;
  endtask

  // The record of record_index must start within the landing bound of the last byte
  task automatic check_landing_time(input real last_byte, input int record_index, input string what);
    real delay;
    if (record_start_times.size() <= record_index) begin
      fail($sformatf("%s: no record %0.1f core cycles after its last byte, expected within %0d", what,
                     ($realtime - last_byte) / core_period, LANDING_LATENCY_MAX + RECORD_START_CYCLES));
      return;
    end
    delay = (record_start_times[record_index] - last_byte) / core_period;
    $display("%s: record %0.1f core cycles after its last byte", what, delay);
    if (delay > real'(LANDING_LATENCY_MAX + RECORD_START_CYCLES))
      fail($sformatf("%s: record %0.1f core cycles after its last byte, expected within %0d", what,
                     delay, LANDING_LATENCY_MAX + RECORD_START_CYCLES));
  endtask

  task automatic test_track_stop();
    real last_byte;
    real period_before;
    real high_before;
    int stream_drops;
    int set_drops;
    int set_number;
    int track;

    set_number = 8'h24 + seed;
    track = 5;
    spi_write(REG_WEAK, 32'h1);
    spi_write(REG_IDLE_TIMEOUT, 32'h0);
    records_seen.delete();
    record_start_times.delete();

    // Two codewords, then trk_clk falls after the edge that samples the last byte and stays low
    stream_weak_rows(track, set_number, 0, 2, last_byte);
    trk_stopped = 1;
    wait_records(2, real'(2 * LANDING_LATENCY_MAX) * core_period);
    if (trk_rise_last != last_byte)
      fail("bench: trk_clk rose while it was meant to stand still");
    check_landing_time(last_byte, 1, "last codeword before trk_clk stopped");
    trk_stopped = 0;
    wait_records(2, 4000.0 * core_period);

    // 1 MHz at the same duty cycle
    period_before = trk_period;
    high_before = trk_high;
    @(posedge trk_clk_drive);
    trk_high = trk_high * 1000.0 / trk_period;
    trk_period = 1000.0;
    stream_weak_rows(track, set_number, 2, 1, last_byte);
    wait_records(3, real'(2 * LANDING_LATENCY_MAX) * core_period);
    check_landing_time(last_byte, 2, "codeword at 1 MHz");
    @(posedge trk_clk_drive);
    trk_period = period_before;
    trk_high = high_before;

    compare_records('{weak_record(track, set_number, 0, 1), weak_record(track, set_number, 1, 1),
                      weak_record(track, set_number, 2, 1)}, "trk_clk stopped and slow");
    read_drops(stream_drops, set_drops);
    expect_equal("DROPS after trk_clk stopped and slow", {set_drops[15:0], stream_drops[15:0]}, 0);
    check_log_bins(track, 0, 7, "after trk_clk stopped and slow");
  endtask

  //--------------------------------------------------------------------------
  // Audits under a long rw_hold
  //--------------------------------------------------------------------------
  localparam real LONG_HOLD_NS = 523000.0;

  // Set S lacks 24 rows and closes by the idle rule while rw_hold holds the port, and S + 1 and
  // S + 2 follow complete at full rate. S + 2 needs the buffer of S, so S's audit must end
  // although its missing-row records cannot leave.
  task automatic test_long_hold();
    audit_t audit;
    int row_track [64];
    bit [63:0] missing;
    bit [31:0] expected [$];
    bit [31:0] expected_set [3];
    logic [31:0] data;
    int stream_drops;
    int set_drops;
    int set_number;
    real hold_rise;
    real limit;

    set_number = 8'h34 + seed;
    spi_write(REG_IDLE_TIMEOUT, 32'd3000);
    spi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SET_AUDITED);
    records_seen.delete();
    start_irq_service();

    @(posedge core_clk_drive);
    rw_hold_drive = 1;
    hold_rise = $realtime;
    core_cycles(8);
    rw_hold_checking = 1;

    // Set S: the odd rows below 48 are missing and zero, so its columns are clean
    missing = '0;
    for (int r = 1; r < 48; r += 2)
      missing[r] = 1;
    build_set(missing);
    for (int r = 0; r < 64; r++) begin
      row_track[r] = (r + 7) % 16;
      if (!missing[r])
        push_landing(row_track[r], set_number, r, set_row(r));
    end
    predict_audit(set_number, ~missing, row_track, audit);
    track_drain();

    // S + 1 starts once S has closed by the idle rule
    core_cycles(LANDING_LATENCY_MAX + 3000 + 200);
    build_set();
    for (int s = 1; s <= 2; s++)
      for (int r = 0; r < 64; r++)
        push_landing(row_track[r], set_number + s, r, set_row(r));
    track_drain();

    // All three audits end with rw_hold still high
    limit = hold_rise + LONG_HOLD_NS - 20000.0;
    while (audits_seen.size() < 3 && $realtime < limit)
      core_cycles(64);
    irq_service_stop = 1;
    while (irq_service_running)
      core_cycles(4);
    expected_set = '{{17'd40, 8'(set_number)}, {17'd64, 8'(set_number + 1)}, {17'd64, 8'(set_number + 2)}};
    if (audits_seen.size() != 3)
      fail($sformatf("%0d audits %0.1f us into a hold of the rewrite port, expected 3 (sets 0x%02x to 0x%02x)",
                     audits_seen.size(), ($realtime - hold_rise) / 1000.0, set_number, 8'(set_number + 2)));
    else
      $display("audit of set 0x%02x ended %0.1f us into a hold of the rewrite port of %0.1f us",
               audits_seen[2].last_set[7:0], (audits_seen[2].irq_time - hold_rise) / 1000.0,
               LONG_HOLD_NS / 1000.0);
    for (int i = 0; i < audits_seen.size() && i < 3; i++) begin
      expect_equal($sformatf("LAST_SET of audit %0d with rw_hold high", i), audits_seen[i].last_set,
                   expected_set[i]);
      expect_equal($sformatf("C2_COLUMNS of audit %0d with rw_hold high", i), audits_seen[i].c2_columns,
                   i == 0 ? expected_c2_columns(audit) : 32'h0);
    end
    read_drops(stream_drops, set_drops);
    expect_equal("DROPS.set with rw_hold high", set_drops, 0);
    expect_equal("DROPS.stream with rw_hold high", stream_drops, 0);
    read_register(REG_IRQ_STATUS, data);
    if (data[IRQ_SET_OVERRUN] !== 1'b0)
      fail("IRQ_STATUS.set_overrun set with rw_hold high");
    if (data[IRQ_RECORD_DROPPED] !== 1'b1)
      fail("IRQ_STATUS.record_dropped not set by the missing-row records that found the queue full");
    if (rw_overflow !== 1'b1)
      fail("rw_overflow low after missing-row records found the queue full");
    if ($realtime > hold_rise + LONG_HOLD_NS)
      fail("bench: the checks with rw_hold high ran past the hold");
    wait_until(hold_rise + LONG_HOLD_NS);
    if (records_seen.size() != 0)
      fail($sformatf("%0d records sent while rw_hold was high", records_seen.size()));

    // The queue holds the first 16 missing-row records of S
    rw_hold_drive = 0;
    for (int r = 0; r < 64 && expected.size() < 16; r++)
      if (missing[r])
        expected.push_back(missing_record(set_number, r));
    wait_records(16, 5000.0);
    rw_hold_checking = 0;
    compare_records(expected, "records after a long rw_hold");
    for (int track = 0; track < 16; track++)
      check_log_bins(track, 0, 0, "after a long rw_hold");
  endtask

  //--------------------------------------------------------------------------
  // AUDIT_CYCLES after a long idle wait
  //--------------------------------------------------------------------------
  localparam int LONG_IDLE_TIMEOUT = 75887;
  // The record trails its landing, and spi_irq the audit's end, by a few core cycles each
  localparam int AUDIT_PIN_SLACK = 16;

  // Three rows of a set, then no traffic: the set waits longer than 16 bits count before the
  // idle rule closes it
  task automatic test_audit_wait();
    audit_t audit;
    int row_track [64];
    bit [63:0] landed;
    bit [31:0] expected [$];
    logic [31:0] audit_cycles;
    real pin_cycles;
    int set_number;

    set_number = 8'hC8 + seed;
    spi_write(REG_WEAK, 32'h1);
    spi_write(REG_IDLE_TIMEOUT, LONG_IDLE_TIMEOUT);
    spi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SET_AUDITED);
    records_seen.delete();
    record_start_times.delete();
    irq_rise_times.delete();

    build_set();
    landed = '0;
    for (int r = 0; r < 3; r++) begin
      row_track[r] = 4 + r;
      push_landing(row_track[r], set_number, r, set_row(r), 1);
      landed[r] = 1;
      expected.push_back(weak_record(row_track[r], set_number, r, 1));
    end
    predict_audit(set_number, landed, row_track, audit);
    track_drain();
    wait_irq(real'(LONG_IDLE_TIMEOUT + 20000) * core_period);

    // From the record of the last landing to the rise of spi_irq
    read_register(REG_AUDIT_CYCLES, audit_cycles);
    if (irq_rise_times.size() != 1 || record_start_times.size() < 3 || records_seen[2] != expected[2]) begin
      fail($sformatf("no audit or no record of row 2 after a wait of %0d cycles (%0d spi_irq rises, %0d records)",
                     LONG_IDLE_TIMEOUT, irq_rise_times.size(), records_seen.size()));
    end else begin
      pin_cycles = (irq_rise_times[0] - record_start_times[2]) / core_period;
      $display("audit of set %0d after an idle wait of %0d cycles: AUDIT_CYCLES %0d, %0.1f cycles from the record of its last landing to spi_irq",
               set_number, LONG_IDLE_TIMEOUT, audit_cycles, pin_cycles);
      if (real'(audit_cycles) > pin_cycles + real'(AUDIT_PIN_SLACK) ||
          real'(audit_cycles) < pin_cycles - real'(AUDIT_PIN_SLACK))
        fail($sformatf("AUDIT_CYCLES %0d after an idle wait of %0d cycles, against %0.1f cycles at the pins",
                       audit_cycles, LONG_IDLE_TIMEOUT, pin_cycles));
    end
    check_register(REG_LAST_SET, {17'd3, 8'(set_number)}, "after a long idle wait");
    check_register(REG_C2_COLUMNS, expected_c2_columns(audit), "after a long idle wait");

    foreach (audit.column_records[i])
      expected.push_back(audit.column_records[i]);
    for (int r = 3; r < 64; r++)
      expected.push_back(missing_record(set_number, r));
    wait_records(expected.size(), 20000.0);
    compare_records(expected, "set closed after a long idle wait");
    if (rw_overflow !== 1'b0)
      fail("rw_overflow set by the records of a set closed after a long idle wait");
    for (int track = 4; track < 7; track++) begin
      check_log_bins(track, 1, 1, "after a long idle wait");
      check_log_bins(track, 7, 7, "after a long idle wait");
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Pushes into an idle track queue so that the first byte is sampled at or after sof_time
  task automatic start_at(input real sof_time, output real sampled);
    track_drain();
    wait_until(sof_time - trk_period);
    @(posedge trk_clk_drive);
    sampled = $realtime + trk_period;
  endtask

  task automatic first_frame_after_reset(input bit log_read = 0);
    logic [7:0] status;
    logic [31:0] data;
    wait_until(reset_release_time + 1000.0);
    if (log_read) begin
      // Its request reaches the core about 2.15 us after the release, inside the clear
      spi_read(log_address(9, 2), status, data);
      expect_equal("status of a log read during the log clear", status, 8'h01);
    end else begin
      check_register(REG_ID, ID_VALUE, "in the first frame after rst_n");
    end
  endtask

  // rst_n mid-codeword, then the first codeword and record after the log clear
  task automatic reset_chip_iteration(input int i, input int n);
    int track;
    int byte_index;
    real t0;
    real sof;
    real clear_end;
    bit must_land;
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] bin4;

    track = i % 16;
    byte_index = 5 + (i * 53 + seed * 17) % 235;
    track_drain();
    @(posedge trk_clk_drive);
    t0 = $realtime;
    push_codeword(track, 8'h50, 1, random_codeword());
    push_codeword(track, 8'h50, 2, random_codeword());
    wait_until(t0 + real'(1 + byte_index) * trk_period + core_period * real'(i) / real'(n));

    records_seen.delete();
    track_queue.delete();
    enter_reset();
    if (i == 0) begin
      spi_read(REG_ID, status, data);
      expect_equal("status read in reset", status, 8'hFF);
      expect_equal("data read in reset", data, 32'hFFFFFFFF);
    end else if (i % 2 == 1) begin
      // Both clocks stand still for most of the reset
      clocks_stopped = 1;
      #249;
      clocks_stopped = 0;
      #50;
    end else begin
      #99;
    end
    release_reset();
    fork
      first_frame_after_reset(i % 2);
      start_rw_checking();
    join_none

    // During the log clear nothing is taken, even when its trk_sof comes first
    clear_end = reset_release_time + real'(LOG_CLEAR_CYCLES) * core_period;
    if (i % 2 == 0) begin
      start_at(reset_release_time + 50.0, sof);
      push_codeword(track, 8'h50, 3, add_errors(random_codeword(), 3));
      sof = sof + real'(CODEWORD_BYTES) * trk_period;
    end else begin
      start_at(clear_end + TRACK_START_MARGIN_NS * real'(i % 8) / 7.0, sof);
    end
    must_land = sof >= clear_end + TRACK_START_MARGIN_NS;
    push_codeword(track, 8'h50, 4, add_errors(random_codeword(), 4));
    push_codeword(track, 8'h50, 5, random_codeword());
    track_drain();
    core_cycles(400);
    wait_spi_idle();

    expected_log[16 * track] = 1;
    check_log_bins(track, 0, 0, "after rst_n");
    check_register(log_address(track, 3), 32'h0, "bin 3 after rst_n");
    read_register(log_address(track, 4), bin4);
    check_register(log_address(track, 6), 32'h0, "bin 6 after rst_n");
    check_register(log_address((track + 5) % 16, i % 16), 32'h0, "log word cleared by rst_n");
    check_register(log_address((track + 11) % 16, 15 - i % 16), 32'h0, "log word cleared by rst_n");
    if (bin4 > 1 || (must_land && bin4 != 1))
      fail($sformatf("first codeword %0.1f ns after the log clear: bin 4 is %0d", sof - clear_end, bin4));
    if (bin4 == 1)
      compare_records('{weak_record(track, 8'h50, 4, 4)}, "first record after rst_n");
    else
      compare_records(no_records, "records after rst_n");
  endtask

  // Soft reset or track enable cleared mid-codeword at a swept byte and phase (R5)
  task automatic reset_core_iteration(input int i, input bit soft_reset);
    int track;
    int byte_index;
    int row;
    real edge_a;
    real last_edge;
    real sof;
    real phase;
    bit must_land;
    bit write_done;
    logic [31:0] bin0;
    logic [31:0] data;
    logic [7:0] status;
    int low;
    int high;

    track = i % 16;
    row = (3 * i) % 60;
    byte_index = 2 + (i * 61 + seed * 7) % 238;
    phase = trk_period * real'(i % 5) / 5.0 + core_period * real'(i % 3) / 3.0;
    track_drain();
    wait_until(spi_cs_rise_time + 100.0);
    @(posedge trk_clk_drive);
    edge_a = $realtime + 300.0 * trk_period;
    last_edge = edge_a + real'(1 + byte_index) * trk_period + phase;
    write_done = 0;
    fork
      begin
        wait_until(last_edge - 55.5 * sclk_period);
        spi_write(REG_CONTROL, soft_reset ? 32'h3 : 32'h0);
        write_done = 1;
      end
    join_none
    repeat (300)
      @(posedge trk_clk_drive);
    push_codeword(track, 8'h60, row, random_codeword());
    while (!write_done)
      core_cycles(1);

    // Accesses while the datapath is in soft reset
    if (soft_reset && i == 0) begin
      spi_read(log_address(track, 0), status, data);
      expect_equal("status of a log read in soft reset", status, 8'h01);
      spi_read(bank_address(0, 0, 0), status, data);
      expect_equal("status of a bank read in soft reset", status, 8'h01);
      spi_write(bank_address(0, 0, 1), 32'h12345678);
      read_register(REG_STATUS, data);
      if (data[1] !== 1'b1 || data[STATUS_WRITE_REFUSED] !== 1'b1)
        fail($sformatf("STATUS is 0x%08x in soft reset after a refused write", data));
      check_register(REG_WEAK, 32'h1, "in soft reset");
      spi_write(REG_STATUS, 32'h1 << STATUS_WRITE_REFUSED);
    end

    spi_write(REG_CONTROL, 32'h1);
    start_at(spi_cs_rise_time + TRACK_START_MARGIN_NS * real'(i % 6) / 5.0, sof);
    must_land = sof >= spi_cs_rise_time + TRACK_START_MARGIN_NS;
    push_codeword(track, 8'h60, row + 1, random_codeword());
    push_codeword(track, 8'h60, row + 2, random_codeword());
    track_drain();
    core_cycles(400);

    if (soft_reset && i == 0)
      check_register(REG_STATUS, 32'h0, "after soft reset");
    read_register(log_address(track, 0), bin0);
    low = expected_log[16 * track] + 1 + must_land;
    high = expected_log[16 * track] + 3;
    if (bin0 < low || bin0 > high)
      fail($sformatf("%s at byte %0d: bin 0 of track %0d is %0d, expected %0d to %0d",
                     soft_reset ? "soft reset" : "track enable", byte_index, track, bin0, low, high));
    expected_log[16 * track] = bin0;
  endtask

  // A codeword sent while the FIFO is shut by a soft reset or a cleared track enable never
  // enters. The write that opens the FIFO again ends in the middle of the next codeword, whose
  // tail is then ahead of the first trk_sof, so it is neither taken nor counted as a drop.
  task automatic reset_gate_iteration(input bit soft_reset);
    int track;
    int stream_drops;
    int set_drops;
    real first_byte;

    track = soft_reset ? 12 : 13;
    track_drain();
    core_cycles(400);
    read_drops(stream_drops, set_drops);
    records_seen.delete();
    spi_write(REG_CONTROL, soft_reset ? 32'h3 : 32'h0);
    wait_ns(TRACK_START_MARGIN_NS);

    @(posedge trk_clk_drive);
    first_byte = $realtime + trk_period;
    fork
      begin
        wait_until(first_byte + real'(CODEWORD_BYTES + 120) * trk_period - 55.5 * sclk_period);
        spi_write(REG_CONTROL, 32'h1);
      end
    join_none
    for (int r = 0; r < 4; r++)
      push_codeword(track, 8'h62, 4 * soft_reset + r, random_codeword());
    expected_log[16 * track] += 2;
    track_drain();
    wait_spi_idle();
    core_cycles(LANDING_LATENCY_MAX);

    check_log_bins(track, 0, 6, soft_reset ? "after codewords sent in soft reset" :
                   "after codewords sent with the track enable cleared");
    read_drops(stream_drops, set_drops);
    expect_equal(soft_reset ? "DROPS after codewords sent in soft reset" :
                 "DROPS after codewords sent with the track enable cleared",
                 {set_drops[15:0], stream_drops[15:0]}, 32'h0);
    compare_records(no_records, "codewords sent while the FIFO was shut");
  endtask

  // spi_cs_n raised for 100 ns mid-frame, then a whole frame
  task automatic reset_select_iteration(input int k);
    bit [31:0] value;
    logic [7:0] status;
    logic [31:0] data;
    int cut;
    cut = 1 + (k * 7 + seed) % 55;
    value = 32'h00900000 | 32'(k * 257 + seed);
    spi_write_frame(REG_IDLE_TIMEOUT, value ^ 32'h00050505, cut, 25.0);
    spi_write(REG_IDLE_TIMEOUT, value);
    check_register(REG_IDLE_TIMEOUT, value, $sformatf("after a frame cut at edge %0d", cut));
    spi_read(REG_ID, status, data, 1 + (k * 11 + seed) % 69);
    check_register(REG_ID, ID_VALUE, "after a read cut short");
  endtask

  // rst_n around the end of a write, across the holding-register crossing
  task automatic reset_holding_iteration(input int j, input int n);
    real last_edge;
    real offset;
    offset = -60.0 + 120.0 * real'(j) / real'(n - 1) + core_period * real'(j % 4) / 4.0;
    wait_until(spi_cs_rise_time + 100.0);
    @(posedge core_clk_drive);
    last_edge = $realtime + 55.5 * sclk_period;
    fork
      spi_write(REG_WEAK, 32'h6);
    join_none
    wait_until(last_edge + offset);
    pulse_reset(100.0);
    wait_spi_idle();
    wait_until(reset_release_time + 1000.0);
    check_register(REG_WEAK, 32'h4, $sformatf("after rst_n %0.1f ns from the last edge of a write", offset));
  endtask

  // A frame that starts in rst_n and runs past its release is ignored to its end. The read
  // carries a write of WEAK from bit 8 on, in case decoding started in the middle.
  task automatic reset_frame_iteration(input int k);
    logic [7:0] status;
    logic [31:0] data;
    wait_until(spi_cs_rise_time + 100.0);
    assert_reset();
    fork
      if (k % 2 == 0)
        spi_write(REG_WEAK, 32'h6);
      else
        spi_transfer(8'h03, 16'h0200, 32'h03000007, 70, 25.0, status, data);
    join_none
    wait_ns(25.0 + sclk_period * real'(1 + 2 * k) - 10.0);
    release_reset();
    wait_spi_idle();
    fork
      start_rw_checking();
    join_none
    wait_until(reset_release_time + 1000.0);
    check_register(REG_WEAK, 32'h4, $sformatf("after a frame released at edge %0d", 2 + 2 * k));
    check_register(REG_CONTROL, 32'h1, "after a frame that started in reset");
  endtask

  // All four resets at once, mid-traffic
  task automatic reset_together();
    real sof;
    spi_write(REG_CONTROL, 32'h2);
    records_seen.delete();
    @(posedge trk_clk_drive);
    push_codeword(7, 8'h70, 0, random_codeword());
    fork
      spi_write_frame(REG_WEAK, 32'h6, 30, 25.0);
    join_none
    wait_ns(1200.0);
    assert_reset();
    #100;
    release_reset();
    track_queue.delete();
    wait_spi_idle();
    fork
      first_frame_after_reset();
      start_rw_checking();
    join_none
    start_at(reset_release_time + real'(LOG_CLEAR_CYCLES) * core_period + TRACK_START_MARGIN_NS, sof);
    push_codeword(7, 8'h70, 1, add_errors(random_codeword(), 5));
    track_drain();
    core_cycles(400);
    wait_spi_idle();
    check_reset_values();
    check_register(log_address(7, 5), 32'h1, "after all resets together");
    wait_records(1, 2000.0);
    compare_records('{weak_record(7, 8'h70, 1, 5)}, "first record after all resets");
  endtask

  //--------------------------------------------------------------------------
  // First access after a reset
  //--------------------------------------------------------------------------
  // The bench counts the edges of core_clk and trk_clk at the pins from the pin event that ends
  // each reset, and judges every access by the edge rule. Two edges closer than EDGE_TIE_NS are
  // a tie, where the rule may count either way and both outcomes are allowed.
  localparam real EDGE_TIE_NS = 0.05;

  localparam int KIND_REG_READ   = 0;
  localparam int KIND_REG_WRITE  = 1;
  localparam int KIND_BANK_READ  = 2;
  localparam int KIND_BANK_WRITE = 3;
  localparam int KIND_LOG_WRITE  = 4;
  localparam int KIND_LOG_READ   = 5;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_REG_READ: return "register read";
      KIND_REG_WRITE: return "register write";
      KIND_BANK_READ: return "bank read";
      KIND_BANK_WRITE: return "bank write";
      KIND_LOG_WRITE: return "log write";
      default: return "log read";
    endcase
  endfunction

  bit   edge_log_on;
  real  core_rise_log [$];
  real  trk_rise_log [$];
  real  sof_sample_log [$];
  real  rw_rise_log [$];
  logic rw_valid_log [$];
  real  core_rise_last;
  real  core_rise_period;
  real  trk_rise_last;
  real  trk_rise_period;

  always @(posedge core_clk_drive) begin
    core_rise_period = $realtime - core_rise_last;
    core_rise_last = $realtime;
    if (edge_log_on)
      core_rise_log.push_back($realtime);
  end

  always @(posedge trk_clk_drive) begin
    trk_rise_period = $realtime - trk_rise_last;
    trk_rise_last = $realtime;
    if (edge_log_on) begin
      trk_rise_log.push_back($realtime);
      if (trk_valid_drive === 1'b1 && trk_sof_drive === 1'b1)
        sof_sample_log.push_back($realtime);
    end
  end

  always @(posedge rw_clk)
    if (edge_log_on) begin
      rw_rise_log.push_back($realtime);
      rw_valid_log.push_back(rw_valid);
    end

  task automatic start_edge_log();
    core_rise_log.delete();
    trk_rise_log.delete();
    sof_sample_log.delete();
    rw_rise_log.delete();
    rw_valid_log.delete();
    edge_log_on = 1;
  endtask

  // Edges ahead, from the last edge and the period of a running clock
  localparam bit CORE = 0;
  localparam bit TRACK = 1;

  function automatic real edge_ahead(input bit track, input real t, input int n);
    real last;
    real period;
    last = track ? trk_rise_last : core_rise_last;
    period = track ? trk_rise_period : core_rise_period;
    return last + period * ($floor((t - last) / period) + real'(n));
  endfunction

  // Rising edge n after time t in the logs, or -1
  function automatic real edge_after(input bit track, input real t, input int n);
    real found;
    real at;
    int count;
    int size;
    found = -1.0;
    count = 0;
    size = track ? trk_rise_log.size() : core_rise_log.size();
    for (int i = 0; i < size && found < 0.0; i++) begin
      at = track ? trk_rise_log[i] : core_rise_log[i];
      if (at > t) begin
        count++;
        if (count == n)
          found = at;
      end
    end
    return found;
  endfunction

  function automatic int edges_between(input bit track, input real from, input real to);
    int count;
    int size;
    real at;
    count = 0;
    size = track ? trk_rise_log.size() : core_rise_log.size();
    for (int i = 0; i < size; i++) begin
      at = track ? trk_rise_log[i] : core_rise_log[i];
      if (at > from && at <= to)
        count++;
    end
    return count;
  endfunction

  // Outcomes that the rule allows, bit 1 accepted and bit 0 that of the cycle before. An SPI
  // pin edge is accepted after core edge n of the event.
  function automatic bit [1:0] spi_rule(input real event_time, input int n, input real pin_edge);
    bit [1:0] allowed;
    real named;
    allowed = 0;
    for (int a = -1; a <= 1; a += 2)
      for (int b = -1; b <= 1; b += 2) begin
        named = edge_after(CORE, event_time + real'(a) * EDGE_TIE_NS, n);
        if (named < 0.0)
          allowed = 2'b11;
        else if (pin_edge + real'(b) * EDGE_TIE_NS > named)
          allowed[1] = 1;
        else
          allowed[0] = 1;
      end
    return allowed;
  endfunction

  // A trk_sof is taken from T3 after core edge n of the event on
  function automatic bit [1:0] track_rule(input real event_time, input int n, input real sof_edge);
    bit [1:0] allowed;
    real named;
    real first;
    allowed = 0;
    for (int a = -1; a <= 1; a += 2)
      for (int b = -1; b <= 1; b += 2) begin
        named = edge_after(CORE, event_time + real'(a) * EDGE_TIE_NS, n);
        first = edge_after(TRACK, named + real'(b) * EDGE_TIE_NS, 2);
        if (named < 0.0 || first < 0.0)
          allowed = 2'b11;
        else if (sof_edge > first)
          allowed[1] = 1;
        else
          allowed[0] = 1;
      end
    return allowed;
  endfunction

  task automatic judge(input string what, input bit [1:0] allowed, input bit accepted_seen,
                       input bit earlier_seen, input string accepted_name, input string earlier_name,
                       input string seen);
    string verdict;
    if (!accepted_seen && !earlier_seen) begin
      fail($sformatf("%s: neither %s nor %s (%s)", what, accepted_name, earlier_name, seen));
      verdict = "neither";
    end else begin
      verdict = accepted_seen ? accepted_name : earlier_name;
      if (allowed == 2'b10 && !accepted_seen)
        fail($sformatf("%s: %s, expected %s (%s)", what, earlier_name, accepted_name, seen));
      if (allowed == 2'b01 && !earlier_seen)
        fail($sformatf("%s: %s, expected %s (%s)", what, accepted_name, earlier_name, seen));
    end
    if (allowed == 2'b11)
      verdict = {verdict, " (tie, either allowed)"};
    $display("first access: %s: %s", what, verdict);
  endtask

  function automatic bit records_are(input bit [31:0] expected [$]);
    if (records_seen.size() != expected.size())
      return 0;
    foreach (expected[i])
      if (records_seen[i] != expected[i])
        return 0;
    return 1;
  endfunction

  function automatic string records_text();
    string text;
    text = "records";
    foreach (records_seen[i])
      text = {text, $sformatf(" %08x", records_seen[i])};
    if (records_seen.size() == 0)
      text = "no records";
    return text;
  endfunction

  // Frame whose spi_cs_n falls at fall_time, with a stray spi_sclk rise ahead of it if asked
  task automatic spi_transfer_at(input real fall_time, input bit [7:0] command, input bit [15:0] address,
                                 input bit [31:0] data, input int edges, input bit stray_rise,
                                 output logic [7:0] status, output logic [31:0] read_data);
    wait_until(fall_time - (stray_rise ? stray_lead() : 0.0));
    spi_transfer(command, address, data, edges, sclk_period / 2.0, status, read_data, stray_rise);
    if (spi_frame_fall < fall_time - 0.001 || spi_frame_fall > fall_time + 0.001)
      fail($sformatf("bench: frame meant to start at %0.3f ns started at %0.3f ns", fall_time,
                     spi_frame_fall));
    if (stray_rise && spi_stray_miso !== 1'b1)
      fail($sformatf("spi_miso is %b with spi_cs_n high", spi_stray_miso));
  endtask

  // spi_miso stays high outside the status byte and the data of a read
  task automatic check_miso_high(input string what, input logic [69:0] bits, input bit read);
    if (read ? bits[69:40] !== '1 : bits[69:14] !== '1)
      fail($sformatf("%s: spi_miso low outside the answer of a read (%070b)", what, bits));
  endtask

  // Filler bytes with no trk_sof up to the edge before sof_edge, so that the next codeword
  // pushed starts on it. Called on a rising edge of trk_clk with the source idle.
  task automatic fill_to_edge(input real sof_edge);
    int fill;
    track_queue.delete();
    fill = int'($floor((sof_edge - $realtime) / trk_rise_period + 0.5)) - 1;
    repeat (fill)
      track_queue.push_back({1'b1, 6'd0, 1'b0, 8'(random_word())});
  endtask

  // The first trk_sof after the event, on T2 or T3: a codeword sampled on T2 never enters and
  // the next one lands, one sampled on T3 lands with the next. With a trk_clk that starts late
  // the codeword enters from its fifth rise after the event on.
  task automatic judge_first_codeword(input string what, input real event_time, input int n,
                                      input real sof_target, input int track, input int bin_first,
                                      input int bin_next, input bit [31:0] record_first,
                                      input bit [31:0] record_next, input bit late_start = 0);
    real sof_edge;
    real named;
    logic [31:0] bin_counts [7];
    int stream_drops;
    int set_drops;
    bit [31:0] expected [$];
    bit [1:0] allowed;
    bit taken_seen;
    bit missed_seen;
    string seen;

    sof_edge = -1.0;
    foreach (sof_sample_log[i])
      if (sof_edge < 0.0 && sof_sample_log[i] > event_time)
        sof_edge = sof_sample_log[i];
    if (sof_edge < sof_target - 0.01 || sof_edge > sof_target + 0.01)
      fail($sformatf("bench: %s: trk_sof meant for %0.3f ns was sampled at %0.3f ns", what, sof_target,
                     sof_edge));
    allowed = track_rule(event_time, n, sof_edge);
    named = edge_after(CORE, event_time, n);
    if (late_start)
      allowed = edges_between(TRACK, event_time, sof_edge) >= 5 ? 2'b10 : 2'b01;

    read_drops(stream_drops, set_drops);
    for (int bin = 0; bin < 7; bin++)
      read_register(log_address(track, bin), bin_counts[bin]);
    taken_seen = stream_drops == 0 && set_drops == 0;
    missed_seen = taken_seen;
    for (int bin = 0; bin < 7; bin++) begin
      if (bin_counts[bin] !== expected_log[16 * track + bin] + (bin == bin_first) + (bin == bin_next))
        taken_seen = 0;
      if (bin_counts[bin] !== expected_log[16 * track + bin] + (bin == bin_next))
        missed_seen = 0;
    end
    expected = '{record_first, record_next};
    if (!records_are(expected))
      taken_seen = 0;
    expected = '{record_next};
    if (!records_are(expected))
      missed_seen = 0;

    seen = $sformatf({"trk_sof %0.3f ns after the event; bins 0 to 6: %0d %0d %0d %0d %0d %0d %0d; ",
                      "DROPS %0d %0d; %s"}, sof_edge - event_time, bin_counts[0], bin_counts[1],
                     bin_counts[2], bin_counts[3], bin_counts[4], bin_counts[5], bin_counts[6], stream_drops,
                     set_drops, records_text());
    if (late_start)
      judge($sformatf("%s, trk_sof on rise %0d of a trk_clk started late", what,
                      edges_between(TRACK, event_time, sof_edge)),
            allowed, taken_seen, missed_seen, "taken", "not taken", seen);
    else
      judge($sformatf("%s, trk_sof on T%0d after C%0d", what, edges_between(TRACK, named, sof_edge), n),
            allowed, taken_seen, missed_seen, "taken", "not taken", seen);
    if (taken_seen || missed_seen) begin
      expected_log[16 * track + bin_first] += taken_seen;
      expected_log[16 * track + bin_next] += 1;
    end
  endtask

  // rw_clk stands still through rst_n and first rises at the fall of core_clk after C2, with
  // rw_valid low
  task automatic check_rw_start(input real reset_time, input real release_time);
    real expected_rise;
    int first;
    expected_rise = edge_after(CORE, release_time, 2) + core_rise_period / 2.0;
    first = -1;
    foreach (rw_rise_log[i])
      if (first < 0 && rw_rise_log[i] > reset_time + 1.0)
        first = i;
    if (first < 0)
      fail("rw_clk never rose after rst_n");
    else if (rw_rise_log[first] < expected_rise - 0.5 || rw_rise_log[first] > expected_rise + 0.5)
      fail($sformatf("rw_clk first rose %0.3f ns after rst_n rose, expected %0.3f at the fall of %s",
                     rw_rise_log[first] - release_time, expected_rise - release_time, "core_clk after C2"));
    else if (rw_valid_log[first] !== 1'b0)
      fail("rw_valid not low at the first rise of rw_clk after rst_n");
  endtask

  // rst_n for 100 ns, at a swept phase and in mid-traffic, then at once: a frame whose spi_cs_n
  // falls around C3 (or a log read whose edge 24 comes around C255), a trk_sof on T2 or T3
  // after C259 and the first rise of rw_clk. Together with the others, the soft reset is on,
  // the track enable off and a write is cut by spi_cs_n as rst_n falls. With hold, rw_hold is
  // high from before the reset until the codewords have landed. With trk_late, trk_clk stands
  // still from 5 ns into the reset until after C259, and the trk_sof comes on its fourth or
  // fifth rise.
  task automatic first_access_chip(input bit power_up, input bit together, input bit log_read,
                                   input int side, input int kind, input bit sof_late,
                                   input bit hold, input bit trk_late = 0);
    string what;
    string seen;
    int track;
    int row;
    int named;
    int cut;
    real reset_time;
    real release_time;
    real delta;
    real sweep;
    real pin_target;
    real fall_time;
    real sof_target;
    real restart;
    bit [15:0] address;
    bit [7:0] command;
    bit [31:0] value;
    bit [31:0] value_high;
    int bank;
    int word;
    bit frame_done;
    logic [7:0] frame_status;
    logic [31:0] frame_data;
    logic [69:0] frame_bits;
    real frame_pin;
    logic [31:0] data;
    logic [31:0] status_register;
    bit accepted_seen;
    bit earlier_seen;
    bit hold_checking;

    track = power_up ? 3 : 1 + random_range(13);
    row = 2 * random_range(30);
    delta = 0.2 + 0.1 * real'(random_range(8));
    value = random_word() | 32'h1;
    value_high = random_word();
    bank = random_range(7);
    word = bank_word(1, 8 * random_range(7) + bank, 31);
    if (log_read) begin
      kind = KIND_LOG_READ;
      case (side)
        0: address = 16'h01FF;
        1: address = 16'h0100;
        2: address = 16'h01FF;
        default: address = log_address(random_range(15), random_range(15));
      endcase
    end

    // Frame at the boundary
    command = 8'h02;
    case (kind)
      KIND_REG_READ: begin
        command = 8'h03;
        address = REG_ID;
      end
      KIND_REG_WRITE: begin
        address = REG_WEAK;
        value = 1 + random_range(2);
      end
      KIND_BANK_READ: begin
        command = 8'h03;
        address = bank_address(bank, word, random_range(1));
      end
      KIND_BANK_WRITE: address = bank_address(bank, word, 0);
      KIND_LOG_WRITE: address = log_address(0, 8 + random_range(7));
      KIND_LOG_READ: command = 8'h03;
    endcase

    if (!power_up) begin
      wait_spi_idle();
      track_drain();
      if (log_read)
        spi_write(address, 32'hA5000000 | 32'(random_range(65535)));
      if (together)
        spi_write(REG_CONTROL, 32'h2);
    end
    start_edge_log();
    hold_checking = rw_hold_checking;

    // Release at a swept phase of core_clk, with the codeword before it cut by the reset
    if (power_up) begin
      reset_time = $realtime;
    end else begin
      release_time = edge_ahead(CORE, $realtime + 3000.0, 1) + 0.3 +
                     (core_rise_period - 0.6) * real'(random_range(999)) / 999.0;
      reset_time = release_time - 100.0;
      if (together) begin
        cut = 16 + random_range(24);
        fork
          begin
            wait_until(reset_time + 2.0 - sclk_period / 2.0 - frame_edge_offset(cut));
            spi_write_frame(REG_WEAK, 32'h6, cut, sclk_period / 2.0);
          end
        join_none
      end
      wait_until(reset_time - 1200.0);
      @(posedge trk_clk_drive);
      push_codeword(track, 8'h80, 62, random_codeword());
      if (hold) begin
        wait_until(reset_time - 50.0);
        rw_hold_drive = 1;
        rw_hold_checking = 1;
      end
      if (trk_late) begin
        wait_until(reset_time - 30.0);
        @(posedge trk_clk_drive);
        fill_to_edge($realtime + 10.0 * trk_rise_period);
      end
      wait_until(reset_time);
    end
    enter_reset();
    release_time = reset_time + 100.0;

    // Traffic from 20 ns into the reset, up to the first trk_sof. A trk_clk that stands still
    // restarts half a period off its grid, and its first rise samples a filler byte that was
    // driven before it stopped.
    if (trk_late) begin
      wait_until(reset_time + 5.0);
      trk_stopped = 1;
      restart = edge_ahead(TRACK, edge_ahead(CORE, release_time, 259) + 100.0, 1) - trk_rise_period / 2.0;
      sof_target = edge_ahead(TRACK, restart, sof_late ? 5 : 4);
      fork
        begin
          wait_until(restart - 50.0);
          track_queue.delete();
          repeat (sof_late ? 3 : 2)
            track_queue.push_back({1'b1, 6'd0, 1'b0, 8'(random_word())});
          push_codeword(track, 8'h80, row, add_errors(random_codeword(), 4));
          push_codeword(track, 8'h80, row + 1, add_errors(random_codeword(), 5));
          wait_until(restart);
          trk_stopped = 0;
        end
      join_none
    end else begin
      wait_until(reset_time + 20.0);
      @(posedge trk_clk_drive);
      sof_target = edge_ahead(TRACK, edge_ahead(CORE, release_time, 259), sof_late ? 3 : 2);
      fill_to_edge(sof_target);
      push_codeword(track, 8'h80, row, add_errors(random_codeword(), 4));
      push_codeword(track, 8'h80, row + 1, add_errors(random_codeword(), 5));
    end

    named = log_read ? 254 : 2;
    sweep = 0.3 + (core_rise_period - 0.6) * real'(random_range(999)) / 999.0;
    case (side)
      0: pin_target = edge_ahead(CORE, release_time, named) + delta;
      1: pin_target = edge_ahead(CORE, release_time, named + 1) - delta;
      2: pin_target = edge_ahead(CORE, release_time, named + 1) + delta;
      default: pin_target = edge_ahead(CORE, release_time, named + 1) + sweep;
    endcase
    fall_time = log_read ? pin_target - frame_edge_offset(24) : pin_target;
    frame_done = 0;
    fork
      begin
        spi_transfer_at(fall_time, command, address, value, command == 8'h03 ? 70 : 56, together,
                        frame_status, frame_data);
        frame_bits = spi_answer_bits;
        frame_pin = log_read ? spi_frame_edges[24] : spi_frame_fall;
        frame_done = 1;
      end
    join_none

    wait_until(release_time);
    release_reset();
    if (rw_clk !== 1'b0)
      fail("rw_clk not low at the rise of rst_n");
    records_seen.delete();
    fork
      start_rw_checking();
    join_none
    core_cycles(16);
    check_rw_start(reset_time, release_time);

    what = "rst_n";
    if (together)
      what = "rst_n with the other resets";
    if (power_up)
      what = "rst_n from power-up";
    while (!frame_done)
      core_cycles(4);

    // The boundary frame and what it left
    accepted_seen = 0;
    earlier_seen = 0;
    case (kind)
      KIND_REG_READ: begin
        accepted_seen = frame_status === 8'h00 && frame_data === ID_VALUE;
        earlier_seen = frame_bits === '1;
      end
      KIND_REG_WRITE: begin
        read_register(REG_WEAK, data);
        accepted_seen = data === value;
        earlier_seen = data === 32'h4;
        seen = $sformatf("WEAK 0x%08x", data);
      end
      KIND_BANK_READ: begin
        accepted_seen = frame_status === 8'h00;
        earlier_seen = frame_bits === '1;
      end
      KIND_BANK_WRITE: begin
        spi_write(bank_address(bank, word, 1), value_high);
        read_register(bank_address(bank, word, 0), data);
        read_register(bank_address(bank, word, 1), status_register);
        accepted_seen = data === value && status_register === value_high;
        earlier_seen = data !== value && !$isunknown(data) && status_register === value_high;
        seen = $sformatf("bank word 0x%08x%08x", status_register, data);
      end
      KIND_LOG_WRITE: begin
        read_register(address, data);
        accepted_seen = data === value;
        earlier_seen = data === 32'h0;
        seen = $sformatf("log word 0x%08x", data);
      end
      KIND_LOG_READ: begin
        accepted_seen = frame_status === 8'h00 && frame_data === 32'h0;
        earlier_seen = frame_status === 8'h01 && frame_data === 32'h0;
      end
    endcase
    if (command == 8'h03)
      seen = $sformatf("status 0x%02x, data 0x%08x", frame_status, frame_data);
    check_miso_high(what, frame_bits, command == 8'h03);
    if (command == 8'h02) begin
      read_register(REG_STATUS, status_register);
      expect_equal({what, ": STATUS after the first write"}, status_register, 32'h0);
    end
    if (log_read)
      judge($sformatf("%s, log read at edge 24 %0.3f ns after C%0d", what,
                      frame_pin - edge_after(CORE, release_time, edges_between(CORE, release_time, frame_pin)),
                      edges_between(CORE, release_time, frame_pin)),
            spi_rule(release_time, 255, frame_pin), accepted_seen, earlier_seen, "accepted",
            "refused", seen);
    else
      judge($sformatf("%s, %s frame falling %0.3f ns after C%0d", what, kind_name(kind),
                      frame_pin - edge_after(CORE, release_time, edges_between(CORE, release_time, frame_pin)),
                      edges_between(CORE, release_time, frame_pin)),
            spi_rule(release_time, 3, frame_pin), accepted_seen, earlier_seen, "accepted",
            "ignored", seen);

    // The codewords, with their records held back by rw_hold until they have landed
    track_drain();
    core_cycles(LANDING_LATENCY_MAX + 20);
    if (hold) begin
      if (records_seen.size() != 0)
        fail($sformatf("%s: a record left with rw_hold high since before the reset", what));
      rw_hold_drive = 0;
    end
    judge_first_codeword(what, release_time, 259, sof_target, track, 4, 5,
                         weak_record(track, 8'h80, row, 4), weak_record(track, 8'h80, row + 1, 5),
                         trk_late);
    rw_hold_checking = hold_checking;
    edge_log_on = 0;
  endtask

  // Soft reset (mode 0), track enable (1) or both (2) for two writes back to back, at a swept
  // phase and with filler bytes on the track. Then at once a trk_sof on T2 or T3 after C5 of
  // the second write and the earliest bank or log access. With both, spi_sclk also rises with
  // spi_cs_n high before the second write and the access.
  task automatic first_access_core(input int i, input int mode, input bit sof_late, input int kind);
    string what;
    int track;
    int row;
    int bank;
    int word;
    int half;
    bit [15:0] address;
    bit [31:0] value;
    bit [31:0] value_high;
    bit [31:0] setting;
    real edge_target;
    real setting_fall;
    real clearing_edge;
    real sof_target;
    real request_edge;
    bit frames_done;
    logic [7:0] frame_status;
    logic [31:0] frame_data;
    logic [69:0] frame_bits;
    logic [7:0] status;
    logic [31:0] data;
    bit read;
    int errors_before;

    case (mode)
      0: begin
        what = "soft reset";
        setting = 32'h3;
      end
      1: begin
        what = "track enable";
        setting = 32'h0;
      end
      default: begin
        what = "soft reset with track enable and spi_cs_n";
        setting = 32'h2;
      end
    endcase
    track = 2 + i % 12;
    row = 2 * i;
    bank = random_range(7);
    word = bank_word(1, 8 * random_range(7) + bank, 30 + random_range(1));
    half = random_range(1);
    value = random_word();
    value_high = random_word();
    read = kind == KIND_BANK_READ || kind == KIND_LOG_READ;
    address = kind == KIND_BANK_READ ? bank_address(bank, word, half) :
              kind == KIND_BANK_WRITE ? bank_address(bank, word, 0) : log_address(14, 8 + i % 8);

    wait_spi_idle();
    track_drain();
    if (kind == KIND_BANK_READ)
      bank_write(bank, word, {value_high, value});
    if (kind == KIND_LOG_READ)
      spi_write(address, value);
    start_edge_log();

    // Edge 56 of the second write at a swept phase of core_clk
    edge_target = edge_ahead(CORE, $realtime + 6500.0, 1) + 0.3 +
                  (core_rise_period - 0.6) * real'(random_range(999)) / 999.0;
    setting_fall = edge_target - 2.0 * frame_edge_offset(56) - sclk_period / 2.0 - 100.0;
    frames_done = 0;
    fork
      begin
        spi_transfer_at(setting_fall, 8'h02, REG_CONTROL, setting, 56, 0, status, data);
        spi_transfer(8'h02, REG_CONTROL, 32'h1, 56, sclk_period / 2.0, status, data, mode == 2);
        clearing_edge = spi_frame_edges[56];
        spi_transfer(read ? 8'h03 : 8'h02, address, read ? 32'h0 : value, read ? 70 : 56, sclk_period / 2.0,
                     frame_status, frame_data, mode == 2);
        frame_bits = spi_answer_bits;
        request_edge = spi_frame_edges[read ? 24 : 56];
        frames_done = 1;
      end
    join_none

    wait_until(setting_fall + frame_edge_offset(56) + 200.0);
    @(posedge trk_clk_drive);
    sof_target = edge_ahead(TRACK, edge_ahead(CORE, edge_target, 5), sof_late ? 3 : 2);
    records_seen.delete();
    fill_to_edge(sof_target);
    push_codeword(track, 8'h90, row, add_errors(random_codeword(), 2));
    push_codeword(track, 8'h90, row + 1, add_errors(random_codeword(), 3));

    while (!frames_done)
      core_cycles(4);
    if (clearing_edge < edge_target - 0.001 || clearing_edge > edge_target + 0.001)
      fail($sformatf("bench: edge 56 of the second write meant for %0.3f ns came at %0.3f ns", edge_target,
                     clearing_edge));

    // The earliest bank or log access after the second write
    if (spi_rule(clearing_edge, 2, request_edge) != 2'b10)
      fail($sformatf("%s: the request edge of the next frame came %0.3f ns after edge 56, not after C2",
                     what, request_edge - clearing_edge));
    errors_before = errors;
    check_miso_high(what, frame_bits, read);
    case (kind)
      KIND_BANK_READ: begin
        expect_equal({what, ": status of the first bank read"}, frame_status, 8'h00);
        expect_equal({what, ": first bank read"}, frame_data, half ? value_high : value);
      end
      KIND_BANK_WRITE: begin
        spi_write(bank_address(bank, word, 1), value_high);
        read_register(bank_address(bank, word, 0), data);
        expect_equal({what, ": bank word written by the first access, bits 31:0"}, data, value);
        read_register(bank_address(bank, word, 1), data);
        expect_equal({what, ": bank word written by the first access, bits 63:32"}, data, value_high);
      end
      KIND_LOG_READ: begin
        expect_equal({what, ": status of the first log read"}, frame_status, 8'h00);
        expect_equal({what, ": first log read"}, frame_data, value);
      end
      KIND_LOG_WRITE: check_register(address, value, {what, ": log word written by the first access"});
    endcase
    if (errors == errors_before)
      $display("first access: %s, %s with its request edge %0.3f ns after edge 56 (after C%0d): accepted",
               what, kind_name(kind), request_edge - clearing_edge,
               edges_between(CORE, clearing_edge, request_edge));
    check_register(REG_STATUS, 32'h0, {what, ": STATUS after the first access"});
    check_register(REG_CONTROL, 32'h1, {what, ": CONTROL after the second write"});

    track_drain();
    core_cycles(LANDING_LATENCY_MAX + 20);
    judge_first_codeword(what, clearing_edge, 5, sof_target, track, 2, 3,
                         weak_record(track, 8'h90, row, 2), weak_record(track, 8'h90, row + 1, 3));
    edge_log_on = 0;
  endtask

  // spi_sclk rises with spi_cs_n high one period before bit 0, after a read cut in its answer
  task automatic first_access_select(input int k);
    bit [15:0] address;
    bit [31:0] value;
    logic [7:0] status;
    logic [31:0] data;
    int errors_before;
    address = log_address(13, 8 + k);
    value = random_word();
    errors_before = errors;
    wait_spi_idle();
    @(posedge core_clk_drive);
    wait_ns(real'(random_range(999)) * core_period / 1000.0);
    spi_read(REG_ID, status, data, 31 + random_range(38));
    spi_transfer(8'h02, address, value, 56, sclk_period / 2.0, status, data, 1);
    check_miso_high("write after a stray spi_sclk rise", spi_answer_bits, 0);
    if (spi_stray_miso !== 1'b1)
      fail("spi_miso not high with spi_cs_n high after a cut read");
    spi_transfer(8'h03, address, 32'h0, 70, sclk_period / 2.0, status, data, 1);
    check_miso_high("read after a stray spi_sclk rise", spi_answer_bits, 1);
    expect_equal("status of a read after a stray spi_sclk rise", status, 8'h00);
    expect_equal("log word written and read after stray spi_sclk rises", data, value);
    if (errors == errors_before)
      $display("first access: spi_cs_n, frames with spi_sclk rising one period before bit 0: %s",
               "bit 0 on the first rise after the fall");
  endtask

  task automatic test_first_access();
    int stream_drops;
    int set_drops;
    int kind;
    int side;

    // rst_n alone: each kind of frame ignored and accepted, just after C2 or just before C3,
    // and just after C3 or at a swept phase after it. The log write is always just after C3,
    // the earliest that is not ignored.
    for (int i = 0; i < 10; i++) begin
      kind = (i / 2 + seed) % 5;
      if (i % 2 == 0)
        side = (i / 2 + seed) % 2;
      else
        side = (i / 2 + seed) % 3 == 0 && kind != KIND_LOG_WRITE ? 3 : 2;
      fork
        first_access_chip(0, 0, 0, side, kind, (i + i / 2 + seed) % 2, 0);
      join
    end
    // rst_n alone with trk_clk standing still until after the log clear
    for (int i = 0; i < 2; i++)
      fork
        first_access_chip(0, 0, 0, 2 * i, (seed + 2 * i + 1) % 5, i == seed % 2, 0, 1);
      join
    // rst_n alone: log reads around C255, two of them with rw_hold high
    for (int i = 0; i < 4; i++)
      fork
        first_access_chip(0, 0, 1, i, KIND_LOG_READ, (i + seed) % 2, i == 1 || i == 2);
      join
    // rst_n with the others
    for (int i = 0; i < 4; i++)
      fork
        first_access_chip(0, 1, i >= 2, i % 2 == 0 ? 0 : 2, (seed + 2 * i) % 5, (i + seed / 2) % 2, 0);
      join

    // Soft reset, track enable and both
    bring_up();
    spi_write(REG_WEAK, 32'h1);
    spi_write(REG_IDLE_TIMEOUT, 32'h0);
    read_drops(stream_drops, set_drops);
    for (int i = 0; i < 12; i++)
      fork
        first_access_core(i, i / 4, i % 2, KIND_BANK_READ + (i + i / 4 + seed) % 4);
      join

    // spi_cs_n
    for (int k = 0; k < 2; k++)
      fork
        first_access_select(k);
      join
  endtask

  task automatic test_resets();
    for (int i = 0; i < 8; i++)
      fork
        reset_chip_iteration(i, 8);
      join

    bring_up();
    spi_write(REG_WEAK, 32'h1);
    spi_write(REG_IDLE_TIMEOUT, 32'h0);
    records_seen.delete();
    for (int i = 0; i < 24; i++)
      fork
        reset_core_iteration(i, i < 12);
      join

    // spi_cs_n resets while clean codewords stream
    @(posedge trk_clk_drive);
    for (int r = 0; r < 8; r++)
      push_codeword(15, 8'h61, r, random_codeword());
    expected_log[16 * 15] += 8;
    for (int k = 0; k < 10; k++)
      fork
        reset_select_iteration(k);
      join
    spi_write(REG_IDLE_TIMEOUT, 32'h0);
    track_drain();
    core_cycles(400);
    check_log_bins(15, 0, 0, "after spi_cs_n resets mid-traffic");
    compare_records(no_records, "soft reset, track enable and spi_cs_n");
    for (int t = 0; t < 3; t++)
      check_log_bins(t, 1, 6, "after soft reset and track enable");
    fork
      reset_gate_iteration(1);
    join
    fork
      reset_gate_iteration(0);
    join

    for (int j = 0; j < 12; j++)
      fork
        reset_holding_iteration(j, 12);
      join
    for (int k = 0; k < 6; k++)
      fork
        reset_frame_iteration(k);
      join

    fork
      reset_together();
    join

    test_first_access();
  endtask

  //--------------------------------------------------------------------------
  // rw_overflow in core edges at the pins
  //--------------------------------------------------------------------------
  real overflow_rise_time;
  real overflow_fall_time;
  real irq_rise_time;

  always @(posedge rw_overflow)
    overflow_rise_time = $realtime;

  always @(negedge rw_overflow)
    overflow_fall_time = $realtime;

  always @(posedge spi_irq)
    irq_rise_time = $realtime;

  // A launch edge is the core_clk rise 1.5 core periods before a rise of rw_clk
  function automatic bit launch_edge(input real core_edge);
    foreach (rw_rise_log[i])
      if (rw_rise_log[i] > core_edge + 1.5 * core_period - 0.5 &&
          rw_rise_log[i] < core_edge + 1.5 * core_period + 0.5)
        return 1;
    return 0;
  endfunction

  // The same for a core edge still ahead, from the last rise of rw_clk
  function automatic bit launch_ahead(input real core_edge);
    real last_launch;
    last_launch = rw_rise_log[rw_rise_log.size() - 1] - 1.5 * core_rise_period;
    return int'($floor((core_edge - last_launch) / core_rise_period + 0.5)) % 2 == 0;
  endfunction

  // Clear record_dropped, then write OVERFLOW with edge 56 at a swept phase, which puts C5 on a
  // launch edge in every second iteration, and then drop one more record. Runs with rw_hold
  // high and the record queue full. The drop edge follows the landing, which the bench moves
  // only through the arrival time, so the loop goes on until both parities were met there too.
  task automatic test_overflow_edges(input int set_number);
    int drops_seen [2];
    int clears_seen [2];
    bit c5_launch;
    bit wanted;
    int expected_edge;
    int fall_edge;
    real edge_target;
    real fall_time;
    real named;
    real limit;
    real delta;
    logic [7:0] status;
    logic [31:0] data;

    drops_seen = '{0, 0};
    clears_seen = '{0, 0};
    for (int k = 0; k < 16; k++) begin
      if (k >= 4 && drops_seen[0] > 0 && drops_seen[1] > 0 && clears_seen[0] > 0 && clears_seen[1] > 0)
        break;
      spi_write(REG_IRQ_STATUS, 32'h1 << IRQ_RECORD_DROPPED);
      check_irq_pin(0, "spi_irq high after record_dropped was cleared");
      if (rw_overflow !== 1'b1)
        fail("rw_overflow low before OVERFLOW was written");

      // OVERFLOW: rw_overflow is launched low at C6 or C7 after edge 56, whichever is a launch edge
      start_edge_log();
      core_cycles(4);
      wanted = k % 2 == 0;
      edge_target = edge_ahead(CORE, $realtime + 200.0 + frame_edge_offset(56), 1);
      c5_launch = launch_ahead(edge_target + 5.0 * core_rise_period);
      if (c5_launch != wanted)
        edge_target += core_period;
      edge_target += 0.3 + (core_rise_period - 0.6) * real'(random_range(999)) / 999.0;
      spi_transfer_at(edge_target - frame_edge_offset(56), 8'h02, REG_OVERFLOW, 32'h0, 56, 0, status, data);
      limit = $realtime + 40.0 * core_period;
      while (rw_overflow !== 1'b0 && $realtime < limit)
        core_cycles(1);
      core_cycles(4);
      fall_time = overflow_fall_time;
      c5_launch = launch_edge(edge_after(CORE, spi_frame_edges[56], 5));
      expected_edge = launch_edge(edge_after(CORE, spi_frame_edges[56], 6)) ? 6 : 7;
      named = edge_after(CORE, spi_frame_edges[56], expected_edge);
      fall_edge = edges_between(CORE, spi_frame_edges[56], fall_time + 0.5);
      if (rw_overflow !== 1'b0)
        fail("rw_overflow still high after OVERFLOW was written");
      else if (fall_time < named - 0.5 || fall_time > named + 0.5)
        fail($sformatf("rw_overflow fell %0.3f ns after edge 56 of the OVERFLOW write, at C%0d, expected C%0d",
                       fall_time - spi_frame_edges[56], fall_edge, expected_edge));
      clears_seen[c5_launch]++;

      // A drop: rw_overflow is launched high at D+1 or D+2 and spi_irq rises at D+2
      wait_ns(trk_period * real'(random_range(40)));
      push_landing((k * 5 + 3) % 16, set_number, 40 + k, random_codeword(), 1 + k % 5);
      track_drain();
      limit = $realtime + real'(LANDING_LATENCY_MAX + 100) * core_period;
      while ((rw_overflow !== 1'b1 || spi_irq !== 1'b1) && $realtime < limit)
        core_cycles(4);
      delta = irq_rise_time - overflow_rise_time;
      if (rw_overflow !== 1'b1 || spi_irq !== 1'b1)
        fail("a dropped record did not raise rw_overflow and spi_irq");
      else if (delta > core_period - 0.5 && delta < core_period + 0.5)
        drops_seen[0]++;
      else if (delta > -0.5 && delta < 0.5)
        drops_seen[1]++;
      else
        fail($sformatf("rw_overflow rose %0.3f ns before spi_irq, expected %0.3f or 0 ns",
                       delta, core_period));
      edge_log_on = 0;
    end

    $display("rw_overflow after a drop: %0d launched one core period before spi_irq, %0d with it",
             drops_seen[0], drops_seen[1]);
    $display("OVERFLOW writes: %0d with C5 a launch edge, %0d with C6", clears_seen[1], clears_seen[0]);
    if (clears_seen[0] == 0 || clears_seen[1] == 0)
      fail("bench: the OVERFLOW writes missed one launch parity");
    if (drops_seen[0] == 0 || drops_seen[1] == 0)
      $display("note: the drops met one launch parity only, which the chip may do");
  endtask

  //--------------------------------------------------------------------------
  // Test selection
  //--------------------------------------------------------------------------
  // Every step runs in a fork of its own, because the simulator otherwise builds the whole
  // run into one function that takes minutes to compile.
  task automatic run_test(input string name);
    string cases [$];
    // The first reset of the resets run starts from the power-up state
    if (name == "resets")
      fork
        first_access_chip(1, 0, 0, seed % 2 == 0 ? 2 : 0, seed % 5, seed % 2, 0);
      join
    bring_up();
    check_reset_values();
    case (name)
      "workload": cases = '{"workload"};
      "c1": cases = '{"c1_errors", "records"};
      "c2": cases = '{"c2_columns", "track_pairs"};
      "sets": cases = '{"headers", "missing_rows"};
      "spi", "rewrite", "resets", "track_stop", "long_hold", "audit_wait": ;
      default: fail($sformatf("no test named %s", name));
    endcase

    foreach (cases[i]) begin
      if (i > 0)
        bring_up();
      fork
        run_case(cases[i], name == "workload");
      join
    end

    if (name == "sets") begin
      bring_up();
      fork
        test_set_closing();
      join
      bring_up();
      fork
        test_row_dropout();
      join
    end
    if (name == "c1") begin
      fork
        check_raw_rows();
      join
    end
    if (name == "spi") begin
      fork
        test_registers();
      join
      fork
        test_unused_addresses();
      join
      fork
        test_frame_end_phases(24);
      join
      fork
        test_cut_frames();
      join
      fork
        test_interrupt();
      join
      fork
        test_bank_traffic();
      join
    end
    if (name == "rewrite") begin
      fork
        test_rewrite();
      join
    end
    if (name == "resets") begin
      fork
        test_resets();
      join
    end
    if (name == "track_stop") begin
      fork
        test_track_stop();
      join
    end
    if (name == "long_hold") begin
      fork
        test_long_hold();
      join
    end
    if (name == "audit_wait") begin
      fork
        test_audit_wait();
      join
    end
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------
  initial begin
    real watchdog_ns;
    real trk_phase;

    errors = 0;
    core_clk_drive = 0;
    trk_clk_drive = 0;
    trk_data_drive = 0;
    trk_sof_drive = 0;
    trk_valid_drive = 0;
    sclk_drive = 0;
    cs_n_drive = 1;
    mosi_drive = 0;
    rw_hold_drive = 0;
    clocks_stopped = 0;
    trk_stopped = 0;
    spi_busy = 0;
    spi_requests = 0;
    spi_served = 0;
    spi_cs_rise_time = -1000.0;
    track_idle = 1;
    track_measure = 0;
    track_bytes = 0;
    track_byte_index = CODEWORD_BYTES;
    rw_checking = 0;
    rw_phase_checks = 0;
    rw_changed = 0;
    rw_hold_checking = 0;
    record_index = 0;
    irq_service_running = 0;
    spi_request_stray = 0;
    spi_frame_fall = 0.0;
    spi_stray_miso = 1'b1;
    edge_log_on = 0;
    core_rise_last = 0.0;
    core_rise_period = 0.0;
    trk_rise_last = 0.0;
    trk_rise_period = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    trk_period = 9.95;
    trk_high = (seed % 2 == 0 ? 0.6 : 0.4) * trk_period;
    sclk_period = 50.0;
    random_state = 32'h9E3779B9 ^ 32'(seed);
    launch_state = 32'h85EBCA6B ^ 32'(seed);

    // Clocks, trk_clk at a phase against core_clk that the seed picks
    trk_phase = real'(random_range(999)) / 100.0;
    fork
      forever begin
        #(core_period / 2.0);
        if (core_clk_drive || !clocks_stopped)
          core_clk_drive = ~core_clk_drive;
      end
      begin
        #(trk_phase);
        forever begin
          trk_clk_drive = !clocks_stopped && !trk_stopped;
          #(trk_high);
          trk_clk_drive = 0;
          #(trk_period - trk_high);
        end
      end
      track_driver();
      spi_server();
    join_none

    watchdog_ns = test_name == "resets" ? 6.0e6 : 4.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s, seed %0d, core_clk %0.3f ns, trk_clk %0.3f ns high for %0.3f ns", test_name,
             seed, core_period, trk_period, trk_high);
    // rst_n starts high and falls at 1 ns, so that every asynchronous reset sees its edge
    rst_n_drive = 1;
    #1;
    run_test(test_name);

    $display("rw_clk phase checked at %0d edges after a change of the rewrite outputs", rw_phase_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
