// Core of Prehnite-RAW below the pad ring
module prehnite_core #(
  parameter int LANES = 8
) (
  input  logic       core_clk,
  input  logic       trk_clk,
  input  logic [7:0] trk_data,
  input  logic       trk_sof,
  input  logic       trk_valid,
  output logic       rw_clk,
  output logic [7:0] rw_data,
  output logic       rw_valid,
  input  logic       rw_hold,
  output logic       rw_overflow,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_irq,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode
);

  // Clocks and resets
  logic clk_core;
  logic clk_trk;
  logic clk_spi;
  logic clk_rw;
  logic rw_phase;
  logic core_rst_n;
  logic dp_rst_n;
  logic trk_rst_n;
  logic rw_rst_n;
  logic spi_rst_n;

  // Register file controls
  logic        track_enable;
  logic        soft_reset;
  logic [2:0]  weak_threshold;
  logic [23:0] idle_timeout;
  logic        spi_armed;
  logic        overflow_clear;

  // Track FIFO to C1 decoder
  logic       write_enable;
  logic       fifo_valid;
  logic       fifo_sof;
  logic [7:0] fifo_data;
  logic       fifo_overflow;

  // C1 decoder to writer
  logic       c1_valid;
  logic       c1_first;
  logic       c1_last;
  logic [7:0] c1_data;
  logic [3:0] c1_track;
  logic [7:0] c1_set;
  logic [5:0] c1_row;
  logic [2:0] c1_errors;
  logic       c1_uncorrectable;
  logic       drop_header;
  logic       drop_short;
  logic       drop_orphan;
  logic       stream_drop;

  // Writer to banks and log
  logic        wr_valid;
  logic [2:0]  wr_bank;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic        land_valid;
  logic [3:0]  land_track;
  logic [7:0]  land_set;
  logic [5:0]  land_row;
  logic [2:0]  land_errors;
  logic        land_uncorrectable;
  logic        drop_set;

  // Set hand-over to the audit
  logic         close_valid;
  logic         close_buffer;
  logic [7:0]   close_set;
  logic [31:0]  close_age;
  logic [63:0]  row_map0;
  logic [63:0]  row_map1;
  logic [255:0] row_track0;
  logic [255:0] row_track1;
  logic         audit_done;
  logic         audit_buffer;

  // Audit reader
  logic        c2_read_valid;
  logic [2:0]  c2_read_bank;
  logic [8:0]  c2_read_addr;
  logic        c2_data_valid;
  logic [63:0] c2_data;

  // Audit results to the log
  logic        rec_valid;
  logic [7:0]  rec_set;
  logic [7:0]  rec_column;
  logic [3:0]  rec_degree;
  logic        rec_ready;
  logic        miss_valid;
  logic [7:0]  miss_set;
  logic [5:0]  miss_row;
  logic        miss_ready;
  logic        flush_valid;
  logic [3:0]  flush_track;
  logic [15:0] flush_count;
  logic        flush_ready;

  // Audit status
  logic        audit_busy;
  logic [31:0] audit_cycles;
  logic [7:0]  last_set;
  logic [6:0]  last_rows;
  logic [7:0]  cols_corrected;
  logic [7:0]  cols_failed;
  logic [15:0] roots_total;

  // SPI bank port
  logic        spi_valid;
  logic        spi_write;
  logic [2:0]  spi_bank;
  logic [8:0]  spi_addr;
  logic [63:0] spi_wdata;
  logic        spi_ready;
  logic        spi_data_valid;
  logic [63:0] spi_data;

  // SPI log port
  logic        log_valid;
  logic        log_write;
  logic [7:0]  log_addr;
  logic [31:0] log_wdata;
  logic        log_ready;
  logic        log_rdata_valid;
  logic [31:0] log_rdata;
  logic        log_clearing;

  // SPI requests between SCLK and core
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        rsp_refused;
  logic [31:0] rsp_data;

  // Record queue to the rewrite port
  logic        q_valid;
  logic [31:0] q_record;
  logic        q_take;
  logic        overflow_flag;
  logic        record_dropped;
  logic        port_held;

  clock_reset u_clock_reset (
    .core_clk  (core_clk),
    .trk_clk   (trk_clk),
    .spi_sclk  (spi_sclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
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

  // Track input
  assign write_enable = track_enable && !soft_reset && !log_clearing;

  track_fifo u_track_fifo (
    .clk_trk     (clk_trk),
    .trk_rst_n   (trk_rst_n),
    .trk_data    (trk_data),
    .trk_sof     (trk_sof),
    .trk_valid   (trk_valid),
    .write_enable(write_enable),
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .out_valid   (fifo_valid),
    .out_sof     (fifo_sof),
    .out_data    (fifo_data),
    .overflow    (fifo_overflow)
  );

  // C1 path
  c1_decoder u_c1_decoder (
    .clk              (clk_core),
    .rst_n            (dp_rst_n),
    .scan_en          (scan_en),
    .in_valid         (fifo_valid),
    .in_sof           (fifo_sof),
    .in_data          (fifo_data),
    .out_valid        (c1_valid),
    .out_first        (c1_first),
    .out_last         (c1_last),
    .out_data         (c1_data),
    .out_track        (c1_track),
    .out_set          (c1_set),
    .out_row          (c1_row),
    .out_errors       (c1_errors),
    .out_uncorrectable(c1_uncorrectable),
    .drop_header      (drop_header),
    .drop_short       (drop_short),
    .drop_orphan      (drop_orphan)
  );

  assign stream_drop = drop_header || drop_short || drop_orphan;

  c1_writer u_c1_writer (
    .clk               (clk_core),
    .rst_n             (dp_rst_n),
    .scan_en           (scan_en),
    .in_valid          (c1_valid),
    .in_first          (c1_first),
    .in_last           (c1_last),
    .in_data           (c1_data),
    .in_track          (c1_track),
    .in_set            (c1_set),
    .in_row            (c1_row),
    .in_errors         (c1_errors),
    .in_uncorrectable  (c1_uncorrectable),
    .idle_timeout      (idle_timeout),
    .wr_valid          (wr_valid),
    .wr_bank           (wr_bank),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_ready          (wr_ready),
    .land_valid        (land_valid),
    .land_track        (land_track),
    .land_set          (land_set),
    .land_row          (land_row),
    .land_errors       (land_errors),
    .land_uncorrectable(land_uncorrectable),
    .close_valid       (close_valid),
    .close_buffer      (close_buffer),
    .close_set         (close_set),
    .close_age         (close_age),
    .row_map0          (row_map0),
    .row_map1          (row_map1),
    .row_track0        (row_track0),
    .row_track1        (row_track1),
    .audit_done        (audit_done),
    .audit_buffer      (audit_buffer),
    .drop_set          (drop_set)
  );

  // Banks
  bank_array u_bank_array (
    .clk           (clk_core),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .c2_valid      (c2_read_valid),
    .c2_bank       (c2_read_bank),
    .c2_addr       (c2_read_addr),
    .c2_data_valid (c2_data_valid),
    .c2_data       (c2_data),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .spi_valid     (spi_valid),
    .spi_write     (spi_write),
    .spi_bank      (spi_bank),
    .spi_addr      (spi_addr),
    .spi_wdata     (spi_wdata),
    .spi_ready     (spi_ready),
    .spi_data_valid(spi_data_valid),
    .spi_data      (spi_data)
  );

  // C2 audit
  c2_audit #(
    .LANES(LANES)
  ) u_c2_audit (
    .clk           (clk_core),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .close_valid   (close_valid),
    .close_buffer  (close_buffer),
    .close_set     (close_set),
    .close_age     (close_age),
    .row_map0      (row_map0),
    .row_map1      (row_map1),
    .row_track0    (row_track0),
    .row_track1    (row_track1),
    .rd_valid      (c2_read_valid),
    .rd_bank       (c2_read_bank),
    .rd_addr       (c2_read_addr),
    .rd_data_valid (c2_data_valid),
    .rd_data       (c2_data),
    .rec_valid     (rec_valid),
    .rec_set       (rec_set),
    .rec_column    (rec_column),
    .rec_degree    (rec_degree),
    .rec_ready     (rec_ready),
    .miss_valid    (miss_valid),
    .miss_set      (miss_set),
    .miss_row      (miss_row),
    .miss_ready    (miss_ready),
    .flush_valid   (flush_valid),
    .flush_track   (flush_track),
    .flush_count   (flush_count),
    .flush_ready   (flush_ready),
    .audit_done    (audit_done),
    .audit_buffer  (audit_buffer),
    .audit_busy    (audit_busy),
    .audit_cycles  (audit_cycles),
    .last_set      (last_set),
    .last_rows     (last_rows),
    .cols_corrected(cols_corrected),
    .cols_failed   (cols_failed),
    .roots_total   (roots_total)
  );

  // Margin log and record queue
  margin_log u_margin_log (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .dp_rst_n          (dp_rst_n),
    .scan_en           (scan_en),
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
    .port_held         (port_held),
    .overflow_clear    (overflow_clear),
    .overflow_flag     (overflow_flag),
    .record_dropped    (record_dropped)
  );

  // Rewrite port
  rewrite_port u_rewrite_port (
    .clk_rw       (clk_rw),
    .rw_rst_n     (rw_rst_n),
    .q_valid      (q_valid),
    .q_record     (q_record),
    .q_take       (q_take),
    .overflow_flag(overflow_flag),
    .rw_hold      (rw_hold),
    .hold         (port_held),
    .rw_data      (rw_data),
    .rw_valid     (rw_valid),
    .rw_overflow  (rw_overflow)
  );

  // SPI side and registers
  // The holding registers take rst_n itself rather than the core reset. SCLK
  // does not run in reset, so from an unknown start they are cleared only by
  // an edge on their reset net, and the core reset may start low.
  spi_port u_spi_port (
    .clk        (clk_spi),
    .rst_n      (rst_n),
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
    .scan_en        (scan_en),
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

endmodule
