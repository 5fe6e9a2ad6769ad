// Register file and SPI access engine on core_clk.
// A request from the SCLK side is seen as a change of its synchronized
// toggle, and its address, data and direction are then captured from the
// holding registers, which stay still until the next frame. The access goes
// to a register, the log port or the bank port, and its answer is left in
// the response registers before the acknowledge toggle follows the request.
// The command, answer, bank data and configuration words and the drop
// counters are clocked only on a request, an access, a write or a drop.
module reg_file #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  logic        spi_cs_n,

  // SCLK side
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic        rsp_refused,
  output logic [31:0] rsp_data,

  // Configuration
  output logic        track_enable,
  output logic        soft_reset,
  output logic [2:0]  weak_threshold,
  output logic [23:0] idle_timeout,
  output logic        spi_armed,
  output logic        overflow_clear,
  output logic        spi_irq,

  // Bank port
  output logic        spi_valid,
  output logic        spi_write,
  output logic [2:0]  spi_bank,
  output logic [8:0]  spi_addr,
  output logic [63:0] spi_wdata,
  input  logic        spi_ready,
  input  logic        spi_data_valid,
  input  logic [63:0] spi_data,

  // Log port
  output logic        log_valid,
  output logic        log_write,
  output logic [7:0]  log_addr,
  output logic [31:0] log_wdata,
  input  logic        log_ready,
  input  logic        log_rdata_valid,
  input  logic [31:0] log_rdata,

  // Events
  input  logic        audit_done,
  input  logic        record_dropped,
  input  logic        stream_drop,
  input  logic        drop_set,
  input  logic        fifo_overflow,

  // Status
  input  logic        log_clearing,
  input  logic        audit_busy,
  input  logic [31:0] audit_cycles,
  input  logic [7:0]  last_set,
  input  logic [6:0]  last_rows,
  input  logic [7:0]  cols_corrected,
  input  logic [7:0]  cols_failed,
  input  logic [15:0] roots_total
);

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CONFIG = 4'h1;
  localparam logic [3:0] ADDR_CONTROL = 4'h2;
  localparam logic [3:0] ADDR_WEAK = 4'h3;
  localparam logic [3:0] ADDR_IDLE_TIMEOUT = 4'h4;
  localparam logic [3:0] ADDR_IRQ_STATUS = 4'h5;
  localparam logic [3:0] ADDR_IRQ_ENABLE = 4'h6;
  localparam logic [3:0] ADDR_STATUS = 4'h7;
  localparam logic [3:0] ADDR_AUDIT_CYCLES = 4'h8;
  localparam logic [3:0] ADDR_LAST_SET = 4'h9;
  localparam logic [3:0] ADDR_C2_COLUMNS = 4'hA;
  localparam logic [3:0] ADDR_DROPS = 4'hB;
  localparam logic [3:0] ADDR_OVERFLOW = 4'hC;

  localparam logic [31:0] CHIP_ID = 32'h50520001;
  localparam logic [7:0] BANK_LATENCY = 8'd7;
  localparam logic [15:0] COUNT_LIMIT = 16'hffff;
  localparam logic [2:0] WEAK_RESET = 3'd4;
  localparam logic [23:0] IDLE_TIMEOUT_RESET = 24'h010000;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    WAIT_DATA
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        request_taken;
  logic        cs_n_seen;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;

  logic        in_registers;
  logic        in_log;
  logic        in_bank;
  logic        refused;
  logic        done;
  logic        register_write;
  logic        drops_read;
  logic [31:0] answer;
  logic [31:0] register_value;

  logic [31:0] bank_data;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic        write_refused;
  logic [15:0] stream_drops;
  logic [15:0] set_drops;

  // Gates open in reset
  logic in_reset;

  gate_reset_flag u_reset_flag (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_reset(in_reset)
  );

  // Request synchronizer
  sync_cell u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_toggle),
    .q    (request_seen)
  );

  // SCLK side release
  // The SCLK side stays in reset after a chip reset until spi_cs_n has been
  // seen high, so a frame that was running when the reset ended is ignored.
  sync_cell u_cs_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_cs_n),
    .q    (cs_n_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_armed <= 1'b0;
    end else if (cs_n_seen) begin
      spi_armed <= 1'b1;
    end
  end

  // Access decode
  assign in_registers = command_addr[15:8] == 8'h00;
  assign in_log = command_addr[15:8] == 8'h01;
  assign in_bank = command_addr[15:13] == 3'b001;
  assign refused = (in_log || in_bank) && (!dp_rst_n || (in_log && log_clearing));

  assign log_valid = state == ACCESS && in_log && !refused;
  assign log_write = command_write;
  assign log_addr = command_addr[7:0];
  assign log_wdata = command_wdata;

  // A write to half 0 only fills the bank data register
  assign spi_valid = state == ACCESS && in_bank && !refused && !(command_write && !command_addr[0]);
  assign spi_write = command_write;
  assign spi_bank = command_addr[12:10];
  assign spi_addr = command_addr[9:1];
  assign spi_wdata = {command_wdata, bank_data};

  always_comb begin
    done = 1'b0;
    answer = 32'h00000000;
    if (state == ACCESS) begin
      if (log_valid) begin
        done = log_ready && command_write;
      end else if (spi_valid) begin
        done = spi_ready && command_write;
      end else begin
        done = 1'b1;
        if (in_registers) begin
          answer = register_value;
        end
      end
    end else if (state == WAIT_DATA) begin
      done = log_rdata_valid || spi_data_valid;
      if (in_log) begin
        answer = log_rdata;
      end else if (command_addr[0]) begin
        answer = spi_data[63:32];
      end else begin
        answer = spi_data[31:0];
      end
    end
  end

  assign register_write = state == ACCESS && in_registers && command_write;
  assign drops_read = state == ACCESS && in_registers && !command_write && command_addr[7:0] == {4'h0, ADDR_DROPS};

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_taken <= 1'b0;
      command_write <= 1'b0;
      ack_toggle <= 1'b0;
      rsp_refused <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen != request_taken) begin
            state <= ACCESS;
            request_taken <= request_seen;
            command_write <= req_write;
          end
        end
        ACCESS: begin
          if (done) begin
            state <= IDLE;
          end else if ((log_valid && log_ready) || (spi_valid && spi_ready)) begin
            state <= WAIT_DATA;
          end
        end
        default: begin
          if (done) begin
            state <= IDLE;
          end
        end
      endcase

      if (done) begin
        ack_toggle <= request_taken;
        rsp_refused <= refused;
      end
    end
  end

  // Command words
  logic       command_load;
  logic [5:0] command_clk;

  assign command_load = (state == IDLE && request_seen != request_taken) || in_reset;

  for (genvar k = 0; k < 6; k++) begin : g_command_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (command_load),
      .test_enable(scan_en),
      .gated_clk  (command_clk[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_command_addr
    always_ff @(posedge command_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        command_addr[8*k +: 8] <= 8'h00;
      end else begin
        command_addr[8*k +: 8] <= req_addr[8*k +: 8];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_command_wdata
    always_ff @(posedge command_clk[k + 2] or negedge rst_n) begin
      if (!rst_n) begin
        command_wdata[8*k +: 8] <= 8'h00;
      end else begin
        command_wdata[8*k +: 8] <= req_wdata[8*k +: 8];
      end
    end
  end

  // Answer
  // The gate opens for the whole access state and for returning read data. The answer still
  // loads only when the access is done, since done waits on the log and bank handshakes.
  logic       answer_load;
  logic [3:0] answer_clk;

  assign answer_load = state == ACCESS || log_rdata_valid || spi_data_valid || in_reset;

  for (genvar k = 0; k < 4; k++) begin : g_rsp_data
    clock_gate u_gate (
      .clk        (clk),
      .enable     (answer_load),
      .test_enable(scan_en),
      .gated_clk  (answer_clk[k])
    );

    always_ff @(posedge answer_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        rsp_data[8*k +: 8] <= 8'h00;
      end else if (done) begin
        rsp_data[8*k +: 8] <= answer[8*k +: 8];
      end
    end
  end

  // Register read
  always_comb begin
    register_value = 32'h00000000;
    if (command_addr[7:4] == 4'h0) begin
      case (command_addr[3:0])
        ADDR_ID: register_value = CHIP_ID;
        ADDR_CONFIG: register_value = {16'h0000, BANK_LATENCY, 8'(LANES)};
        ADDR_CONTROL: register_value = {30'h00000000, soft_reset, track_enable};
        ADDR_WEAK: register_value = {29'h00000000, weak_threshold};
        ADDR_IDLE_TIMEOUT: register_value = {8'h00, idle_timeout};
        ADDR_IRQ_STATUS: register_value = {27'h0000000, irq_status};
        ADDR_IRQ_ENABLE: register_value = {27'h0000000, irq_enable};
        ADDR_STATUS: register_value = {28'h0000000, write_refused, audit_busy, !dp_rst_n, log_clearing};
        ADDR_AUDIT_CYCLES: register_value = audit_cycles;
        ADDR_LAST_SET: register_value = {17'h00000, last_rows, last_set};
        ADDR_C2_COLUMNS: register_value = {roots_total, cols_failed, cols_corrected};
        ADDR_DROPS: register_value = {set_drops, stream_drops};
        default: register_value = 32'h00000000;
      endcase
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable <= 1'b1;
      soft_reset <= 1'b0;
      overflow_clear <= 1'b0;
    end else begin
      overflow_clear <= register_write && command_addr[7:0] == {4'h0, ADDR_OVERFLOW};
      if (register_write && command_addr[7:0] == {4'h0, ADDR_CONTROL}) begin
        track_enable <= command_wdata[0];
        soft_reset <= command_wdata[1];
      end
    end
  end

  logic       weak_load;
  logic       weak_clk;
  logic       timeout_load;
  logic [2:0] timeout_clk;
  logic       irq_enable_load;
  logic       irq_enable_clk;

  assign weak_load = (register_write && command_addr[7:0] == {4'h0, ADDR_WEAK}) || in_reset;
  assign timeout_load = (register_write && command_addr[7:0] == {4'h0, ADDR_IDLE_TIMEOUT}) || in_reset;
  assign irq_enable_load = (register_write && command_addr[7:0] == {4'h0, ADDR_IRQ_ENABLE}) || in_reset;

  clock_gate u_weak_gate (
    .clk        (clk),
    .enable     (weak_load),
    .test_enable(scan_en),
    .gated_clk  (weak_clk)
  );

  always_ff @(posedge weak_clk or negedge rst_n) begin
    if (!rst_n) begin
      weak_threshold <= WEAK_RESET;
    end else begin
      weak_threshold <= command_wdata[2:0];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_idle_timeout
    clock_gate u_gate (
      .clk        (clk),
      .enable     (timeout_load),
      .test_enable(scan_en),
      .gated_clk  (timeout_clk[k])
    );

    always_ff @(posedge timeout_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        idle_timeout[8*k +: 8] <= IDLE_TIMEOUT_RESET[8*k +: 8];
      end else begin
        idle_timeout[8*k +: 8] <= command_wdata[8*k +: 8];
      end
    end
  end

  clock_gate u_irq_enable_gate (
    .clk        (clk),
    .enable     (irq_enable_load),
    .test_enable(scan_en),
    .gated_clk  (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 5'h00;
    end else begin
      irq_enable <= command_wdata[4:0];
    end
  end

  // Bank data, the low half of a bank write
  logic       bank_data_load;
  logic [3:0] bank_data_clk;

  assign bank_data_load = (state == ACCESS && in_bank && !refused && command_write && !command_addr[0]) || in_reset;

  for (genvar k = 0; k < 4; k++) begin : g_bank_data
    clock_gate u_gate (
      .clk        (clk),
      .enable     (bank_data_load),
      .test_enable(scan_en),
      .gated_clk  (bank_data_clk[k])
    );

    always_ff @(posedge bank_data_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        bank_data[8*k +: 8] <= 8'h00;
      end else begin
        bank_data[8*k +: 8] <= command_wdata[8*k +: 8];
      end
    end
  end

  // Interrupt and status bits
  // An event in the cycle of a clearing write stays set, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'h00;
      write_refused <= 1'b0;
      spi_irq <= 1'b0;
    end else begin
      if (register_write && command_addr[7:0] == {4'h0, ADDR_IRQ_STATUS}) begin
        irq_status <= (irq_status & ~command_wdata[4:0]) | {fifo_overflow, drop_set, stream_drop, record_dropped, audit_done};
      end else begin
        irq_status <= irq_status | {fifo_overflow, drop_set, stream_drop, record_dropped, audit_done};
      end

      if (done && refused && command_write) begin
        write_refused <= 1'b1;
      end else if (register_write && command_addr[7:0] == {4'h0, ADDR_STATUS} && command_wdata[3]) begin
        write_refused <= 1'b0;
      end

      spi_irq <= |(irq_status & irq_enable);
    end
  end

  // Drop counters, saturating and cleared on read
  // A drop in the cycle of the read counts toward the next read.
  logic [15:0] stream_drops_next;
  logic [15:0] set_drops_next;
  logic [1:0]  stream_drops_clk;
  logic [1:0]  set_drops_clk;

  always_comb begin
    if (drops_read) begin
      stream_drops_next = {15'h0000, stream_drop};
      set_drops_next = {15'h0000, drop_set};
    end else begin
      stream_drops_next = (stream_drops == COUNT_LIMIT) ? stream_drops : stream_drops + 16'd1;
      set_drops_next = (set_drops == COUNT_LIMIT) ? set_drops : set_drops + 16'd1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_drops
    clock_gate u_stream_gate (
      .clk        (clk),
      .enable     (drops_read || stream_drop || in_reset),
      .test_enable(scan_en),
      .gated_clk  (stream_drops_clk[k])
    );

    clock_gate u_set_gate (
      .clk        (clk),
      .enable     (drops_read || drop_set || in_reset),
      .test_enable(scan_en),
      .gated_clk  (set_drops_clk[k])
    );

    always_ff @(posedge stream_drops_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        stream_drops[8*k +: 8] <= 8'h00;
      end else begin
        stream_drops[8*k +: 8] <= stream_drops_next[8*k +: 8];
      end
    end

    always_ff @(posedge set_drops_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        set_drops[8*k +: 8] <= 8'h00;
      end else begin
        set_drops[8*k +: 8] <= set_drops_next[8*k +: 8];
      end
    end
  end

endmodule
