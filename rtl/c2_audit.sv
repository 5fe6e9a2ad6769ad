// C2 audit of closed sets. Each closed set waits in its buffer's slot, and the sets are audited
// one at a time in the order they closed. The reader streams the 240 columns through LANES lanes
// (4 or 8), and every four lanes share a key-equation solver and a root search. At the end of a
// set the track counts go to the log, the missing rows become records, and audit_done frees the
// buffer.
module c2_audit #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         close_valid,
  input  logic         close_buffer,
  input  logic [7:0]   close_set,
  input  logic [31:0]  close_age,
  input  logic [63:0]  row_map0,
  input  logic [63:0]  row_map1,
  input  logic [255:0] row_track0,
  input  logic [255:0] row_track1,
  output logic         rd_valid,
  output logic [2:0]   rd_bank,
  output logic [8:0]   rd_addr,
  input  logic         rd_data_valid,
  input  logic [63:0]  rd_data,
  output logic         rec_valid,
  output logic [7:0]   rec_set,
  output logic [7:0]   rec_column,
  output logic [3:0]   rec_degree,
  input  logic         rec_ready,
  output logic         miss_valid,
  output logic [7:0]   miss_set,
  output logic [5:0]   miss_row,
  input  logic         miss_ready,
  output logic         flush_valid,
  output logic [3:0]   flush_track,
  output logic [15:0]  flush_count,
  input  logic         flush_ready,
  output logic         audit_done,
  output logic         audit_buffer,
  output logic         audit_busy,
  output logic [31:0]  audit_cycles,
  output logic [7:0]   last_set,
  output logic [6:0]   last_rows,
  output logic [7:0]   cols_corrected,
  output logic [7:0]   cols_failed,
  output logic [15:0]  roots_total
);

  localparam int GROUPS = LANES / 4;
  localparam int PASSES = 240 / LANES;
  localparam int INDEX_WIDTH = (LANES == 8) ? 3 : 2;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    FLUSH,
    MISSING
  } audit_state_t;

  audit_state_t state;

  logic [1:0]  pending;
  logic [7:0]  pending_set [2];
  logic [15:0] age_low [2];
  logic [15:0] age_high [2];
  logic [1:0]  age_carry;
  logic [1:0]  age_top;
  logic [31:0] age_next [2];
  logic [15:0] close_low_next;
  logic        start;
  logic        audit_buffer_next;
  logic [7:0]   audit_set;
  logic [63:0]  landed;
  logic [255:0] row_track;
  logic         in_reset;
  logic         gate_enable;
  logic         hold_enable;
  logic         gated_clk;
  logic         hold_clk;

  logic               word_last;
  logic [8*LANES-1:0] word_data;
  logic [6:0]         rows_landed;

  logic [GROUPS-1:0]   verdict_valid;
  logic [1:0]          verdict_column [GROUPS];
  logic [3:0]          verdict_length [GROUPS];
  logic [GROUPS-1:0]   verdict_corrected;
  logic [GROUPS-1:0]   verdict_failed;
  logic [GROUPS-1:0]   commit_request;
  logic [5:0]          commit_row [GROUPS];
  logic [GROUPS-1:0]   commit_grant;
  logic [5:0]          granted_row;
  logic                counter_busy;
  logic                counter_shift;

  logic [LANES-1:0] collect_failed;
  logic [3:0]       collect_length [LANES];
  logic             transfer;
  logic [5:0]       verdict_pass;
  logic [LANES-1:0] emit_failed;
  logic [3:0]       emit_length [LANES];
  logic [5:0]       emit_pass;
  logic [LANES-1:0] emit_lower;
  logic [LANES-1:0] emit_lowest;
  logic [INDEX_WIDTH-1:0] emit_index;
  logic             records_idle;

  logic [7:0]  set_corrected;
  logic [7:0]  set_failed;
  logic [10:0] set_roots;
  logic [10:0] last_roots;
  logic [1:0]  step_corrected;
  logic [1:0]  step_failed;
  logic [4:0]  step_roots;

  logic        tail_done;
  logic [6:0]  miss_scan;
  logic        miss_free;
  logic        finish;

  // Closed sets
  // Each buffer holds at most one closed set, so the buffer number is the slot. The age counts
  // from the set's last landing, so audit_cycles is close_age plus the cycles from close to done.
  // The close adds its own cycle to close_age. Where that carries out of the low half, the high
  // half is loaded as it is and takes the carry with the first count through age_carry, so the
  // path from c1_writer is one 16-bit increment.
  assign close_low_next = (&close_age) ? 16'hffff : close_age[15:0] + 16'd1;

  // The age counter has two halves, and age_carry says one cycle ahead that the next count carries
  // into the high half. Its longest path is then a 16-bit increment. age_top says one cycle ahead
  // that the count has reached 0xFFFFFFFF, where it stops.
  for (genvar b = 0; b < 2; b++) begin : g_slot
    assign age_next[b] = age_top[b] ? {age_high[b], age_low[b]}
                                    : {age_high[b] + 16'(age_carry[b]), age_low[b] + 16'd1};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[b] <= 1'b0;
        pending_set[b] <= 8'd0;
        age_low[b] <= 16'd0;
        age_high[b] <= 16'd0;
        age_carry[b] <= 1'b0;
        age_top[b] <= 1'b0;
      end else begin
        if (close_valid && close_buffer == 1'(b)) begin
          pending[b] <= 1'b1;
          pending_set[b] <= close_set;
        end else if (start && audit_buffer_next == 1'(b)) begin
          pending[b] <= 1'b0;
        end
        if (close_valid && close_buffer == 1'(b)) begin
          age_low[b] <= close_low_next;
          age_high[b] <= close_age[31:16];
          age_carry[b] <= &close_age[15:1];
          age_top[b] <= &close_age[31:1];
        end else if (pending[b] || audit_busy && audit_buffer == 1'(b)) begin
          age_low[b] <= age_next[b][15:0];
          age_high[b] <= age_next[b][31:16];
          age_carry[b] <= age_low[b] == 16'hfffe;
          age_top[b] <= age_top[b] || {age_high[b], age_low[b]} == 32'hfffffffe;
        end
      end
    end
  end

  // Sequencing
  assign start = (state == IDLE) && (pending != 2'b00);
  assign audit_buffer_next = !pending[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      audit_busy <= 1'b0;
      audit_buffer <= 1'b0;
      audit_set <= 8'd0;
      flush_valid <= 1'b0;
      flush_track <= 4'd0;
      miss_scan <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            audit_busy <= 1'b1;
            audit_buffer <= audit_buffer_next;
            audit_set <= pending_set[audit_buffer_next];
          end
        end
        SCAN: begin
          if (tail_done) begin
            state <= FLUSH;
            flush_valid <= 1'b1;
            flush_track <= 4'd0;
          end
        end
        FLUSH: begin
          if (flush_ready) begin
            flush_track <= flush_track + 4'd1;
            if (flush_track == 4'd15) begin
              state <= MISSING;
              flush_valid <= 1'b0;
              // A complete set skips the row walk
              miss_scan <= {rows_landed[6], 6'd0};
            end
          end
        end
        MISSING: begin
          if (miss_free && records_idle && !miss_scan[6]) begin
            miss_scan <= miss_scan + 7'd1;
          end
          if (finish) begin
            state <= IDLE;
            audit_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // Buffer in audit
  assign landed = audit_buffer ? row_map1 : row_map0;
  assign row_track = audit_buffer ? row_track1 : row_track0;

  c2_reader #(
    .LANES (LANES)
  ) u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .buffer        (audit_buffer),
    .landed        (landed),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .word_last     (word_last),
    .word_data     (word_data),
    .rows_landed   (rows_landed)
  );

  // Lanes, solvers and root search run only during an audit. Both gates are also open in reset,
  // so that the registers behind them take the reset level on a clock edge when their reset net
  // started low and never fell, as it can from an unknown start. A flop that the reset sets opens
  // them, which keeps the reset net out of the enable logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  assign gate_enable = audit_busy || in_reset;
  assign hold_enable = word_last || in_reset;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Hold registers, clocked once per pass. While scan_en is high they are clocked in every
  // cycle, so an audit gives no valid result during a shift.
  clock_gate u_hold_gate (
    .clk         (gated_clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    c2_column_group u_group (
      .clk               (gated_clk),
      .hold_clk          (hold_clk),
      .rst_n             (rst_n),
      .word_last         (word_last),
      .word_data         (word_data[32*g +: 32]),
      .landed            (landed),
      .verdict_valid     (verdict_valid[g]),
      .verdict_column    (verdict_column[g]),
      .verdict_length    (verdict_length[g]),
      .verdict_corrected (verdict_corrected[g]),
      .verdict_failed    (verdict_failed[g]),
      .commit_request    (commit_request[g]),
      .commit_row        (commit_row[g]),
      .commit_grant      (commit_grant[g])
    );
  end

  // Track counts
  // The groups' roots share one counter port, group 0 first. A column has at most five roots,
  // so both groups' roots are taken within the 12 cycles before their next verdicts.
  always_comb begin
    commit_grant = '0;
    granted_row = commit_row[0];
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (commit_request[g]) begin
        commit_grant = '0;
        commit_grant[g] = 1'b1;
        granted_row = commit_row[g];
      end
    end
  end

  assign counter_shift = flush_valid && flush_ready;

  c2_counter u_counter (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .commit_valid (commit_request != '0),
    .commit_row   (granted_row),
    .row_track    (row_track),
    .shift        (counter_shift),
    .head_count   (flush_count),
    .busy         (counter_busy)
  );

  // Verdicts of one pass
  // The groups run in lockstep, so column 3 of group 0 closes the pass for all of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_failed <= '0;
      for (int k = 0; k < LANES; k++) begin
        collect_length[k] <= 4'd0;
      end
      transfer <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (verdict_valid[g]) begin
          collect_failed[4*g + int'(verdict_column[g])] <= verdict_failed[g];
          collect_length[4*g + int'(verdict_column[g])] <= verdict_length[g];
        end
      end
      transfer <= verdict_valid[0] && (verdict_column[0] == 2'd3);
    end
  end

  // Set totals
  always_comb begin
    step_corrected = 2'd0;
    step_failed = 2'd0;
    step_roots = 5'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (verdict_valid[g]) begin
        step_corrected = step_corrected + 2'(verdict_corrected[g]);
        step_failed = step_failed + 2'(verdict_failed[g]);
        if (verdict_corrected[g]) begin
          step_roots = step_roots + 5'(verdict_length[g]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_corrected <= 8'd0;
      set_failed <= 8'd0;
      set_roots <= 11'd0;
    end else if (start) begin
      set_corrected <= 8'd0;
      set_failed <= 8'd0;
      set_roots <= 11'd0;
    end else begin
      set_corrected <= set_corrected + 8'(step_corrected);
      set_failed <= set_failed + 8'(step_failed);
      set_roots <= set_roots + 11'(step_roots);
    end
  end

  // Column records
  always_comb begin
    emit_lower = emit_failed;
    for (int span = 1; span < LANES; span = span * 2) begin
      emit_lower = emit_lower | (emit_lower << span);
    end
    emit_lowest = emit_failed & ~(emit_lower << 1);
    emit_index = '0;
    for (int k = 0; k < LANES; k++) begin
      if (emit_lowest[k]) begin
        emit_index = emit_index | INDEX_WIDTH'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_pass <= 6'd0;
      emit_failed <= '0;
      for (int k = 0; k < LANES; k++) begin
        emit_length[k] <= 4'd0;
      end
      emit_pass <= 6'd0;
      rec_valid <= 1'b0;
      rec_column <= 8'd0;
      rec_degree <= 4'd0;
    end else begin
      if (start) begin
        verdict_pass <= 6'd0;
      end else if (transfer) begin
        verdict_pass <= verdict_pass + 6'd1;
      end

      if (transfer) begin
        emit_failed <= collect_failed;
        emit_length <= collect_length;
        emit_pass <= verdict_pass;
      end else if (!rec_valid || rec_ready) begin
        emit_failed <= emit_failed & ~emit_lowest;
      end

      if (!rec_valid || rec_ready) begin
        rec_valid <= emit_failed != '0;
        rec_column <= 8'(int'(emit_pass) * LANES + int'(emit_index));
        rec_degree <= emit_length[emit_index];
      end
    end
  end

  assign rec_set = audit_set;
  assign records_idle = (emit_failed == '0) && !rec_valid;

  // End of the scan
  assign tail_done = (verdict_pass == 6'(PASSES)) && (commit_request == '0) && !counter_busy;

  // Missing rows
  assign miss_free = !miss_valid || miss_ready;
  assign finish = (state == MISSING) && miss_free && records_idle && miss_scan[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_row <= 6'd0;
    end else if (miss_free) begin
      miss_valid <= (state == MISSING) && records_idle && !miss_scan[6]
                  && !landed[miss_scan[5:0]];
      miss_row <= miss_scan[5:0];
    end
  end

  assign miss_set = audit_set;

  // Results of the last set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      audit_done <= 1'b0;
      audit_cycles <= 32'd0;
      last_set <= 8'd0;
      last_rows <= 7'd0;
      cols_corrected <= 8'd0;
      cols_failed <= 8'd0;
      last_roots <= 11'd0;
    end else begin
      audit_done <= finish;
      if (finish) begin
        audit_cycles <= age_next[audit_buffer];
        last_set <= audit_set;
        last_rows <= rows_landed;
        cols_corrected <= set_corrected;
        cols_failed <= set_failed;
        last_roots <= set_roots;
      end
    end
  end

  // At most 240 x 5 = 1,200 roots in a set
  assign roots_total = 16'(last_roots);

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n)
    !(close_valid && (audit_busy && close_buffer == audit_buffer || pending[close_buffer])));
  assert property (@(posedge clk) disable iff (!rst_n) !(state == IDLE && pending == 2'b11));
  // Column records of one pass must have left before the next pass's verdicts are complete
  assert property (@(posedge clk) disable iff (!rst_n) !(transfer && emit_failed != '0));

endmodule
