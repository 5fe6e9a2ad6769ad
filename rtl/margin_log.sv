// Margin log and rewrite record queue.
// After rst_n the log SRAM is cleared, one word per cycle, and its single port
// then serves SPI first, C1 landings next and audit flushes last. An update is
// a read, a cycle to register the word, and the write of the sum, with no other
// access in between. Records from the audit, the landings and the missing rows
// enter a 16-entry register queue in that order of priority, and a record that
// finds it full is dropped. Each queue entry is clocked on a push into it, and
// the pointers, the read word, the increment, the landing and the clear address
// only when they may load.
module margin_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  weak_threshold,

  // C1 landings
  input  logic        land_valid,
  input  logic [3:0]  land_track,
  input  logic [7:0]  land_set,
  input  logic [5:0]  land_row,
  input  logic [2:0]  land_errors,
  input  logic        land_uncorrectable,

  // Audit results
  input  logic        flush_valid,
  input  logic [3:0]  flush_track,
  input  logic [15:0] flush_count,
  output logic        flush_ready,
  input  logic        rec_valid,
  input  logic [7:0]  rec_set,
  input  logic [7:0]  rec_column,
  input  logic [3:0]  rec_degree,
  output logic        rec_ready,
  input  logic        miss_valid,
  input  logic [7:0]  miss_set,
  input  logic [5:0]  miss_row,
  output logic        miss_ready,

  // SPI access
  input  logic        log_valid,
  input  logic        log_write,
  input  logic [7:0]  log_addr,
  input  logic [31:0] log_wdata,
  output logic        log_ready,
  output logic        log_rdata_valid,
  output logic [31:0] log_rdata,
  output logic        log_clearing,

  // Record queue
  output logic        q_valid,
  output logic [31:0] q_record,
  input  logic        q_take,
  input  logic        rw_phase,
  input  logic        port_held,
  input  logic        overflow_clear,
  output logic        overflow_flag,
  output logic        record_dropped
);

  localparam int DEPTH = 16;
  localparam logic [3:0] ROOT_BIN = 4'd7;
  localparam logic [2:0] UNCORRECTABLE_BIN = 3'd6;
  localparam logic [2:0] TYPE_WEAK = 3'd1;
  localparam logic [2:0] TYPE_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] TYPE_COLUMN = 3'd3;
  localparam logic [2:0] TYPE_MISSING = 3'd4;

  // Queue entry: type, track, set, row or column, count
  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] track;
    logic [7:0] set;
    logic [7:0] position;
    logic [3:0] count;
  } record_t;

  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_HOLD,
    UPDATE_WRITE
  } update_t;

  logic [7:0]  clear_addr;

  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] read_word;
  logic        spi_read;

  update_t     update_state;
  logic        update_flush;
  logic [15:0] update_increment;
  logic        start_landing;
  logic        start_flush;
  logic [7:0]  landing_addr;
  logic [7:0]  flush_addr;
  logic [31:0] update_sum;

  logic        landing_log;
  logic        landing_record;
  logic [3:0]  landed_track;
  logic [7:0]  landed_set;
  logic [5:0]  landed_row;
  logic [2:0]  landed_errors;
  logic        landed_uncorrectable;

  record_t     queue [DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  fill;
  logic        full;
  logic        take_landing;
  logic        push;
  logic        pop;
  logic        drop;
  record_t     entry;
  record_t     head;

  log_ram u_log_ram (
    .clk  (clk),
    .en   (ram_en),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Gates open in reset, one flag for each reset
  logic in_reset;
  logic in_datapath_reset;

  gate_reset_flag u_reset_flag (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_reset(in_reset)
  );

  gate_reset_flag u_datapath_reset_flag (
    .clk     (clk),
    .rst_n   (dp_rst_n),
    .in_reset(in_datapath_reset)
  );

  // Log clear after rst_n
  // log_clearing is set in reset, so this gate needs no reset flag to open.
  logic clear_clk;

  clock_gate u_clear_gate (
    .clk        (clk),
    .enable     (log_clearing),
    .test_enable(scan_en),
    .gated_clk  (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 8'h00;
    end else begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_clearing <= 1'b1;
    end else if (log_clearing && (clear_addr == 8'hff)) begin
      log_clearing <= 1'b0;
    end
  end

  // Port arbitration
  assign log_ready = log_valid && !log_clearing && update_state == UPDATE_IDLE;
  assign start_landing = !log_clearing && update_state == UPDATE_IDLE && !log_valid && landing_log;
  assign start_flush = !log_clearing && update_state == UPDATE_IDLE && !log_valid && !landing_log && flush_valid;

  assign landing_addr = {landed_track, 1'b0, landed_uncorrectable ? UNCORRECTABLE_BIN : landed_errors};
  assign flush_addr = {flush_track, ROOT_BIN};
  assign update_sum = read_word + {16'h0000, update_increment};

  always_comb begin
    ram_en = 1'b0;
    ram_we = 1'b0;
    ram_addr = update_flush ? flush_addr : landing_addr;
    ram_wdata = update_sum;
    if (log_clearing) begin
      ram_en = 1'b1;
      ram_we = 1'b1;
      ram_addr = clear_addr;
      ram_wdata = 32'h00000000;
    end else if (update_state == UPDATE_WRITE) begin
      ram_en = 1'b1;
      ram_we = 1'b1;
    end else if (log_ready) begin
      ram_en = 1'b1;
      ram_we = log_write;
      ram_addr = log_addr;
      ram_wdata = log_wdata;
    end else if (start_landing) begin
      ram_en = 1'b1;
      ram_addr = landing_addr;
    end else if (start_flush) begin
      ram_en = 1'b1;
      ram_addr = flush_addr;
    end
  end

  // Read data
  // The SRAM output is registered before any use, since its clock-to-output
  // leaves little of the cycle.
  logic [3:0] read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_read <= 1'b0;
      log_rdata_valid <= 1'b0;
    end else begin
      spi_read <= log_ready && !log_write;
      log_rdata_valid <= spi_read;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_read_word
    clock_gate u_gate (
      .clk        (clk),
      .enable     (spi_read || update_state == UPDATE_HOLD || in_reset),
      .test_enable(scan_en),
      .gated_clk  (read_clk[k])
    );

    always_ff @(posedge read_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        read_word[8*k +: 8] <= 8'h00;
      end else begin
        read_word[8*k +: 8] <= ram_rdata[8*k +: 8];
      end
    end
  end

  assign log_rdata = read_word;

  // Updates
  // The increment is registered at the start, so the adder in front of the
  // SRAM inputs sees no long wire from the audit.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      update_state <= UPDATE_IDLE;
      update_flush <= 1'b0;
    end else begin
      case (update_state)
        UPDATE_IDLE: begin
          if (start_landing || start_flush) begin
            update_state <= UPDATE_HOLD;
            update_flush <= start_flush;
          end
        end
        UPDATE_HOLD: update_state <= UPDATE_WRITE;
        default: update_state <= UPDATE_IDLE;
      endcase
    end
  end

  // The increment is read only in UPDATE_WRITE, so it may load in any idle cycle with an update
  // waiting, and the last such load is the update's start. This keeps the SPI and audit
  // handshakes out of the gate's enable.
  logic       increment_load;
  logic [1:0] increment_clk;

  assign increment_load = (update_state == UPDATE_IDLE && (landing_log || flush_valid)) || in_datapath_reset;

  for (genvar k = 0; k < 2; k++) begin : g_increment
    clock_gate u_gate (
      .clk        (clk),
      .enable     (increment_load),
      .test_enable(scan_en),
      .gated_clk  (increment_clk[k])
    );

    always_ff @(posedge increment_clk[k] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        update_increment[8*k +: 8] <= 8'h00;
      end else if (start_flush) begin
        update_increment[8*k +: 8] <= flush_count[8*k +: 8];
      end else begin
        update_increment[8*k +: 8] <= (k == 0) ? 8'h01 : 8'h00;
      end
    end
  end

  assign flush_ready = update_state == UPDATE_WRITE && update_flush;

  // Landings
  // A landing waits here for its log update and its record. Rows land at
  // most once per codeword time, so both are long gone by the next landing.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      landing_log <= 1'b0;
      landing_record <= 1'b0;
    end else begin
      assert (!(land_valid && (landing_log || landing_record)));
      assert (!(land_valid && land_uncorrectable && land_errors != 3'd0));
      if (land_valid) begin
        landing_log <= 1'b1;
        landing_record <= land_uncorrectable || (weak_threshold != 3'd0 && land_errors >= weak_threshold);
      end else begin
        if (update_state == UPDATE_WRITE && !update_flush) begin
          landing_log <= 1'b0;
        end
        if (take_landing) begin
          landing_record <= 1'b0;
        end
      end
    end
  end

  logic [2:0] landed_clk;

  for (genvar k = 0; k < 3; k++) begin : g_landed_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (land_valid || in_datapath_reset),
      .test_enable(scan_en),
      .gated_clk  (landed_clk[k])
    );
  end

  always_ff @(posedge landed_clk[0] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      landed_set <= 8'h00;
    end else begin
      landed_set <= land_set;
    end
  end

  always_ff @(posedge landed_clk[1] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      landed_row <= 6'h00;
    end else begin
      landed_row <= land_row;
    end
  end

  always_ff @(posedge landed_clk[2] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      landed_track <= 4'h0;
      landed_errors <= 3'd0;
      landed_uncorrectable <= 1'b0;
    end else begin
      landed_track <= land_track;
      landed_errors <= land_errors;
      landed_uncorrectable <= land_uncorrectable;
    end
  end

  // Record sources
  // Column records never wait, landing records wait for them, and missing rows wait for both.
  // A missing row also waits while the queue holds 8 or more, unless rw_hold holds the port. The
  // audit cannot end and free its buffer before its last missing row is taken, so under a hold
  // a missing row is taken at once and dropped if the queue is full.
  assign rec_ready = 1'b1;
  assign take_landing = landing_record && !rec_valid;
  assign miss_ready = miss_valid && !rec_valid && !landing_record && (port_held || fill < 5'd8);

  always_comb begin
    if (rec_valid) begin
      entry = '{kind: TYPE_COLUMN, track: 4'h0, set: rec_set, position: rec_column, count: rec_degree};
    end else if (landing_record) begin
      // The error count is zero for an uncorrectable codeword
      entry = '{kind: landed_uncorrectable ? TYPE_UNCORRECTABLE : TYPE_WEAK, track: landed_track,
                set: landed_set, position: {2'b00, landed_row}, count: {1'b0, landed_errors}};
    end else begin
      entry = '{kind: TYPE_MISSING, track: 4'h0, set: miss_set, position: {2'b00, miss_row}, count: 4'h0};
    end
  end

  // Record queue
  assign full = fill == 5'(DEPTH);
  assign push = (rec_valid || landing_record || miss_ready) && !full;
  assign drop = (rec_valid || landing_record || miss_ready) && full;
  assign q_valid = fill != 5'd0;
  assign pop = q_take && rw_phase;

  // Pointers and fill, each on its own change
  logic [2:0] pointer_clk;

  clock_gate u_write_ptr_gate (
    .clk        (clk),
    .enable     (push || in_datapath_reset),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk[0])
  );

  clock_gate u_read_ptr_gate (
    .clk        (clk),
    .enable     (pop || in_datapath_reset),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk[1])
  );

  clock_gate u_fill_gate (
    .clk        (clk),
    .enable     ((push != pop) || in_datapath_reset),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk[2])
  );

  always_ff @(posedge pointer_clk[0] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_ptr <= 4'd0;
    end else begin
      write_ptr <= write_ptr + 4'd1;
    end
  end

  always_ff @(posedge pointer_clk[1] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_ptr <= 4'd0;
    end else begin
      assert (!(pop && !q_valid));
      read_ptr <= read_ptr + 4'd1;
    end
  end

  always_ff @(posedge pointer_clk[2] or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      fill <= 5'd0;
    end else if (push) begin
      fill <= fill + 5'd1;
    end else begin
      fill <= fill - 5'd1;
    end
  end

  // Queue entries, four gates each: type and track, set, position, count
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_load;
    logic [3:0] entry_clk;

    assign entry_load = (push && (write_ptr == 4'(i))) || in_datapath_reset;

    for (genvar k = 0; k < 4; k++) begin : g_entry_gate
      clock_gate u_gate (
        .clk        (clk),
        .enable     (entry_load),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[k])
      );
    end

    always_ff @(posedge entry_clk[0] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        queue[i].kind <= 3'd0;
        queue[i].track <= 4'h0;
      end else begin
        queue[i].kind <= entry.kind;
        queue[i].track <= entry.track;
      end
    end

    always_ff @(posedge entry_clk[1] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        queue[i].set <= 8'h00;
      end else begin
        queue[i].set <= entry.set;
      end
    end

    always_ff @(posedge entry_clk[2] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        queue[i].position <= 8'h00;
      end else begin
        queue[i].position <= entry.position;
      end
    end

    always_ff @(posedge entry_clk[3] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        queue[i].count <= 4'h0;
      end else begin
        queue[i].count <= entry.count;
      end
    end
  end

  assign head = queue[read_ptr];
  assign q_record = {1'b0, head.kind, head.track, head.set, head.position, 4'h0, head.count};

  // Overflow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flag <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      record_dropped <= drop;
      if (drop) begin
        overflow_flag <= 1'b1;
      end else if (overflow_clear) begin
        overflow_flag <= 1'b0;
      end
    end
  end

endmodule
