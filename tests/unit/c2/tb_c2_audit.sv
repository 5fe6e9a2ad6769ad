// Unit testbench of c2_audit against the reference model's expected results
`timescale 1ns / 1ps

module tb_c2_audit;

  parameter int LANES = 8;

  localparam int PASSES = 240 / LANES;
  localparam int MAX_SETS = 24;
  localparam int WORDS = 64 * 30;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  longint cycle = 0;

  always #4.3475 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit under test
  logic         close_valid = 1'b0;
  logic         close_buffer = 1'b0;
  logic [7:0]   close_set = 8'd0;
  logic [15:0]  close_age = 16'd0;
  logic [63:0]  row_map [2];
  logic [255:0] row_track [2];
  logic         rd_valid;
  logic [2:0]   rd_bank;
  logic [8:0]   rd_addr;
  logic         rd_data_valid;
  logic [63:0]  rd_data;
  logic         rec_valid;
  logic [7:0]   rec_set;
  logic [7:0]   rec_column;
  logic [3:0]   rec_degree;
  logic         rec_ready = 1'b0;
  logic         miss_valid;
  logic [7:0]   miss_set;
  logic [5:0]   miss_row;
  logic         miss_ready = 1'b0;
  logic         flush_valid;
  logic [3:0]   flush_track;
  logic [15:0]  flush_count;
  logic         flush_ready = 1'b0;
  logic         audit_done;
  logic         audit_buffer;
  logic         audit_busy;
  logic [31:0]  audit_cycles;
  logic [7:0]   last_set;
  logic [6:0]   last_rows;
  logic [7:0]   cols_corrected;
  logic [7:0]   cols_failed;
  logic [15:0]  roots_total;

  c2_audit #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .close_valid    (close_valid),
    .close_buffer   (close_buffer),
    .close_set      (close_set),
    .close_age      (close_age),
    .row_map0       (row_map[0]),
    .row_map1       (row_map[1]),
    .row_track0     (row_track[0]),
    .row_track1     (row_track[1]),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .rec_valid      (rec_valid),
    .rec_set        (rec_set),
    .rec_column     (rec_column),
    .rec_degree     (rec_degree),
    .rec_ready      (rec_ready),
    .miss_valid     (miss_valid),
    .miss_set       (miss_set),
    .miss_row       (miss_row),
    .miss_ready     (miss_ready),
    .flush_valid    (flush_valid),
    .flush_track    (flush_track),
    .flush_count    (flush_count),
    .flush_ready    (flush_ready),
    .audit_done     (audit_done),
    .audit_buffer   (audit_buffer),
    .audit_busy     (audit_busy),
    .audit_cycles   (audit_cycles),
    .last_set       (last_set),
    .last_rows      (last_rows),
    .cols_corrected (cols_corrected),
    .cols_failed    (cols_failed),
    .roots_total    (roots_total)
  );

  // Banks with the fixed seven-cycle read latency
  logic [63:0] bank [8][512];
  logic [6:0]  pipe_valid = '0;
  logic [63:0] pipe_data [7];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[5:0], rd_valid};
      pipe_data[0] <= bank[rd_bank][rd_addr];
      for (int s = 1; s < 7; s++) begin
        pipe_data[s] <= pipe_data[s - 1];
      end
    end
  end

  assign rd_data_valid = pipe_valid[6];
  assign rd_data = pipe_data[6];

  // Stimulus and expected results
  int          set_count;
  logic [7:0]  set_number [MAX_SETS];
  logic        set_buffer [MAX_SETS];
  logic [15:0] set_age [MAX_SETS];
  int          set_delay [MAX_SETS];
  logic        set_cut [MAX_SETS];
  logic [63:0] set_map [MAX_SETS];
  logic [255:0] set_tracks [MAX_SETS];
  logic [63:0] set_words [MAX_SETS][WORDS];

  int          expect_rows [MAX_SETS];
  int          expect_corrected [MAX_SETS];
  int          expect_failed [MAX_SETS];
  int          expect_roots [MAX_SETS];
  int          expect_record_count [MAX_SETS];
  int          expect_miss_count [MAX_SETS];
  int          expect_counts [MAX_SETS][16];
  int          expect_column [MAX_SETS][240];
  int          expect_degree [MAX_SETS][240];
  int          expect_miss_row [MAX_SETS][64];

  function automatic void read_files(string folder);
    int handle;
    int code;
    int value [7];
    handle = $fopen({folder, "/stimulus.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/stimulus.txt", folder);
    end
    code = $fscanf(handle, "%d", set_count);
    for (int i = 0; i < set_count; i++) begin
      code = $fscanf(handle, "%h %h %h %h %h", value[0], value[1], value[2], value[3], value[4]);
      set_number[i] = 8'(value[0]);
      set_buffer[i] = value[1][0];
      set_age[i] = 16'(value[2]);
      set_delay[i] = value[3];
      set_cut[i] = value[4][0];
      code = $fscanf(handle, "%h", set_map[i]);
      code = $fscanf(handle, "%h", set_tracks[i]);
      for (int w = 0; w < WORDS; w++) begin
        code = $fscanf(handle, "%h", set_words[i][w]);
      end
    end
    $fclose(handle);

    handle = $fopen({folder, "/expected.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/expected.txt", folder);
    end
    for (int i = 0; i < set_count; i++) begin
      code = $fscanf(handle, "%h %h %h %h %h %h %h", value[0], expect_rows[i],
                     expect_corrected[i], expect_failed[i], expect_roots[i],
                     expect_record_count[i], expect_miss_count[i]);
      for (int t = 0; t < 16; t++) begin
        code = $fscanf(handle, "%h", expect_counts[i][t]);
      end
      for (int r = 0; r < expect_record_count[i]; r++) begin
        code = $fscanf(handle, "%h %h", expect_column[i][r], expect_degree[i][r]);
      end
      for (int r = 0; r < expect_miss_count[i]; r++) begin
        code = $fscanf(handle, "%h", expect_miss_row[i][r]);
      end
    end
    $fclose(handle);
  endfunction

  // Checking state
  int     errors = 0;
  int     checks = 0;
  int     audits_done = 0;
  bit     buffer_free [2] = '{1'b1, 1'b1};
  int     queue_order [$];
  longint close_cycle [MAX_SETS];
  int     audit_index = -1;
  int     read_count;
  int     record_count;
  int     miss_count;
  int     flush_count_seen;
  longint start_cycle;
  longint worst_full_audit = 0;
  longint last_event_cycle;
  longint age_model [2];
  int     rec_wait = 0;
  int     miss_wait = 0;
  int     flush_wait = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Margin log side: column records wait at most two cycles, the others a few
  always @(negedge clk) begin
    rec_ready = rec_valid && (rec_wait >= 2 || ($urandom % 3 == 0));
    miss_ready = miss_valid && (miss_wait >= 5 || ($urandom % 4 == 0));
    if (flush_valid && flush_wait < 0) begin
      flush_wait = $urandom % 4;
    end
    flush_ready = flush_valid && flush_wait == 0;
  end

  always @(posedge clk) begin
    rec_wait <= (rec_valid && !rec_ready) ? rec_wait + 1 : 0;
    miss_wait <= (miss_valid && !miss_ready) ? miss_wait + 1 : 0;
    if (flush_ready) begin
      flush_wait = -1;
    end else if (flush_wait > 0) begin
      flush_wait = flush_wait - 1;
    end
  end

  // Monitor
  logic audit_busy_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      audit_busy_last <= audit_busy;

      if (audit_busy && !audit_busy_last) begin
        if (queue_order.size() == 0) begin
          fail("audit started with no set closed");
        end else begin
          audit_index = queue_order.pop_front();
          if (dut.audit_buffer !== set_buffer[audit_index]) begin
            fail("audit started on the wrong buffer");
          end
        end
        read_count = 0;
        record_count = 0;
        miss_count = 0;
        flush_count_seen = 0;
        start_cycle = cycle;
      end

      // No unknown control outputs after reset (four-state simulators)
      if ($isunknown({rd_valid, rec_valid, miss_valid, flush_valid, audit_done, audit_busy})
          || rd_valid && $isunknown({rd_bank, rd_addr})
          || rec_valid && $isunknown({rec_set, rec_column, rec_degree})
          || miss_valid && $isunknown({miss_set, miss_row})
          || flush_valid && $isunknown({flush_track, flush_count})
          || $isunknown({audit_buffer, audit_cycles, last_set, last_rows, cols_corrected,
                         cols_failed, roots_total})) begin
        fail("unknown value on an output");
      end

      // Read schedule
      if (rd_valid) begin
        automatic int pass = read_count / 64;
        automatic int row = read_count % 64;
        automatic int word = (LANES == 8) ? pass : pass / 2;
        automatic logic [8:0] address = {set_buffer[audit_index], 3'(row / 8), 5'(word)};
        checks++;
        if (!audit_busy || read_count >= 64 * PASSES) begin
          fail("read outside the schedule");
        end else if (rd_bank !== 3'(row % 8) || rd_addr !== address) begin
          fail($sformatf("read %0d went to bank %0d address %h", read_count, rd_bank, rd_addr));
        end
        read_count++;
      end

      // Column records
      if (rec_valid && rec_ready) begin
        checks++;
        if (record_count >= expect_record_count[audit_index]) begin
          fail($sformatf("extra column record %0d", rec_column));
        end else if (rec_column !== 8'(expect_column[audit_index][record_count])
                     || rec_degree !== 4'(expect_degree[audit_index][record_count])
                     || rec_set !== set_number[audit_index]) begin
          fail($sformatf("column record %0d: got column %0d degree %0d, expected %0d %0d",
                         record_count, rec_column, rec_degree,
                         expect_column[audit_index][record_count],
                         expect_degree[audit_index][record_count]));
        end
        if (miss_count != 0) begin
          fail("column record after a missing-row record");
        end
        record_count++;
        last_event_cycle = cycle;
      end

      // Track counts
      if (flush_valid && flush_ready) begin
        checks++;
        if (flush_track !== 4'(flush_count_seen)
            || flush_count !== 16'(expect_counts[audit_index][flush_count_seen])) begin
          fail($sformatf("flush %0d: track %0d count %0d, expected %0d", flush_count_seen,
                         flush_track, flush_count, expect_counts[audit_index][flush_count_seen]));
        end
        flush_count_seen++;
        last_event_cycle = cycle;
      end

      // Missing rows
      if (miss_valid && miss_ready) begin
        checks++;
        if (flush_count_seen != 16) begin
          fail("missing-row record before the flush ended");
        end
        if (record_count != expect_record_count[audit_index]) begin
          fail("missing-row record before the last column record");
        end
        if (miss_count >= expect_miss_count[audit_index]) begin
          fail($sformatf("extra missing-row record, row %0d", miss_row));
        end else if (miss_row !== 6'(expect_miss_row[audit_index][miss_count])
                     || miss_set !== set_number[audit_index]) begin
          fail($sformatf("missing-row record %0d: row %0d, expected %0d", miss_count, miss_row,
                         expect_miss_row[audit_index][miss_count]));
        end
        miss_count++;
        last_event_cycle = cycle;
      end

      // Age counters, white box, so that the carry between their halves is seen in every cycle
      for (int b = 0; b < 2; b++) begin
        if (close_valid && close_buffer == 1'(b)) begin
          age_model[b] = longint'(close_age) + 1;
        end else if (dut.pending[b] || audit_busy && audit_buffer == 1'(b)) begin
          checks++;
          if ({dut.age_high[b], dut.age_low[b]} !== 32'(age_model[b])) begin
            fail($sformatf("buffer %0d age %0d, expected %0d", b,
                           {dut.age_high[b], dut.age_low[b]}, age_model[b]));
          end
          age_model[b] = age_model[b] + 1;
        end
      end

      // End of the audit
      if (audit_done) begin
        automatic int i = audit_index;
        automatic longint expected_cycles = longint'(set_age[i]) + cycle - close_cycle[i];
        checks++;
        if (read_count != 64 * PASSES || record_count != expect_record_count[i]
            || miss_count != expect_miss_count[i] || flush_count_seen != 16) begin
          fail($sformatf("set %0d ended after %0d reads, %0d records, %0d misses, %0d flushes",
                         i, read_count, record_count, miss_count, flush_count_seen));
        end
        if (audit_buffer !== set_buffer[i] || last_set !== set_number[i]
            || last_rows !== 7'(expect_rows[i]) || cols_corrected !== 8'(expect_corrected[i])
            || cols_failed !== 8'(expect_failed[i]) || roots_total !== 16'(expect_roots[i])) begin
          fail($sformatf("set %0d results: buffer %0d set %h rows %0d corrected %0d failed %0d roots %0d",
                         i, audit_buffer, last_set, last_rows, cols_corrected, cols_failed,
                         roots_total));
        end
        if (longint'(audit_cycles) != expected_cycles) begin
          fail($sformatf("set %0d audit_cycles %0d, expected %0d", i, audit_cycles,
                         expected_cycles));
        end
        // A complete set ends right after its last flush or record
        if (expect_rows[i] == 64 && cycle - last_event_cycle > 2) begin
          fail($sformatf("set %0d ended %0d cycles after its last transfer", i,
                         cycle - last_event_cycle));
        end
        $display("set %0d (%0d rows, %0d records): %0d cycles from start, audit_cycles %0d",
                 i, expect_rows[i], expect_record_count[i], cycle - start_cycle, audit_cycles);
        // Only sets that did not wait behind another audit
        if (expect_rows[i] == 64 && start_cycle - close_cycle[i] <= 2
            && cycle - close_cycle[i] > worst_full_audit) begin
          worst_full_audit = cycle - close_cycle[i];
        end
        buffer_free[set_buffer[i]] = 1'b1;
        audits_done++;
        audit_index = -1;
      end
    end
  end

  // Driver
  initial begin
    string folder;
    int cut_delay;
    int expected_audits;

    expected_audits = 0;
    if (!$value$plusargs("data=%s", folder)) begin
      folder = ".";
    end
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
    end
    read_files(folder);
    row_map[0] = '0;
    row_map[1] = '0;
    row_track[0] = '0;
    row_track[1] = '0;
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 512; a++) begin
        bank[b][a] = {$urandom, $urandom};
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < set_count; i++) begin
      automatic int b = int'(set_buffer[i]);

      // A set that is cut by a reset runs alone
      wait (buffer_free[b] && (!set_cut[i] || (buffer_free[0] && buffer_free[1])));
      @(negedge clk);
      for (int row = 0; row < 64; row++) begin
        for (int w = 0; w < 30; w++) begin
          bank[row % 8][{1'(b), 3'(row / 8), 5'(w)}] = set_words[i][30 * row + w];
        end
      end
      row_map[b] = set_map[i];
      row_track[b] = set_tracks[i];
      buffer_free[b] = 1'b0;
      repeat (set_delay[i]) @(negedge clk);
      close_valid = 1'b1;
      close_buffer = 1'(b);
      close_set = set_number[i];
      close_age = set_age[i];
      close_cycle[i] = cycle;
      queue_order.push_back(i);
      @(negedge clk);
      close_valid = 1'b0;

      if (set_cut[i]) begin
        cut_delay = 20 + $urandom % (40 * PASSES);
        repeat (cut_delay) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        $display("set %0d cut by a reset %0d cycles after its close", i, cut_delay);
        queue_order.delete();
        audit_index = -1;
        buffer_free[0] = 1'b1;
        buffer_free[1] = 1'b1;
        if (audit_busy !== 1'b0 || rd_valid !== 1'b0 || rec_valid !== 1'b0) begin
          fail("outputs not idle after the reset");
        end
      end else begin
        expected_audits++;
      end
    end

    wait (buffer_free[0] && buffer_free[1]);
    repeat (20) @(posedge clk);
    if (audits_done != expected_audits) begin
      fail($sformatf("%0d audits done, expected %0d", audits_done, expected_audits));
    end
    if (audit_busy !== 1'b0 || rec_valid !== 1'b0 || miss_valid !== 1'b0
        || flush_valid !== 1'b0) begin
      fail("unit not idle at the end");
    end
    $display("FIGURE c2_audit_cycles_full_set %0d (close to audit_done, LANES=%0d)",
             worst_full_audit, LANES);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(8.695 * 5000.0 * 24.0 * (8.0 / LANES));
    $display("FAIL: watchdog, %0d audits done", audits_done);
    $finish;
  end

endmodule
