// Rewrite record serializer on the divided clock.
// A record is taken from the head of the queue when the port is idle or
// sends the last byte of the previous one, and its four bytes leave on
// rw_data, byte 0 first, one per clk_rw period. No new record starts while
// the synchronized rw_hold is high, but a record that has started completes.
// The synchronized hold also goes to the record queue.
module rewrite_port (
  input  logic        clk_rw,
  input  logic        rw_rst_n,
  input  logic        q_valid,
  input  logic [31:0] q_record,
  output logic        q_take,
  input  logic        overflow_flag,
  input  logic        rw_hold,
  output logic        hold,
  output logic [7:0]  rw_data,
  output logic        rw_valid,
  output logic        rw_overflow
);

  logic        last_byte;
  logic        start;
  logic [1:0]  byte_count;
  logic [23:0] tail;
  logic [7:0]  next_byte;

  // The two synchronizer stages feed the start decision directly, so a record
  // can still start at most 2.75 periods after rw_hold rises, as seen at rw_clk.
  sync_cell u_hold_sync (
    .clk  (clk_rw),
    .rst_n(rw_rst_n),
    .d    (rw_hold),
    .q    (hold)
  );

  assign last_byte = byte_count == 2'd3;
  assign start = q_valid && !hold && (!rw_valid || last_byte);

  always_comb begin
    case (byte_count)
      2'd0: next_byte = tail[23:16];
      2'd1: next_byte = tail[15:8];
      default: next_byte = tail[7:0];
    endcase
  end

  // Serializer
  always_ff @(posedge clk_rw or negedge rw_rst_n) begin
    if (!rw_rst_n) begin
      rw_valid <= 1'b0;
      rw_data <= 8'h00;
      byte_count <= 2'd0;
      tail <= 24'h000000;
      q_take <= 1'b0;
    end else begin
      q_take <= start;
      if (start) begin
        rw_valid <= 1'b1;
        rw_data <= q_record[31:24];
        byte_count <= 2'd0;
        tail <= q_record[23:0];
      end else if (rw_valid && !last_byte) begin
        rw_data <= next_byte;
        byte_count <= byte_count + 2'd1;
      end else begin
        rw_valid <= 1'b0;
      end
    end
  end

  // Overflow flag, launched with the data
  always_ff @(posedge clk_rw or negedge rw_rst_n) begin
    if (!rw_rst_n) begin
      rw_overflow <= 1'b0;
    end else begin
      rw_overflow <= overflow_flag;
    end
  end

endmodule
