// Unit test of c1_writer on the real bank_array: set rules, landings, closes and bank contents
`timescale 1ns / 1ps

module tb_c1_writer;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [7:0]   in_data = '0;
  logic [3:0]   in_track = '0;
  logic [7:0]   in_set = '0;
  logic [5:0]   in_row = '0;
  logic [2:0]   in_errors = '0;
  logic         in_uncorrectable = 1'b0;
  logic [23:0]  idle_timeout = 24'd0;
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [8:0]   wr_addr;
  logic [63:0]  wr_data;
  logic         wr_ready;
  logic         land_valid;
  logic [3:0]   land_track;
  logic [7:0]   land_set;
  logic [5:0]   land_row;
  logic [2:0]   land_errors;
  logic         land_uncorrectable;
  logic         close_valid;
  logic         close_buffer;
  logic [7:0]   close_set;
  logic [15:0]  close_age;
  logic [63:0]  row_map0;
  logic [63:0]  row_map1;
  logic [255:0] row_track0;
  logic [255:0] row_track1;
  logic         audit_done = 1'b0;
  logic         audit_buffer = 1'b0;
  logic         drop_set;

  logic         c2_valid = 1'b0;
  logic [2:0]   c2_bank = '0;
  logic [8:0]   c2_addr = '0;
  logic         c2_data_valid;
  logic [63:0]  c2_data;
  logic         spi_ready;
  logic         spi_data_valid;
  logic [63:0]  spi_data;

  c1_writer dut (.*);

  bank_array u_banks (
    .clk            (clk),
    .rst_n          (rst_n),
    .c2_valid       (c2_valid),
    .c2_bank        (c2_bank),
    .c2_addr        (c2_addr),
    .c2_data_valid  (c2_data_valid),
    .c2_data        (c2_data),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .spi_valid      (1'b0),
    .spi_write      (1'b0),
    .spi_bank       (3'd0),
    .spi_addr       (9'd0),
    .spi_wdata      (64'd0),
    .spi_ready      (spi_ready),
    .spi_data_valid (spi_data_valid),
    .spi_data       (spi_data)
  );

  always #4.3475 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    errors++;
    if (errors <= 30) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Codewords
  typedef struct {
    int         id;
    int         gap;
    logic [3:0] track;
    logic [7:0] set;
    logic [5:0] row;
    logic [2:0] errors;
    bit         uncorrectable;
  } codeword_t;

  function automatic logic [7:0] body_byte(int id, int j);
    return 8'((id * 37) ^ (j * 11) ^ ((id >> 2) * (j + 3)));
  endfunction

  function automatic logic [63:0] body_word(int id, int w);
    logic [63:0] word;
    for (int k = 0; k < 8; k++) begin
      word[8*k +: 8] = body_byte(id, 8 * w + k);
    end
    return word;
  endfunction

  codeword_t stream[$];
  codeword_t started[$];
  int next_id = 1;
  int start_cycle[int];

  task automatic add(logic [7:0] set, logic [5:0] row, int gap = 39, logic [3:0] track = 4'hf);
    codeword_t cw;
    cw.id = next_id++;
    cw.gap = gap;
    cw.track = (track == 4'hf) ? 4'($urandom) : track;
    cw.set = set;
    cw.row = row;
    cw.uncorrectable = ($urandom_range(0, 9) == 0);
    cw.errors = cw.uncorrectable ? 3'd0 : 3'($urandom_range(0, 5));
    stream.push_back(cw);
  endtask

  task automatic add_rows(logic [7:0] set, int first, int count, int gap = 39);
    int rows[64];
    for (int r = 0; r < 64; r++) rows[r] = r;
    rows.shuffle();
    for (int i = first; i < first + count; i++) begin
      add(set, 6'(rows[i]), gap);
    end
  endtask

  // Stream driver
  // Bytes of a codeword leave one per cycle with no gap, as the decoder delivers them.
  bit stream_busy = 0;

  initial begin
    codeword_t cw;
    forever begin
      @(posedge clk);
      #1;
      if (rst_n && stream.size() > 0) begin
        cw = stream.pop_front();
        stream_busy = 1;
        repeat (cw.gap) begin
          @(posedge clk);
          #1;
        end
        for (int j = 0; j < 240 && rst_n; j++) begin
          in_valid = 1'b1;
          in_first = (j == 0);
          in_last = (j == 239);
          in_data = body_byte(cw.id, j);
          if (j == 0) begin
            in_track = cw.track;
            in_set = cw.set;
            in_row = cw.row;
            in_errors = cw.errors;
            in_uncorrectable = cw.uncorrectable;
            started.push_back(cw);
            start_cycle[cw.id] = cycle;
          end
          @(posedge clk);
          #1;
        end
        in_valid = 1'b0;
        in_first = 1'b0;
        in_last = 1'b0;
        in_track = 4'($urandom);
        in_set = 8'($urandom);
        in_row = 6'($urandom);
        stream_busy = 0;
      end
    end
  end

  // Reader stub
  // The reader takes one bank per cycle in rotation, sometimes the same bank twice in a row as
  // the 4-lane schedule does, so the writer waits up to two cycles.
  bit reader_on = 0;
  bit reader_double = 0;
  bit reader_slow = 0;
  bit reader_hold_last = 0;
  int hold_count = 0;
  int hold_limit = 3;

  always @(posedge clk) begin
    #1;
    c2_valid = reader_on;
    c2_bank = reader_slow ? 3'(cycle / 10) : reader_double ? 3'(cycle >> 1) : 3'(cycle);
    c2_addr = 9'($urandom);

    // Hold the bank of each row's last word for a few cycles, so landings come late
    if (reader_hold_last && dut.wr_valid && dut.head_last && hold_count < hold_limit) begin
      c2_valid = 1'b1;
      c2_bank = dut.wr_bank;
      hold_count++;
    end else if (!(dut.wr_valid && dut.head_last)) begin
      hold_count = 0;
    end
  end

  // Reference memory
  logic [63:0] memory [8][512];

  function automatic logic [63:0] macro_word(int b, int a);
    case (b)
      0: return u_banks.g_bank[0].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a];
      1: return u_banks.g_bank[1].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a];
      2: return u_banks.g_bank[2].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a];
      3: return u_banks.g_bank[3].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a];
      4: return u_banks.g_bank[4].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a];
      5: return u_banks.g_bank[5].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a];
      6: return u_banks.g_bank[6].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a];
      default: return u_banks.g_bank[7].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a];
    endcase
  endfunction

  task automatic fill_macros();
    for (int a = 0; a < 512; a++) begin
      u_banks.g_bank[0].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] = {32'hdead0000, 32'(a)};
      u_banks.g_bank[1].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] = {32'hdead0001, 32'(a)};
      u_banks.g_bank[2].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] = {32'hdead0002, 32'(a)};
      u_banks.g_bank[3].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] = {32'hdead0003, 32'(a)};
      u_banks.g_bank[4].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] = {32'hdead0004, 32'(a)};
      u_banks.g_bank[5].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] = {32'hdead0005, 32'(a)};
      u_banks.g_bank[6].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] = {32'hdead0006, 32'(a)};
      u_banks.g_bank[7].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] = {32'hdead0007, 32'(a)};
    end
  endtask

  task automatic sync_memory();
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 512; a++) begin
        memory[b][a] = macro_word(b, a);
      end
    end
  endtask

  task automatic compare_memory(string where);
    int mismatches = 0;
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 512; a++) begin
        if (macro_word(b, a) !== memory[b][a]) mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("%s: %0d bank words differ from the model", where, mismatches));
  endtask

  // Reference model of the set rules
  // It is written from the rules as stated, with sets and the oldest open set tracked by number.
  // The decision strobe and the landing are taken from the design; everything they cause is
  // predicted here and compared.
  typedef struct {
    int          due;
    int          buffer;
    logic [7:0]  set;
    logic [63:0] map;
  } close_t;

  typedef struct {
    int          cycle;
    int          buffer;
    logic [7:0]  set;
    int          age;
    int          rows;
  } close_log_t;

  bit          m_open [2];
  bit          m_closed [2];
  logic [7:0]  m_set [2];
  int          m_order[$];
  bit          m_newest_valid;
  logic [7:0]  m_newest;
  bit          m_previous_rule3;
  logic [63:0] m_map [2];
  logic [3:0]  m_track [2][64];
  int          m_last_land [2];
  int          m_last_land_any;
  bit          m_in_flight;
  codeword_t   m_flight;
  int          m_count16;
  int          m_count16_owner;
  close_t      m_expect_close[$];
  int          m_expect_drop[$];
  int          m_rule_count [7];
  close_log_t  close_log[$];
  int          land_count;
  int          land_log_cycle[$];
  int          audit_queue[$];
  int          audit_ready[$];
  int          audit_min_delay = 100;
  int          audit_max_delay = 300;
  int          data_check_due[$];
  int          data_check_bank[$];
  int          data_check_base[$];
  int          data_check_id[$];

  function automatic int signed_diff(logic [7:0] a, logic [7:0] b);
    logic [7:0] d;
    d = a - b;
    return int'($signed(d));
  endfunction

  task automatic model_reset();
    for (int b = 0; b < 2; b++) begin
      m_open[b] = 0;
      m_closed[b] = 0;
      m_set[b] = 0;
      m_map[b] = '0;
      m_last_land[b] = cycle;
    end
    m_order.delete();
    m_newest_valid = 0;
    m_previous_rule3 = 0;
    m_in_flight = 0;
    m_count16 = 0;
    m_count16_owner = -1;
    m_last_land_any = cycle;
    m_expect_close.delete();
    m_expect_drop.delete();
    started.delete();
    audit_queue.delete();
    audit_ready.delete();
  endtask

  task automatic model_follow_oldest();
    int owner;
    owner = (m_order.size() > 0) ? m_order[0] : -1;
    if (owner != m_count16_owner) begin
      m_count16 = 0;
      m_count16_owner = owner;
    end
  endtask

  task automatic model_close(int b, int due);
    close_t c;
    m_open[b] = 0;
    m_closed[b] = 1;
    foreach (m_order[i]) begin
      if (m_order[i] == b) begin
        m_order.delete(i);
        break;
      end
    end
    c.due = due;
    c.buffer = b;
    c.set = m_set[b];
    c.map = m_map[b];
    m_expect_close.push_back(c);
    model_follow_oldest();
  endtask

  task automatic model_landing(int k);
    int b;
    int oldest;
    int due;
    bit close16;
    if (!m_in_flight) begin
      fail("land_valid with no accepted codeword in flight");
      return;
    end
    if (land_track !== m_flight.track || land_set !== m_flight.set || land_row !== m_flight.row
        || land_errors !== m_flight.errors || land_uncorrectable !== m_flight.uncorrectable) begin
      fail($sformatf("land fields %0d/%0d/%0d, expected track %0d set %0d row %0d",
                     land_track, land_set, land_row, m_flight.track, m_flight.set, m_flight.row));
    end
    b = m_flight.set[0];
    if (!m_open[b] || m_set[b] != m_flight.set) fail("landing into a set that is not open");
    m_in_flight = 0;
    m_map[b][m_flight.row] = 1'b1;
    m_track[b][m_flight.row] = m_flight.track;
    m_last_land[b] = k;
    m_last_land_any = k;
    land_count++;
    land_log_cycle.push_back(k);
    for (int w = 0; w < 30; w++) begin
      memory[m_flight.row[2:0]][{b[0], m_flight.row[5:3], 5'(w)}] = body_word(m_flight.id, w);
    end
    data_check_due.push_back(k + 3);
    data_check_bank.push_back(m_flight.row[2:0]);
    data_check_base.push_back({b[0], m_flight.row[5:3], 5'd0});
    data_check_id.push_back(m_flight.id);

    // 16 landings of set O + 1 close O, then a full row map closes the set
    due = k;
    close16 = 0;
    if (m_order.size() > 0) begin
      oldest = m_order[0];
      if (m_flight.set == 8'(m_set[oldest] + 8'd1)) begin
        m_count16++;
        if (m_count16 == 16) close16 = 1;
      end
    end
    if (close16) begin
      model_close(oldest, due);
      due++;
    end
    if (&m_map[b]) begin
      model_close(b, due);
    end
  endtask

  // Returns the rule taken, 1 to 6
  function automatic int model_rule(codeword_t cw, output bit catch_up_close [2]);
    logic [7:0] s;
    int         b;
    int         oldest;
    catch_up_close[0] = 0;
    catch_up_close[1] = 0;
    s = cw.set;
    b = s[0];
    if (m_open[b] && m_set[b] == s) return 1;
    if ((m_closed[b] && m_set[b] == s) || (m_newest_valid && signed_diff(s, m_newest) <= 0)) return 2;
    if (m_order.size() > 0) begin
      oldest = m_order[0];
      if (signed_diff(s, m_set[oldest]) >= 2) begin
        if (!m_previous_rule3) return 3;
        foreach (m_order[i]) begin
          if (signed_diff(s, m_set[m_order[i]]) >= 2) catch_up_close[m_order[i]] = 1;
        end
        if (!m_open[b] && !m_closed[b] && !catch_up_close[b]) return 5;
        return 6;
      end
    end
    if (!m_open[b] && !m_closed[b]) return 5;
    return 6;
  endfunction

  task automatic model_decide(int k);
    codeword_t cw;
    int        rule;
    bit        catch_up_close [2];
    int        due;
    int        order_copy[$];
    int        b;
    if (started.size() == 0) begin
      fail("decision with no codeword started");
      return;
    end
    cw = started.pop_front();
    if (k - start_cycle[cw.id] > decision_bound) fail($sformatf("decision %0d cycles after the first byte", k - start_cycle[cw.id]));
    if (m_in_flight) fail("decision while an accepted codeword is in flight");
    rule = model_rule(cw, catch_up_close);
    m_rule_count[rule]++;
    if (catch_up_close[0] || catch_up_close[1]) m_rule_count[4]++;
    b = cw.set[0];
    due = k + 1;
    if (catch_up_close[0] || catch_up_close[1]) begin
      order_copy = m_order;
      foreach (order_copy[i]) begin
        if (catch_up_close[order_copy[i]]) begin
          model_close(order_copy[i], due);
          due++;
        end
      end
    end
    if (rule == 5) begin
      m_open[b] = 1;
      m_set[b] = cw.set;
      m_map[b] = '0;
      m_order.push_back(b);
      m_newest_valid = 1;
      m_newest = cw.set;
      model_follow_oldest();
    end
    if (rule == 1 || rule == 5) begin
      m_in_flight = 1;
      m_flight = cw;
    end else begin
      m_expect_drop.push_back(k + 1);
    end
    m_previous_rule3 = (rule == 3);
  endtask

  // Checks and model steps, once per cycle in the middle of the cycle
  int observed_decisions = 0;
  int decision_bound = 8;
  int undecided_pushes = 0;

  always @(negedge clk) begin
    int  k;
    bit  second_pending;
    bit  idle_fire;
    close_t c;
    int  age;
    k = cycle;
    if (rst_n) begin
      if (land_valid) model_landing(k);

      // Row maps follow every landing and opening
      if (row_map0 !== m_map[0]) fail($sformatf("row_map0 %h, expected %h", row_map0, m_map[0]));
      if (row_map1 !== m_map[1]) fail($sformatf("row_map1 %h, expected %h", row_map1, m_map[1]));

      // Close notices
      if (m_expect_close.size() > 0 && m_expect_close[0].due < k) begin
        fail($sformatf("close of set %0d due in cycle %0d missing", m_expect_close[0].set, m_expect_close[0].due));
        void'(m_expect_close.pop_front());
      end
      if (close_valid) begin
        if (m_expect_close.size() == 0 || m_expect_close[0].due != k) begin
          fail($sformatf("unexpected close of buffer %0d set %0d", close_buffer, close_set));
        end else begin
          c = m_expect_close.pop_front();
          age = k - m_last_land[c.buffer];
          if (age > 65535) age = 65535;
          if (close_buffer !== 1'(c.buffer) || close_set !== c.set || close_age !== 16'(age)) begin
            fail($sformatf("close buffer %0d set %0d age %0d, expected %0d %0d %0d",
                           close_buffer, close_set, close_age, c.buffer, c.set, age));
          end
          if ((c.buffer == 0 ? row_map0 : row_map1) !== c.map) fail("row map at close");
          for (int r = 0; r < 64; r++) begin
            if (c.map[r] && (c.buffer == 0 ? row_track0[4*r +: 4] : row_track1[4*r +: 4]) !== m_track[c.buffer][r]) begin
              fail($sformatf("track of row %0d at close", r));
            end
          end
          close_log.push_back('{k, c.buffer, c.set, int'(close_age), $countones(c.map)});
          audit_queue.push_back(c.buffer);
          audit_ready.push_back(k + $urandom_range(audit_min_delay, audit_max_delay));
        end
      end

      // Set drops
      if (drop_set) begin
        if (m_expect_drop.size() == 0 || m_expect_drop[0] != k) fail("unexpected drop_set");
        else void'(m_expect_drop.pop_front());
      end else if (m_expect_drop.size() > 0 && m_expect_drop[0] <= k) begin
        fail("drop_set missing");
        void'(m_expect_drop.pop_front());
      end

      // Idle close
      second_pending = 0;
      foreach (m_expect_close[i]) begin
        if (m_expect_close[i].due == k + 1) second_pending = 1;
      end
      idle_fire = (idle_timeout != 0) && (m_order.size() > 0) && !m_in_flight && !second_pending
                  && (k - m_last_land_any + 1 >= int'(idle_timeout));
      if (idle_fire) begin
        int order_copy[$];
        int due;
        order_copy = m_order;
        due = k + 1;
        foreach (order_copy[i]) begin
          model_close(order_copy[i], due);
          due++;
        end
        if (dut.decide_go) fail("decision in the cycle of an idle close");
      end

      if (dut.word_done && dut.decide_pending && !dut.decide_go) undecided_pushes++;

      // Decision
      if (dut.decide_go && !idle_fire) begin
        observed_decisions++;
        model_decide(k);
      end

      // Audit end frees the buffer from the next cycle on
      if (audit_done) begin
        if (!m_closed[audit_buffer]) fail("audit_done for a buffer that is not closed");
        m_closed[audit_buffer] = 0;
      end

      // Bank contents of each landed row
      while (data_check_due.size() > 0 && data_check_due[0] == k) begin
        int bank;
        int base;
        int id;
        bank = data_check_bank.pop_front();
        base = data_check_base.pop_front();
        id = data_check_id.pop_front();
        void'(data_check_due.pop_front());
        for (int w = 0; w < 30; w++) begin
          if (macro_word(bank, base + w) !== body_word(id, w)) fail($sformatf("bank %0d word %0d of a landed row", bank, base + w));
        end
      end
    end
  end

  // Audit stand-in: closed sets end their audit in close order after a random delay, or, with
  // audit_sync_set at or above 0, exactly in the first cycle that a codeword of that set waits
  // for its decision
  int audit_sync_set = -1;

  always @(posedge clk) begin
    #1;
    audit_done = 1'b0;
    if (rst_n && audit_queue.size() > 0 && audit_sync_set >= 0) begin
      if (dut.decide_pending && !dut.rules_fresh && in_set == 8'(audit_sync_set)) begin
        audit_done = 1'b1;
        audit_buffer = 1'(audit_queue.pop_front());
        void'(audit_ready.pop_front());
        audit_sync_set = -1;
      end
    end else if (rst_n && audit_queue.size() > 0 && cycle >= audit_ready[0]) begin
      audit_done = 1'b1;
      audit_buffer = 1'(audit_queue.pop_front());
      void'(audit_ready.pop_front());
      if (audit_ready.size() > 0 && audit_ready[0] <= cycle) audit_ready[0] = cycle + 1;
    end
  end

  // Phase helpers
  task automatic drain(int extra = 20);
    while (stream.size() > 0 || stream_busy) begin
      @(posedge clk);
    end
    repeat (extra) @(posedge clk);
  endtask

  task automatic wait_audits();
    while (audit_queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    stream.delete();
    repeat (4) @(posedge clk);
    #2;
    model_reset();
    sync_memory();
    rst_n = 1'b1;
  endtask

  int closes_before;
  int drops_before;
  int lands_before;
  close_log_t entry;

  initial begin
    fill_macros();
    sync_memory();
    model_reset();
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({wr_valid, land_valid, close_valid, drop_set, row_map0, row_map1, row_track0, row_track1,
                    wr_bank, wr_addr, close_buffer, close_set, close_age})) begin
      fail("unknown control output after reset");
    end

    // A. Complete sets in order, back to back, reader running
    $display("phase A: complete sets");
    reader_on = 1;
    audit_min_delay = 100;
    audit_max_delay = 2000;
    idle_timeout = 24'h010000;
    closes_before = close_log.size();
    for (int s = 0; s < 4; s++) add_rows(8'(s), 0, 64, 0);
    drain();
    if (close_log.size() - closes_before != 4) fail("phase A: four closes expected");
    for (int i = closes_before; i < close_log.size(); i++) begin
      if (close_log[i].age != 0 || close_log[i].rows != 64) fail("phase A: complete set closes with age 0 and 64 rows");
    end
    wait_audits();

    // B. Idle timeout: the stream stops mid-set
    $display("phase B: idle timeout");
    reader_double = 1;
    idle_timeout = 24'd1000;
    closes_before = close_log.size();
    add_rows(8'd4, 0, 40);
    drain(1200);
    if (close_log.size() - closes_before != 1) fail("phase B: one close expected");
    else begin
      entry = close_log[close_log.size() - 1];
      if (entry.age != 1000 || entry.cycle - land_log_cycle[land_log_cycle.size() - 1] != 1000 || entry.rows != 40) begin
        fail($sformatf("phase B: idle close age %0d after %0d cycles, %0d rows", entry.age,
                       entry.cycle - land_log_cycle[land_log_cycle.size() - 1], entry.rows));
      end
    end
    wait_audits();

    // C. Sixteen codewords of the next set close the oldest open set
    $display("phase C: 16-codeword rule");
    idle_timeout = 24'h010000;
    closes_before = close_log.size();
    add_rows(8'd5, 0, 50);
    add_rows(8'd6, 0, 16);
    drain();
    if (close_log.size() - closes_before != 1) fail("phase C: one close expected");
    else begin
      entry = close_log[close_log.size() - 1];
      if (entry.set != 8'd5 || entry.rows != 50 || entry.cycle != land_log_cycle[land_log_cycle.size() - 1]) begin
        fail("phase C: set 5 must close with the 16th landing of set 6");
      end
    end

    // D. A damaged set number costs one codeword; two in a row catch up
    $display("phase D: skipped sets");
    drops_before = m_rule_count[3];
    add(8'd46, 6'd1);
    add_rows(8'd6, 16, 4);
    drain();
    if (m_rule_count[3] != drops_before + 1) fail("phase D: one skipped codeword expected");
    wait_audits();
    closes_before = close_log.size();
    add(8'd9, 6'd3);
    add(8'd9, 6'd4);
    add(8'd9, 6'd5);
    drain();
    if (close_log.size() - closes_before != 1 || close_log[close_log.size() - 1].set != 8'd6) fail("phase D: set 6 closes on the second codeword of set 9");
    if (!m_open[1] || m_set[1] != 8'd9 || $countones(m_map[1]) != 2) fail("phase D: set 9 open with rows 4 and 5");

    // E. Closed and old sets are dropped
    $display("phase E: closed and old sets");
    drops_before = m_rule_count[2];
    add(8'd6, 6'd40);
    add(8'd3, 6'd40);
    add(8'd9, 6'd6);
    drain();
    if (m_rule_count[2] != drops_before + 2) fail("phase E: two closed-set drops expected");

    // F. Overrun: the buffer of the next set is still being audited
    $display("phase F: overrun");
    audit_min_delay = 40000;
    audit_max_delay = 40000;
    drops_before = m_rule_count[6];
    add_rows(8'd9, 0, 64, 0);
    add_rows(8'd10, 0, 64, 0);
    add_rows(8'd11, 0, 8, 0);
    drain();
    if (m_rule_count[6] == drops_before) fail("phase F: overrun drops expected");
    wait_audits();

    // G. Overwrite of a landed row keeps one map entry and takes the latest track and data
    $display("phase G: overwrite");
    audit_min_delay = 100;
    audit_max_delay = 400;
    add(8'd12, 6'd7, 39, 4'd3);
    add(8'd12, 6'd7, 39, 4'd9);
    add(8'd12, 6'd8, 39, 4'd1);
    drain();
    if (!m_open[0] || m_set[0] != 8'd12 || $countones(m_map[0]) != 2 || row_track0[4*7 +: 4] != 4'd9) fail("phase G: overwrite");
    compare_memory("phase G");

    // H. Random stream with every kind of fault
    $display("phase H: random stream");
    idle_timeout = 24'd3000;
    reader_double = 0;
    begin
      logic [7:0] set;
      set = 8'd13;
      for (int n = 0; n < 14; n++) begin
        int rows;
        int kind;
        rows = $urandom_range(30, 64);
        for (int i = 0; i < rows; i++) begin
          kind = $urandom_range(0, 99);
          if (kind < 3) add(8'($urandom), 6'($urandom), $urandom_range(0, 60));
          else if (kind < 5) add(set - 8'd1, 6'($urandom), $urandom_range(0, 60));
          else if (kind < 8) add(set, 6'($urandom), $urandom_range(0, 60));
          else if (kind < 10) add(set + 8'd1, 6'($urandom), $urandom_range(0, 60));
          else if (kind < 11) add(set, 6'($urandom), 3100);
          else if (kind < 12) begin
            add(set + 8'd3, 6'($urandom), 0);
            add(set + 8'd3, 6'($urandom), 0);
            set = set + 8'd3;
          end else add(set, 6'(i), $urandom_range(0, 60));
        end
        set = set + 8'd1;
        if (n % 4 == 3) set = set + 8'd1;
      end
    end
    audit_min_delay = 50;
    audit_max_delay = 3500;
    drain(3500);
    wait_audits();
    compare_memory("phase H");

    // I. Set numbers wrap
    $display("phase I: wrap");
    core_reset();
    add_rows(8'd254, 0, 64, 5);
    add_rows(8'd255, 0, 64, 5);
    add_rows(8'd0, 0, 10, 5);
    drain();
    if (!m_open[0] || m_set[0] != 8'd0 || $countones(m_map[0]) != 10) fail("phase I: set 0 after 255 must open");
    wait_audits();

    // J. Reset mid-set discards the open set, and idle closing can be disabled
    $display("phase J: reset mid-set, idle disabled");
    audit_min_delay = 5000;
    audit_max_delay = 5000;
    idle_timeout = 24'd0;
    add_rows(8'd1, 0, 64, 0);
    add_rows(8'd2, 0, 10, 0);
    drain(3000);
    if (!m_open[0] || m_set[0] != 8'd2) fail("phase J: set 2 stays open with idle closing off");
    closes_before = close_log.size();
    repeat (100) @(posedge clk);
    add_rows(8'd2, 10, 5, 0);
    repeat (500) @(posedge clk);
    core_reset();
    repeat (20) @(posedge clk);
    if (close_valid || row_map0 != 0 || row_map1 != 0) fail("phase J: reset leaves no set");
    idle_timeout = 24'd500;
    audit_min_delay = 100;
    audit_max_delay = 200;
    drops_before = m_rule_count[6];
    lands_before = land_count;
    add_rows(8'd3, 0, 5, 0);
    add_rows(8'd4, 0, 5, 0);
    drain(700);
    if (m_rule_count[6] != drops_before || land_count - lands_before != 10) fail("phase J: both buffers free after reset");
    compare_memory("phase J");

    // K. Idle timeout of one cycle closes a set right after each landing
    $display("phase K: short idle timeout");
    wait_audits();
    idle_timeout = 24'd1;
    add_rows(8'd7, 0, 3, 0);
    drain(20);
    wait_audits();
    compare_memory("phase K");

    // L. A reader that holds a bank for ten cycles delays decisions past the next word 0
    $display("phase L: slow reader");
    idle_timeout = 24'd2000;
    audit_min_delay = 100;
    audit_max_delay = 1000;
    decision_bound = 24;
    reader_slow = 1;
    for (int s = 28; s < 30; s++) add_rows(8'(s), 0, 64, 0);
    drain(2100);
    wait_audits();
    reader_slow = 0;
    reader_hold_last = 1;
    hold_limit = 10;
    for (int s = 30; s < 34; s++) begin
      add_rows(8'(s), 0, 64, 0);
      add(8'(s), 6'd3, 0);
      add(8'(s - 4), 6'd1, 0);
    end
    drain(2100);
    wait_audits();
    reader_hold_last = 0;
    hold_limit = 3;
    if (undecided_pushes == 0) fail("phase L: no word waited for its decision");
    compare_memory("phase L");

    // M. Late landings: a close at the landing must reach the next decision
    $display("phase M: closes at late landings");
    decision_bound = 12;
    reader_hold_last = 1;
    idle_timeout = 24'd5000;
    drops_before = m_rule_count[2];
    add_rows(8'd40, 0, 64, 0);
    add(8'd40, 6'd5, 0);
    add(8'd40, 6'd6, 0);
    add_rows(8'd41, 0, 30, 0);
    add_rows(8'd42, 0, 16, 0);
    add(8'd41, 6'd40, 0);
    drain();
    if (m_rule_count[2] != drops_before + 3) fail("phase M: three closed-set drops expected");
    wait_audits();
    reader_hold_last = 0;

    // N. An audit that ends while a codeword waits for its decision frees the buffer for it
    $display("phase N: audit end beside a decision");
    drain(5100);
    wait_audits();
    audit_min_delay = 100000;
    audit_max_delay = 100000;
    drops_before = m_rule_count[6];
    add_rows(8'd46, 0, 64, 0);
    add_rows(8'd47, 0, 64, 0);
    drain();
    audit_sync_set = 48;
    add(8'd48, 6'd0, 0);
    add(8'd48, 6'd1, 0);
    drain();
    if (m_rule_count[6] != drops_before || !m_open[0] || m_set[0] != 8'd48) fail("phase N: set 48 must open in the freed buffer");
    audit_min_delay = 100;
    audit_max_delay = 300;
    foreach (audit_ready[i]) audit_ready[i] = cycle + 10;
    wait_audits();

    repeat (50) @(posedge clk);
    if (m_expect_close.size() != 0 || m_expect_drop.size() != 0) fail("expected events left over");
    if (started.size() != 0) fail("codewords left undecided");

    $display("decisions %0d: rule 1 %0d, rule 2 %0d, rule 3 %0d, rule 4 %0d, rule 5 %0d, rule 6 %0d",
             observed_decisions, m_rule_count[1], m_rule_count[2], m_rule_count[3], m_rule_count[4],
             m_rule_count[5], m_rule_count[6]);
    $display("landings %0d, closes %0d, words queued before their decision %0d", land_count, close_log.size(), undecided_pushes);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
