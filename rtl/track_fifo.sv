// Track input FIFO from trk_clk into core_clk.
// Sixteen entries of {sof, byte} sit in trk_clk registers, and each side
// passes its Gray-coded pointer through synchronizers to the other. The write
// side takes bytes only while the synchronized write_enable is high, from the
// first trk_sof after it rose. The read side pops every entry as soon as it
// sees it, and a byte that finds the FIFO full is reported as a core pulse.
// The data bits of each entry are gated on a write into that entry, and the
// output byte on a pop.
module track_fifo (
  input  logic       clk_trk,
  input  logic       trk_rst_n,
  input  logic [7:0] trk_data,
  input  logic       trk_sof,
  input  logic       trk_valid,
  input  logic       write_enable,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       out_valid,
  output logic       out_sof,
  output logic [7:0] out_data,
  output logic       overflow
);

  localparam int DEPTH = 16;
  localparam int AW = 4;

  logic [8:0]  entry [DEPTH];

  logic        enable_core;
  logic        enable_trk;
  logic        taking;
  logic        accept;
  logic        full;
  logic        write;
  logic        overflow_toggle;
  logic [AW:0] write_binary;
  logic [AW:0] write_binary_next;
  logic [AW:0] write_gray;
  logic [AW:0] read_gray_trk;

  logic [AW:0] read_binary;
  logic [AW:0] read_binary_next;
  logic [AW:0] read_gray;
  logic [AW:0] write_gray_core;
  logic        empty;
  logic        overflow_seen;
  logic        overflow_core;
  logic        out_data_clk;

  // Write enable, registered in the core so that the synchronizer sees no glitch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_core <= 1'b0;
    end else begin
      enable_core <= write_enable;
    end
  end

  sync_cell u_enable_sync (
    .clk  (clk_trk),
    .rst_n(trk_rst_n),
    .d    (enable_core),
    .q    (enable_trk)
  );

  // Start at a codeword boundary
  // The pins go straight into the write decision and the entries, so each byte is stored on the
  // edge that samples it and the last one of a stream never waits for another trk_clk edge.
  assign accept = trk_valid && enable_trk && (taking || trk_sof);

  always_ff @(posedge clk_trk or negedge trk_rst_n) begin
    if (!trk_rst_n) begin
      taking <= 1'b0;
    end else if (!enable_trk) begin
      taking <= 1'b0;
    end else if (trk_valid && trk_sof) begin
      taking <= 1'b1;
    end
  end

  // Write pointer
  assign full = write_gray == {~read_gray_trk[AW:AW-1], read_gray_trk[AW-2:0]};
  assign write = accept && !full;
  assign write_binary_next = write_binary + (AW+1)'(write);

  always_ff @(posedge clk_trk or negedge trk_rst_n) begin
    if (!trk_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Gates open in reset
  logic write_in_reset;

  gate_reset_flag u_write_reset_flag (
    .clk     (clk_trk),
    .rst_n   (trk_rst_n),
    .in_reset(write_in_reset)
  );

  // Storage
  // The start flag keeps its enable on the free clock, as a ninth flop would
  // need a gate of its own.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_write;
    logic slot_clk;

    assign slot_write = write && (write_binary[AW-1:0] == AW'(i));

    clock_gate u_gate (
      .clk        (clk_trk),
      .enable     (slot_write || write_in_reset),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge trk_rst_n) begin
      if (!trk_rst_n) begin
        entry[i][7:0] <= 8'h00;
      end else begin
        entry[i][7:0] <= trk_data;
      end
    end

    always_ff @(posedge clk_trk or negedge trk_rst_n) begin
      if (!trk_rst_n) begin
        entry[i][8] <= 1'b0;
      end else if (slot_write) begin
        entry[i][8] <= trk_sof;
      end
    end
  end

  // Lost bytes
  always_ff @(posedge clk_trk or negedge trk_rst_n) begin
    if (!trk_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (accept && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // Pointer synchronizers
  for (genvar i = 0; i <= AW; i++) begin : g_pointer_sync
    sync_cell u_write_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_gray[i]),
      .q    (write_gray_core[i])
    );

    sync_cell u_read_sync (
      .clk  (clk_trk),
      .rst_n(trk_rst_n),
      .d    (read_gray[i]),
      .q    (read_gray_trk[i])
    );
  end

  // Read side
  assign empty = read_gray == write_gray_core;
  assign read_binary_next = read_binary + (AW+1)'(!empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
    end else begin
      out_valid <= !empty;
      if (!empty) begin
        out_sof <= entry[read_binary[AW-1:0]][8];
      end
    end
  end

  // Gates open in reset
  logic read_in_reset;

  gate_reset_flag u_read_reset_flag (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_reset(read_in_reset)
  );

  clock_gate u_out_data_gate (
    .clk        (clk),
    .enable     (!empty || read_in_reset),
    .test_enable(scan_en),
    .gated_clk  (out_data_clk)
  );

  always_ff @(posedge out_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'h00;
    end else begin
      out_data <= entry[read_binary[AW-1:0]][7:0];
    end
  end

  // Overflow pulse in the core
  sync_cell u_overflow_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (overflow_toggle),
    .q    (overflow_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_core;
    end
  end

  assign overflow = overflow_core ^ overflow_seen;

endmodule
