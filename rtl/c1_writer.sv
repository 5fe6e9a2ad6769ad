// C1 writer: packs the corrected body bytes into bank words and keeps the state of the two set
// buffers. A codeword's set rules are applied once every earlier accepted codeword has landed, and
// each word waits in a single slot until its bank takes it, the row landing two cycles after its
// 30th word is granted. Closes leave one per cycle, oldest first, with the age of the set's last
// landing. The word assembly is clocked on a track byte, the word slot on a word done, a row map
// byte and a row track pair on a landing there or an open, and the landing, open and close
// registers only when they may load.
module c1_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [7:0]   in_data,
  input  logic [3:0]   in_track,
  input  logic [7:0]   in_set,
  input  logic [5:0]   in_row,
  input  logic [2:0]   in_errors,
  input  logic         in_uncorrectable,

  input  logic [23:0]  idle_timeout,

  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [8:0]   wr_addr,
  output logic [63:0]  wr_data,
  input  logic         wr_ready,

  output logic         land_valid,
  output logic [3:0]   land_track,
  output logic [7:0]   land_set,
  output logic [5:0]   land_row,
  output logic [2:0]   land_errors,
  output logic         land_uncorrectable,

  output logic         close_valid,
  output logic         close_buffer,
  output logic [7:0]   close_set,
  output logic [31:0]  close_age,
  output logic [63:0]  row_map0,
  output logic [63:0]  row_map1,
  output logic [255:0] row_track0,
  output logic [255:0] row_track1,

  input  logic         audit_done,
  input  logic         audit_buffer,

  output logic         drop_set
);

  // Gates open in reset
  logic in_reset;

  gate_reset_flag u_reset_flag (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_reset(in_reset)
  );

  // Word assembly
  // Bytes shift in from the top, so after eight bytes byte k sits in bits [8k+7:8k].
  logic [7:0]  byte_count;
  logic [55:0] word_bytes;
  logic [63:0] word_next;
  logic        word_done;
  logic        byte_load;
  logic [7:0]  byte_clk;

  assign word_done = in_valid && !in_first && (byte_count[2:0] == 3'd7);
  assign word_next = {in_data, word_bytes};
  assign byte_load = in_valid || in_reset;

  for (genvar k = 0; k < 8; k++) begin : g_byte_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (byte_load),
      .test_enable(scan_en),
      .gated_clk  (byte_clk[k])
    );
  end

  for (genvar k = 0; k < 7; k++) begin : g_word_byte
    always_ff @(posedge byte_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        word_bytes[8*k +: 8] <= '0;
      end else begin
        word_bytes[8*k +: 8] <= word_next[8*k + 8 +: 8];
      end
    end
  end

  always_ff @(posedge byte_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else begin
      byte_count <= (in_first ? 8'd0 : byte_count) + 8'd1;
    end
  end

  // The decoder holds the header fields from in_first through in_last, and both the decision and
  // every word push fall inside that span, so the header is used straight from the inputs.

  // Buffer state
  logic [1:0] buffer_open;
  logic [1:0] buffer_closed;
  logic [6:0] buffer_high [2];   // set number bits [7:1]; bit 0 is the buffer
  logic       older;             // buffer opened first while both are open
  logic       newest_valid;
  logic [7:0] newest_set;
  logic       previous_skipped;
  logic       in_flight;         // an accepted codeword has not landed yet
  logic       decide_pending;
  logic       codeword_keep;
  logic       second_pending;
  logic       second_buffer;
  logic [3:0] newer_landings;
  logic [23:0] idle_count;
  logic [23:0] idle_count_plus;
  logic        idle_expired;      // idle_count has reached idle_timeout
  logic [31:0] age [2];
  logic [1:0]  age_carry;         // age[15:0] is all ones
  logic [1:0]  age_top;           // age has stopped at 0xFFFFFFFF
  logic [63:0] row_map [2];
  logic [255:0] row_track [2];

  logic oldest;
  logic any_open;

  assign oldest = buffer_open[older] ? older : !older;
  assign any_open = |buffer_open;

  // Set rules
  // Set S always lives in buffer S[0], so rules 1, 2, 5 and 6 only look at that buffer.
  logic       target;
  logic [7:0] ahead_of_newest;
  logic       later_than_newest;
  logic [7:0] ahead [2];
  logic [1:0] far_ahead;
  logic       in_target;
  logic       rule_open;
  logic       rule_closed;
  logic       skip_zone;
  logic       rule_skip;
  logic       rule_catch_up;
  logic       target_free;
  logic       rule_new;
  logic       accept;

  assign target = in_set[0];
  assign ahead_of_newest = in_set - newest_set;
  assign later_than_newest = !newest_valid || (!ahead_of_newest[7] && (ahead_of_newest != 8'd0));

  for (genvar b = 0; b < 2; b++) begin : g_ahead
    assign ahead[b] = in_set - {buffer_high[b], b[0]};
    assign far_ahead[b] = buffer_open[b] && !ahead[b][7] && (ahead[b][6:1] != 6'd0);
  end

  assign in_target = (buffer_high[target] == in_set[7:1]);
  assign rule_open = buffer_open[target] && in_target;
  assign rule_closed = !rule_open && ((buffer_closed[target] && in_target) || !later_than_newest);
  assign skip_zone = !rule_open && !rule_closed && far_ahead[oldest];
  assign rule_skip = skip_zone && !previous_skipped;
  assign rule_catch_up = skip_zone && previous_skipped;
  assign rule_new = !rule_open && !rule_closed && !rule_skip;

  // Closing for rule 4 never frees the target buffer, so the state before it decides rules 5 and 6.
  assign target_free = !buffer_open[target] && !buffer_closed[target];
  assign accept = rule_open || (rule_new && target_free);

  // The rules are registered every cycle and a decision takes them only when nothing they read
  // changed at the last edge, which keeps the set compares off the paths into the buffer state.
  logic       rules_fresh;
  logic       fresh_accept;
  logic       fresh_opens;
  logic       fresh_skip;
  logic [1:0] fresh_catch_up;

  // Word slot
  logic        q_valid;
  logic        q_decided;
  logic        q_keep;
  logic        q_last;
  logic [2:0]  q_bank;
  logic [8:0]  q_addr;
  logic [63:0] q_data;

  logic pop;
  logic last_granted;
  logic land_go;      // the row lands at this edge

  assign wr_valid = q_valid && q_decided && q_keep;
  assign wr_bank = q_bank;
  assign wr_addr = q_addr;
  assign wr_data = q_data;

  assign pop = q_valid && q_decided && (!q_keep || wr_ready);
  assign last_granted = wr_valid && wr_ready && q_last;

  // Landing context, taken with the last word
  logic [3:0] landing_track;
  logic [7:0] landing_set;
  logic [5:0] landing_row;
  logic [2:0] landing_errors;
  logic       landing_uncorrectable;
  logic       landing_buffer;

  assign landing_buffer = landing_set[0];

  // Event arbitration
  // A landing only comes while a codeword is in flight, and decisions and the idle close wait
  // for the landing, so at most one of the three events closes sets in a cycle.
  logic       idle_fire;
  logic       decide_go;
  logic [1:0] landing_close;
  logic [1:0] close_now;
  logic       first_close;
  logic [1:0] open_now;
  logic       newer_landing;
  logic [63:0] landing_map;
  logic [31:0] age_next [2];

  assign idle_fire = idle_expired && any_open && !in_flight && !second_pending;
  assign decide_go = decide_pending && rules_fresh && !in_flight && !second_pending && !idle_fire;

  assign landing_map = row_map[landing_buffer] | (64'd1 << landing_row);
  assign newer_landing = buffer_open[!landing_buffer] && (older != landing_buffer);

  always_comb begin
    landing_close = 2'b00;
    if (land_go) begin
      landing_close[landing_buffer] = &landing_map;
      landing_close[!landing_buffer] = newer_landing && (newer_landings == 4'd15);
    end
  end

  assign close_now = landing_close | (buffer_open & {2{idle_fire}}) | (fresh_catch_up & {2{decide_go}});
  assign first_close = (&close_now) ? oldest : close_now[1];
  assign open_now[0] = decide_go && fresh_opens && !target;
  assign open_now[1] = decide_go && fresh_opens && target;

  // Ages count in two halves and stop at 0xFFFFFFFF. age_carry and age_top are registered a cycle
  // ahead, so the longest path is a 16-bit increment and no compare sits in front of its select.
  for (genvar b = 0; b < 2; b++) begin : g_age
    always_comb begin
      if (land_go && (landing_buffer == b[0])) begin
        age_next[b] = '0;
      end else if (age_top[b]) begin
        age_next[b] = age[b];
      end else begin
        age_next[b] = {age[b][31:16] + 16'(age_carry[b]), age[b][15:0] + 16'd1};
      end
    end
  end

  // Decision and buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rules_fresh <= 1'b0;
      fresh_accept <= 1'b0;
      fresh_opens <= 1'b0;
      fresh_skip <= 1'b0;
      fresh_catch_up <= '0;
    end else begin
      rules_fresh <= decide_pending && !(|close_now) && !audit_done;
      fresh_accept <= accept;
      fresh_opens <= rule_new && target_free;
      fresh_skip <= rule_skip;
      fresh_catch_up <= far_ahead & {2{rule_catch_up}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_pending <= 1'b0;
      codeword_keep <= 1'b0;
      in_flight <= 1'b0;
      previous_skipped <= 1'b0;
      newest_valid <= 1'b0;
      buffer_open <= '0;
      buffer_closed <= '0;
      older <= 1'b0;
      drop_set <= 1'b0;
    end else begin
      if (in_valid && in_first) begin
        decide_pending <= 1'b1;
      end else if (decide_go) begin
        decide_pending <= 1'b0;
      end

      if (decide_go) begin
        codeword_keep <= fresh_accept;
        previous_skipped <= fresh_skip;
      end

      if (decide_go && fresh_accept) begin
        in_flight <= 1'b1;
      end else if (land_go) begin
        in_flight <= 1'b0;
      end

      if (|open_now) begin
        newest_valid <= 1'b1;
        older <= (buffer_open[!target] && !close_now[!target]) ? !target : target;
      end

      for (int b = 0; b < 2; b++) begin
        buffer_open[b] <= (buffer_open[b] && !close_now[b]) || open_now[b];
        buffer_closed[b] <= (buffer_closed[b] && !(audit_done && (audit_buffer == b[0]))) || close_now[b];
      end

      drop_set <= decide_go && !fresh_accept;
    end
  end

  // Set numbers of an open
  logic       newest_clk;
  logic [1:0] high_clk;

  clock_gate u_newest_gate (
    .clk        (clk),
    .enable     ((|open_now) || in_reset),
    .test_enable(scan_en),
    .gated_clk  (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_set <= '0;
    end else begin
      newest_set <= in_set;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_high
    clock_gate u_gate (
      .clk        (clk),
      .enable     (open_now[b] || in_reset),
      .test_enable(scan_en),
      .gated_clk  (high_clk[b])
    );

    always_ff @(posedge high_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        buffer_high[b] <= '0;
      end else begin
        buffer_high[b] <= in_set[7:1];
      end
    end
  end

  // Row maps
  // Every part-select below has a constant offset. Synthesis turns a part-select at a variable
  // offset into one with a negative base, which Verilator takes as offset 0, so the netlist once
  // lost the track of every row but row 0.
  for (genvar b = 0; b < 2; b++) begin : g_map
    logic        landing_here;
    logic        map_clear;
    logic [7:0]  map_load;
    logic [7:0]  map_clk;
    logic [31:0] track_load;
    logic [31:0] track_clk;

    assign landing_here = land_go && (landing_buffer == b[0]);
    assign map_clear = open_now[b] || in_reset;

    // A byte of the map on an open or a landing in its eight rows
    for (genvar k = 0; k < 8; k++) begin : g_map_byte
      assign map_load[k] = map_clear || (landing_here && (landing_row[5:3] == 3'(k)));

      clock_gate u_gate (
        .clk        (clk),
        .enable     (map_load[k]),
        .test_enable(scan_en),
        .gated_clk  (map_clk[k])
      );

      always_ff @(posedge map_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          row_map[b][8*k +: 8] <= '0;
        end else if (map_clear) begin
          row_map[b][8*k +: 8] <= '0;
        end else begin
          row_map[b][8*k +: 8] <= row_map[b][8*k +: 8] | (8'd1 << landing_row[2:0]);
        end
      end
    end

    // Tracks of a row pair on a landing in either row
    for (genvar j = 0; j < 32; j++) begin : g_track_pair
      assign track_load[j] = in_reset || (landing_here && (landing_row[5:1] == 5'(j)));

      clock_gate u_gate (
        .clk        (clk),
        .enable     (track_load[j]),
        .test_enable(scan_en),
        .gated_clk  (track_clk[j])
      );

      always_ff @(posedge track_clk[j] or negedge rst_n) begin
        if (!rst_n) begin
          row_track[b][8*j +: 8] <= '0;
        end else if (landing_row[0]) begin
          row_track[b][8*j + 4 +: 4] <= landing_track;
        end else begin
          row_track[b][8*j +: 4] <= landing_track;
        end
      end
    end
  end

  assign row_map0 = row_map[0];
  assign row_map1 = row_map[1];
  assign row_track0 = row_track[0];
  assign row_track1 = row_track[1];

  // Timers
  // idle_count is the number of cycles since the last landing, the landing cycle included, so the
  // idle close appears exactly idle_timeout cycles after the last land_valid. The compare is made
  // on the next count and registered, to keep it off the decision path.
  assign idle_count_plus = (idle_count == 24'hffffff) ? idle_count : idle_count + 24'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      idle_expired <= 1'b0;
      age[0] <= '0;
      age[1] <= '0;
      age_carry <= '0;
      age_top <= '0;
    end else begin
      idle_count <= land_go ? 24'd1 : idle_count_plus;
      idle_expired <= (idle_timeout != 24'd0) && (land_go ? (idle_timeout == 24'd1) : (idle_count_plus >= idle_timeout));

      age[0] <= age_next[0];
      age[1] <= age_next[1];
      for (int b = 0; b < 2; b++) begin
        if (land_go && (landing_buffer == 1'(b))) begin
          age_carry[b] <= 1'b0;
          age_top[b] <= 1'b0;
        end else if (!age_top[b]) begin
          age_carry[b] <= age[b][15:0] == 16'hfffe;
          age_top[b] <= age[b] == 32'hfffffffe;
        end
      end
    end
  end

  // Close notices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_buffer <= 1'b0;
      second_pending <= 1'b0;
      second_buffer <= 1'b0;
    end else begin
      second_pending <= &close_now;
      second_buffer <= !oldest;
      if (|close_now) begin
        close_valid <= 1'b1;
        close_buffer <= first_close;
      end else if (second_pending) begin
        close_valid <= 1'b1;
        close_buffer <= second_buffer;
      end else begin
        close_valid <= 1'b0;
      end
    end
  end

  // Close set, age and landing count
  // The gate opens in every cycle that can close a set, rather than on close_now itself, which
  // takes the full row map compare. The registers hold in the other cycles of the gate.
  logic       close_update;
  logic [5:0] close_clk;

  assign close_update = land_go || idle_fire || (rules_fresh && (|fresh_catch_up)) || second_pending || in_reset;

  for (genvar k = 0; k < 6; k++) begin : g_close_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (close_update),
      .test_enable(scan_en),
      .gated_clk  (close_clk[k])
    );
  end

  always_ff @(posedge close_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      close_set <= '0;
    end else if (|close_now) begin
      close_set <= {buffer_high[first_close], first_close};
    end else if (second_pending) begin
      close_set <= {buffer_high[second_buffer], second_buffer};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_close_age
    always_ff @(posedge close_clk[k + 1] or negedge rst_n) begin
      if (!rst_n) begin
        close_age[8*k +: 8] <= '0;
      end else if (|close_now) begin
        close_age[8*k +: 8] <= age_next[first_close][8*k +: 8];
      end else if (second_pending) begin
        close_age[8*k +: 8] <= age_next[second_buffer][8*k +: 8];
      end
    end
  end

  always_ff @(posedge close_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      newer_landings <= '0;
    end else if (|close_now) begin
      newer_landings <= '0;
    end else if (land_go && newer_landing) begin
      newer_landings <= newer_landings + 4'd1;
    end
  end

  // Slot update
  // A word that completes before its codeword is decided waits undecided and takes the decision
  // when it comes. An undecided word is never issued. A push in the cycle of a pop refills the
  // slot at once.
  logic push_decided;
  logic push_keep;

  assign push_decided = !decide_pending || decide_go;
  assign push_keep = decide_pending ? fresh_accept : codeword_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_decided <= 1'b0;
      q_keep <= 1'b0;
      q_last <= 1'b0;
    end else begin
      if (!q_decided) begin
        q_decided <= decide_go;
        q_keep <= fresh_accept;
      end

      if (word_done) begin
        q_valid <= 1'b1;
        q_decided <= push_decided;
        q_keep <= push_keep;
        q_last <= in_last;
      end else if (pop) begin
        q_valid <= 1'b0;
      end
    end
  end

  // Slot registers
  // Ten gates: eight for the data, one for the bank and row, one for the word index. Their block
  // keeps the name g_slot, by which the power estimate finds the word slot's group.
  logic       slot_load;
  logic [9:0] slot_clk;

  assign slot_load = word_done || in_reset;

  for (genvar k = 0; k < 10; k++) begin : g_slot
    clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[k])
    );
  end

  for (genvar k = 0; k < 8; k++) begin : g_data_byte
    always_ff @(posedge slot_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        q_data[8*k +: 8] <= '0;
      end else begin
        q_data[8*k +: 8] <= word_next[8*k +: 8];
      end
    end
  end

  always_ff @(posedge slot_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      q_bank <= '0;
      q_addr[8:5] <= '0;
    end else begin
      q_bank <= in_row[2:0];
      q_addr[8:5] <= {in_set[0], in_row[5:3]};
    end
  end

  always_ff @(posedge slot_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      q_addr[4:0] <= '0;
    end else begin
      q_addr[4:0] <= byte_count[7:3];
    end
  end

  // Landing context, with the last word
  logic [2:0] landing_clk;

  for (genvar k = 0; k < 3; k++) begin : g_landing_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     ((word_done && in_last) || in_reset),
      .test_enable(scan_en),
      .gated_clk  (landing_clk[k])
    );
  end

  always_ff @(posedge landing_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      landing_set <= '0;
    end else begin
      landing_set <= in_set;
    end
  end

  always_ff @(posedge landing_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      landing_row <= '0;
    end else begin
      landing_row <= in_row;
    end
  end

  always_ff @(posedge landing_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      landing_track <= '0;
      landing_errors <= '0;
      landing_uncorrectable <= 1'b0;
    end else begin
      landing_track <= in_track;
      landing_errors <= in_errors;
      landing_uncorrectable <= in_uncorrectable;
    end
  end

  // The grant of the last word is registered before the landing takes effect, to keep the
  // bank grant off the paths into the row maps and the close notices.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_go <= 1'b0;
    end else begin
      land_go <= last_granted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= land_go;
    end
  end

  // Landing notice
  logic [2:0] land_clk;

  for (genvar k = 0; k < 3; k++) begin : g_land_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (land_go || in_reset),
      .test_enable(scan_en),
      .gated_clk  (land_clk[k])
    );
  end

  always_ff @(posedge land_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      land_set <= '0;
    end else begin
      land_set <= landing_set;
    end
  end

  always_ff @(posedge land_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      land_row <= '0;
    end else begin
      land_row <= landing_row;
    end
  end

  always_ff @(posedge land_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      land_track <= '0;
      land_errors <= '0;
      land_uncorrectable <= 1'b0;
    end else begin
      land_track <= landing_track;
      land_errors <= landing_errors;
      land_uncorrectable <= landing_uncorrectable;
    end
  end

  // Invariants
  // Words complete at least eight cycles apart, and a word waits at most two cycles while the C2
  // reader has its bank, so a word never completes while the slot holds one that is not leaving.
  assert property (@(posedge clk) disable iff (!rst_n) !word_done || !q_valid || pop);
  assert property (@(posedge clk) disable iff (!rst_n) !(word_done && in_last && decide_pending && !decide_go));
  assert property (@(posedge clk) disable iff (!rst_n) !land_go || in_flight);
  assert property (@(posedge clk) disable iff (!rst_n) !second_pending || (close_now == 2'b00));
  assert property (@(posedge clk) disable iff (!rst_n) (buffer_open & buffer_closed) == 2'b00);

endmodule
