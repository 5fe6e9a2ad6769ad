// Bank array: the eight 512 x 64 banks, their crossbar and a read path of fixed length.
// Each cycle the C2 reader takes its bank, the writer takes its bank and write bus if the reader
// left them, and SPI takes what is left, all granted in the request cycle. A read passes the issue
// register, the pin register at the macro, the SRAM, the DOUT register, the return register at the
// spine end of the channel, the bank select register and the requester's register, so its data
// come out seven cycles after the request whatever the bank. Every data and address register
// stands behind clock gates of eight flops that open only when the stage before holds a valid
// access, so the data of a stage are defined only while its valid bit is set.
module bank_array (
  input  logic        clk,
  input  logic        rst_n,
  // Gates open in test mode. An instance that leaves the port open gets functional use.
  input  logic        scan_en = 1'b0,

  input  logic        c2_valid,
  input  logic [2:0]  c2_bank,
  input  logic [8:0]  c2_addr,
  output logic        c2_data_valid,
  output logic [63:0] c2_data,

  input  logic        wr_valid,
  input  logic [2:0]  wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic        wr_ready,

  input  logic        spi_valid,
  input  logic        spi_write,
  input  logic [2:0]  spi_bank,
  input  logic [8:0]  spi_addr,
  input  logic [63:0] spi_wdata,
  output logic        spi_ready,
  output logic        spi_data_valid,
  output logic [63:0] spi_data
);

  localparam int BANKS = 8;
  localparam int BUSES = 4;
  localparam int TAG_STAGES = 4;

  // Grants
  // Banks 0 and 2, 1 and 3, 4 and 6, 5 and 7 share a write bus, numbered {bank[2], bank[0]}.
  logic spi_bank_taken;
  logic spi_bus_taken;

  assign wr_ready = wr_valid && !(c2_valid && (c2_bank == wr_bank));

  assign spi_bank_taken = (c2_valid && (c2_bank == spi_bank)) || (wr_valid && (wr_bank == spi_bank));
  assign spi_bus_taken = spi_write && wr_ready && (wr_bank[2] == spi_bank[2]) && (wr_bank[0] == spi_bank[0]);
  assign spi_ready = spi_valid && !spi_bank_taken && !spi_bus_taken;

  // Gates open in reset
  logic in_reset;

  gate_reset_flag u_reset_flag (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_reset(in_reset)
  );

  // Write buses
  logic [63:0] bus_data [BUSES];

  for (genvar k = 0; k < BUSES; k++) begin : g_bus
    logic writer_on_bus;
    logic spi_on_bus;
    logic bus_load;
    logic [63:0] bus_next;

    assign writer_on_bus = wr_ready && ({wr_bank[2], wr_bank[0]} == k[1:0]);
    assign spi_on_bus = spi_ready && spi_write && ({spi_bank[2], spi_bank[0]} == k[1:0]);
    assign bus_load = writer_on_bus || spi_on_bus;
    assign bus_next = writer_on_bus ? wr_data : spi_wdata;

    for (genvar g = 0; g < 8; g++) begin : g_data
      logic gated_clk;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (bus_load || in_reset),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          bus_data[k][8*g +: 8] <= '0;
        end else begin
          bus_data[k][8*g +: 8] <= bus_next[8*g +: 8];
        end
      end
    end
  end

  // Banks
  // A bank's return register loads when a read tag for that bank reaches the last tag stage.
  logic [63:0]      return_data [BANKS];
  logic [BANKS-1:0] return_load;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int BUS = 2 * (b / 4) + (b % 2);

    logic        reader_hit;
    logic        writer_hit;
    logic        spi_hit;
    logic        issue_en;
    logic        issue_we;
    logic [8:0]  issue_addr;
    logic        pin_en;
    logic        pin_we;
    logic [8:0]  pin_addr;
    logic [63:0] pin_wdata;
    logic [63:0] ram_rdata;
    logic [63:0] dout_data;

    // Gates of this bank open in reset
    logic bank_in_reset;

    gate_reset_flag u_bank_reset_flag (
      .clk     (clk),
      .rst_n   (rst_n),
      .in_reset(bank_in_reset)
    );

    assign reader_hit = c2_valid && (c2_bank == b[2:0]);
    assign writer_hit = wr_ready && (wr_bank == b[2:0]);
    assign spi_hit = spi_ready && (spi_bank == b[2:0]);

    // Issue register
    logic issue_load;

    assign issue_load = reader_hit || writer_hit || spi_hit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_en <= 1'b0;
        issue_we <= 1'b0;
      end else begin
        issue_en <= issue_load;
        issue_we <= writer_hit || (spi_hit && spi_write);
      end
    end

    logic [8:0] issue_next;

    always_comb begin
      if (reader_hit) begin
        issue_next = c2_addr;
      end else if (writer_hit) begin
        issue_next = wr_addr;
      end else begin
        issue_next = spi_addr;
      end
    end

    // Nine address bits take two gates of five and four flops
    for (genvar g = 0; g < 2; g++) begin : g_issue_addr
      localparam int LOW = 5 * g;
      localparam int WIDTH = 5 - g;
      logic gated_clk;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (issue_load || bank_in_reset),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          issue_addr[LOW +: WIDTH] <= '0;
        end else begin
          issue_addr[LOW +: WIDTH] <= issue_next[LOW +: WIDTH];
        end
      end
    end

    // Pin register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_en <= 1'b0;
        pin_we <= 1'b0;
      end else begin
        pin_en <= issue_en;
        pin_we <= issue_we;
      end
    end

    for (genvar g = 0; g < 2; g++) begin : g_pin_addr
      localparam int LOW = 5 * g;
      localparam int WIDTH = 5 - g;
      logic gated_clk;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (issue_en || bank_in_reset),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          pin_addr[LOW +: WIDTH] <= '0;
        end else begin
          pin_addr[LOW +: WIDTH] <= issue_addr[LOW +: WIDTH];
        end
      end
    end

    for (genvar g = 0; g < 8; g++) begin : g_pin_wdata
      logic gated_clk;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (issue_we || bank_in_reset),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          pin_wdata[8*g +: 8] <= '0;
        end else begin
          pin_wdata[8*g +: 8] <= bus_data[BUS][8*g +: 8];
        end
      end
    end

    bank_ram u_ram (
      .clk   (clk),
      .en    (pin_en),
      .we    (pin_we),
      .addr  (pin_addr),
      .wdata (pin_wdata),
      .rdata (ram_rdata)
    );

    // DOUT and return registers
    // ram_read marks the cycle in which the SRAM's read data arrive at the DOUT register.
    logic ram_read;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_read <= 1'b0;
      end else begin
        ram_read <= pin_en && !pin_we;
      end
    end

    for (genvar g = 0; g < 8; g++) begin : g_dout
      logic dout_clk;
      logic return_clk;

      clock_gate u_dout_gate (
        .clk        (clk),
        .enable     (ram_read || bank_in_reset),
        .test_enable(scan_en),
        .gated_clk  (dout_clk)
      );

      always_ff @(posedge dout_clk or negedge rst_n) begin
        if (!rst_n) begin
          dout_data[8*g +: 8] <= '0;
        end else begin
          dout_data[8*g +: 8] <= ram_rdata[8*g +: 8];
        end
      end

      clock_gate u_return_gate (
        .clk        (clk),
        .enable     (return_load[b] || bank_in_reset),
        .test_enable(scan_en),
        .gated_clk  (return_clk)
      );

      always_ff @(posedge return_clk or negedge rst_n) begin
        if (!rst_n) begin
          return_data[b][8*g +: 8] <= '0;
        end else begin
          return_data[b][8*g +: 8] <= dout_data[8*g +: 8];
        end
      end
    end
  end

  // Read tags
  // A tag follows each granted read to the return stage, where it becomes a one-hot bank select.
  logic                  spi_read;
  logic [TAG_STAGES-1:0] reader_tag_valid;
  logic [TAG_STAGES-1:0] spi_tag_valid;
  logic [2:0]            reader_tag_bank [TAG_STAGES];
  logic [2:0]            spi_tag_bank [TAG_STAGES];
  logic [BANKS-1:0]      reader_select;
  logic [BANKS-1:0]      spi_select;
  logic [BANKS-1:0]      reader_return;
  logic [BANKS-1:0]      spi_return;
  logic                  reader_selected;
  logic                  spi_selected;

  assign spi_read = spi_ready && !spi_write;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      reader_return[b] = reader_tag_valid[TAG_STAGES-1] && (reader_tag_bank[TAG_STAGES-1] == b[2:0]);
      spi_return[b] = spi_tag_valid[TAG_STAGES-1] && (spi_tag_bank[TAG_STAGES-1] == b[2:0]);
    end
  end

  assign return_load = reader_return | spi_return;
  assign reader_selected = |reader_select;
  assign spi_selected = |spi_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_tag_valid <= '0;
      spi_tag_valid <= '0;
      for (int i = 0; i < TAG_STAGES; i++) begin
        reader_tag_bank[i] <= '0;
        spi_tag_bank[i] <= '0;
      end
      reader_select <= '0;
      spi_select <= '0;
    end else begin
      reader_tag_valid <= {reader_tag_valid[TAG_STAGES-2:0], c2_valid};
      spi_tag_valid <= {spi_tag_valid[TAG_STAGES-2:0], spi_read};
      reader_tag_bank[0] <= c2_bank;
      spi_tag_bank[0] <= spi_bank;
      for (int i = 1; i < TAG_STAGES; i++) begin
        reader_tag_bank[i] <= reader_tag_bank[i-1];
        spi_tag_bank[i] <= spi_tag_bank[i-1];
      end
      reader_select <= reader_return;
      spi_select <= spi_return;
    end
  end

  // Bank select
  logic [63:0] reader_picked;
  logic [63:0] spi_picked;

  always_comb begin
    reader_picked = '0;
    spi_picked = '0;
    for (int b = 0; b < BANKS; b++) begin
      reader_picked = reader_picked | (return_data[b] & {64{reader_select[b]}});
      spi_picked = spi_picked | (return_data[b] & {64{spi_select[b]}});
    end
  end

  logic        reader_select_valid;
  logic        spi_select_valid;
  logic [63:0] reader_select_data;
  logic [63:0] spi_select_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_select_valid <= 1'b0;
      spi_select_valid <= 1'b0;
      c2_data_valid <= 1'b0;
      spi_data_valid <= 1'b0;
    end else begin
      reader_select_valid <= reader_selected;
      spi_select_valid <= spi_selected;
      c2_data_valid <= reader_select_valid;
      spi_data_valid <= spi_select_valid;
    end
  end

  // Bank select and requester input registers
  for (genvar g = 0; g < 8; g++) begin : g_select
    logic reader_select_clk;
    logic spi_select_clk;
    logic c2_clk;
    logic spi_clk;

    clock_gate u_reader_select_gate (
      .clk        (clk),
      .enable     (reader_selected || in_reset),
      .test_enable(scan_en),
      .gated_clk  (reader_select_clk)
    );

    clock_gate u_spi_select_gate (
      .clk        (clk),
      .enable     (spi_selected || in_reset),
      .test_enable(scan_en),
      .gated_clk  (spi_select_clk)
    );

    clock_gate u_c2_gate (
      .clk        (clk),
      .enable     (reader_select_valid || in_reset),
      .test_enable(scan_en),
      .gated_clk  (c2_clk)
    );

    clock_gate u_spi_gate (
      .clk        (clk),
      .enable     (spi_select_valid || in_reset),
      .test_enable(scan_en),
      .gated_clk  (spi_clk)
    );

    always_ff @(posedge reader_select_clk or negedge rst_n) begin
      if (!rst_n) begin
        reader_select_data[8*g +: 8] <= '0;
      end else begin
        reader_select_data[8*g +: 8] <= reader_picked[8*g +: 8];
      end
    end

    always_ff @(posedge spi_select_clk or negedge rst_n) begin
      if (!rst_n) begin
        spi_select_data[8*g +: 8] <= '0;
      end else begin
        spi_select_data[8*g +: 8] <= spi_picked[8*g +: 8];
      end
    end

    always_ff @(posedge c2_clk or negedge rst_n) begin
      if (!rst_n) begin
        c2_data[8*g +: 8] <= '0;
      end else begin
        c2_data[8*g +: 8] <= reader_select_data[8*g +: 8];
      end
    end

    always_ff @(posedge spi_clk or negedge rst_n) begin
      if (!rst_n) begin
        spi_data[8*g +: 8] <= '0;
      end else begin
        spi_data[8*g +: 8] <= spi_select_data[8*g +: 8];
      end
    end
  end

endmodule
