// SPI slave on the SCLK side, mode 0, most significant bit first.
// A bit counter and one shift register decode the frame. A read sends its
// request into the core after the last address bit and loads the status and
// data on edge 30, once the acknowledge toggle has come back through the
// synchronizer. A write loads its address, data and request toggle into the
// holding registers on its last bit, so the end of the frame cannot lose it.
module spi_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        rsp_refused,
  input  logic [31:0] rsp_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  // Edges seen before the current one, so edge n has bit_count = n - 1
  localparam logic [5:0] LAST_COMMAND_BIT = 6'd7;
  localparam logic [5:0] LAST_ADDRESS_BIT = 6'd23;
  localparam logic [5:0] ANSWER_EDGE = 6'd29;
  localparam logic [5:0] LAST_DATA_BIT = 6'd55;

  logic [5:0]  bit_count;
  logic [46:0] shift;
  logic        frame_read;
  logic        frame_write;
  logic        answering;
  logic        ack_seen;
  logic        answer_ready;
  logic        read_request;
  logic        write_request;
  logic        load_answer;
  logic [7:0]  status;
  logic [31:0] answer;
  logic [46:0] shift_next;

  sync_cell u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ack_toggle),
    .q    (ack_seen)
  );

  assign read_request = frame_read && bit_count == LAST_ADDRESS_BIT;
  assign write_request = frame_write && bit_count == LAST_DATA_BIT;
  assign load_answer = frame_read && bit_count == ANSWER_EDGE;
  assign answering = frame_read && bit_count > ANSWER_EDGE;

  // An answer that has not come back by edge 30 reads as refused, with zero data
  assign answer_ready = ack_seen == req_toggle;
  assign status = {7'b0000000, rsp_refused || !answer_ready};
  assign answer = answer_ready ? rsp_data : 32'h00000000;

  // Shift register
  // Ones fill it behind the answer, so MISO stays high after the last data bit
  always_comb begin
    if (load_answer) begin
      shift_next = {status[6:0], answer, 8'hff};
    end else begin
      shift_next = {shift[45:0], spi_mosi || answering};
    end
  end

  // Frame decode
  always_ff @(posedge clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count <= 6'd0;
      shift <= '0;
      frame_read <= 1'b0;
      frame_write <= 1'b0;
      spi_miso <= 1'b1;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      shift <= shift_next;

      if (bit_count == LAST_COMMAND_BIT) begin
        frame_write <= {shift[6:0], spi_mosi} == COMMAND_WRITE;
        frame_read <= {shift[6:0], spi_mosi} == COMMAND_READ;
      end

      if (load_answer) begin
        spi_miso <= status[7];
      end else if (answering) begin
        spi_miso <= shift[46];
      end else begin
        spi_miso <= 1'b1;
      end
    end
  end

  // Holding registers
  // Only the chip reset clears them, since spi_cs_n may rise half a period
  // after the last bit of a write, before the core has taken it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 16'h0000;
      req_wdata <= 32'h00000000;
    end else begin
      if (read_request) begin
        req_toggle <= !req_toggle;
        req_write <= 1'b0;
        req_addr <= {shift[14:0], spi_mosi};
      end else if (write_request) begin
        req_toggle <= !req_toggle;
        req_write <= 1'b1;
        {req_addr, req_wdata} <= {shift[46:0], spi_mosi};
      end
    end
  end

endmodule
