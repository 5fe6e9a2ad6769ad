// Unit testbench of bank_array: read latency of every bank, and the request priorities
`timescale 1ns/1ps

module bank_array_tb;

  localparam real PERIOD = 8.695;
  localparam int LATENCY = 7;

  logic        clk;
  logic        rst_n;
  logic        c2_valid;
  logic [2:0]  c2_bank;
  logic [8:0]  c2_addr;
  logic        c2_data_valid;
  logic [63:0] c2_data;
  logic        wr_valid;
  logic [2:0]  wr_bank;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic        spi_valid;
  logic        spi_write;
  logic [2:0]  spi_bank;
  logic [8:0]  spi_addr;
  logic [63:0] spi_wdata;
  logic        spi_ready;
  logic        spi_data_valid;
  logic [63:0] spi_data;

  bank_array dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .c2_valid      (c2_valid),
    .c2_bank       (c2_bank),
    .c2_addr       (c2_addr),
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

  int errors;
  int cycle;

  task automatic fail(input string message);
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  initial begin
    clk = 0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  function automatic bit [63:0] pattern(input int bank, input int address);
    return {8'hA5, 5'd0, 3'(bank), 7'd0, 9'(address), 32'(bank * 7919 + address * 104729)};
  endfunction

  // Inputs change at the falling edge, outputs are sampled just before the rising edge
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic idle_requests();
    c2_valid = 0;
    wr_valid = 0;
    spi_valid = 0;
    spi_write = 0;
  endtask

  task automatic write_word(input int bank, input int address, input bit [63:0] data);
    int waited;
    wr_valid = 1;
    wr_bank = 3'(bank);
    wr_addr = 9'(address);
    wr_data = data;
    waited = 0;
    #(PERIOD / 2.0 - 0.1);
    while (wr_ready !== 1'b1 && waited < 16) begin
      next_cycle();
      #(PERIOD / 2.0 - 0.1);
      waited++;
    end
    if (wr_ready !== 1'b1)
      fail($sformatf("writer never granted on bank %0d", bank));
    next_cycle();
    wr_valid = 0;
  endtask

  // Cycles from the edge that takes the request to the edge that takes the data
  task automatic reader_latency(input int bank, input int address, output int latency);
    bit [63:0] expected;
    expected = pattern(bank, address);
    c2_valid = 1;
    c2_bank = 3'(bank);
    c2_addr = 9'(address);
    next_cycle();
    c2_valid = 0;
    latency = 0;
    while (latency < 20) begin
      #(PERIOD / 2.0 - 0.1);
      latency++;
      if (c2_data_valid === 1'b1)
        break;
      next_cycle();
    end
    if (c2_data_valid !== 1'b1)
      fail($sformatf("no reader data from bank %0d", bank));
    else if (c2_data !== expected)
      fail($sformatf("reader data 0x%016x from bank %0d, expected 0x%016x", c2_data, bank, expected));
    next_cycle();
  endtask

  task automatic spi_latency(input int bank, input int address, output int latency);
    bit [63:0] expected;
    int waited;
    expected = pattern(bank, address);
    spi_valid = 1;
    spi_write = 0;
    spi_bank = 3'(bank);
    spi_addr = 9'(address);
    waited = 0;
    #(PERIOD / 2.0 - 0.1);
    while (spi_ready !== 1'b1 && waited < 16) begin
      next_cycle();
      #(PERIOD / 2.0 - 0.1);
      waited++;
    end
    next_cycle();
    spi_valid = 0;
    latency = 0;
    while (latency < 20) begin
      #(PERIOD / 2.0 - 0.1);
      latency++;
      if (spi_data_valid === 1'b1)
        break;
      next_cycle();
    end
    if (spi_data_valid !== 1'b1)
      fail($sformatf("no SPI data from bank %0d", bank));
    else if (spi_data !== expected)
      fail($sformatf("SPI data 0x%016x from bank %0d, expected 0x%016x", spi_data, bank, expected));
    next_cycle();
  endtask

  initial begin
    int reader_cycles [8];
    int spi_cycles [8];
    bit [63:0] expected [$];
    int address;

    errors = 0;
    cycle = 0;
    rst_n = 0;
    idle_requests();
    wr_bank = 0;
    wr_addr = 0;
    wr_data = 0;
    c2_bank = 0;
    c2_addr = 0;
    spi_bank = 0;
    spi_addr = 0;
    spi_wdata = 0;
    repeat (4) next_cycle();
    rst_n = 1;
    repeat (4) next_cycle();

    // Contents through the writer
    for (int bank = 0; bank < 8; bank++)
      for (int a = 0; a < 4; a++)
        write_word(bank, 37 * a + bank, pattern(bank, 37 * a + bank));
    repeat (LATENCY + 2) next_cycle();

    // Latency of each bank, request to data
    for (int bank = 0; bank < 8; bank++) begin
      reader_latency(bank, 37 + bank, reader_cycles[bank]);
      repeat (LATENCY + 2) next_cycle();
      spi_latency(bank, 74 + bank, spi_cycles[bank]);
      repeat (LATENCY + 2) next_cycle();
      $display("bank %0d read latency: %0d cycles for the C2 reader, %0d cycles for SPI", bank,
               reader_cycles[bank], spi_cycles[bank]);
      if (reader_cycles[bank] != LATENCY || spi_cycles[bank] != LATENCY)
        fail($sformatf("bank %0d latency differs from %0d cycles", bank, LATENCY));
    end

    // Reader on the fixed schedule: one read every cycle, banks in rotation
    fork
      begin
        for (int i = 0; i < 32; i++) begin
          c2_valid = 1;
          c2_bank = 3'(i % 8);
          c2_addr = 9'(37 * ((i / 8) % 4) + i % 8);
          expected.push_back(pattern(i % 8, 37 * ((i / 8) % 4) + i % 8));
          next_cycle();
        end
        c2_valid = 0;
      end
      begin
        int received;
        received = 0;
        repeat (48) begin
          #(PERIOD / 2.0 - 0.1);
          if (c2_data_valid === 1'b1) begin
            if (expected.size() == 0)
              fail("reader data with no read outstanding");
            else if (c2_data !== expected.pop_front())
              fail($sformatf("reader word %0d in the stream differs", received));
            received++;
          end
          next_cycle();
        end
        if (received != 32)
          fail($sformatf("%0d of 32 streamed reads returned", received));
      end
    join

    // Writer and SPI on banks that share a write bus: the writer goes first
    wr_valid = 1;
    wr_bank = 3'd0;
    wr_addr = 9'd200;
    wr_data = pattern(0, 200);
    spi_valid = 1;
    spi_write = 1;
    spi_bank = 3'd2;
    spi_addr = 9'd200;
    spi_wdata = pattern(2, 200);
    #(PERIOD / 2.0 - 0.1);
    if (wr_ready !== 1'b1 || spi_ready !== 1'b0)
      fail("writer and SPI writes on one bus were not given to the writer alone");
    next_cycle();
    wr_valid = 0;
    #(PERIOD / 2.0 - 0.1);
    if (spi_ready !== 1'b1)
      fail("SPI write not granted once the bus was free");
    next_cycle();
    spi_valid = 0;
    spi_write = 0;

    // Reader, writer and SPI on one bank: the reader's slot first, then the writer
    c2_valid = 1;
    c2_bank = 3'd5;
    c2_addr = 9'd5;
    wr_valid = 1;
    wr_bank = 3'd5;
    wr_addr = 9'd201;
    wr_data = pattern(5, 201);
    spi_valid = 1;
    spi_write = 0;
    spi_bank = 3'd5;
    spi_addr = 9'd5;
    #(PERIOD / 2.0 - 0.1);
    if (wr_ready !== 1'b0 || spi_ready !== 1'b0)
      fail("writer or SPI granted in the reader's cycle on one bank");
    next_cycle();
    c2_valid = 0;
    #(PERIOD / 2.0 - 0.1);
    if (wr_ready !== 1'b1 || spi_ready !== 1'b0)
      fail("writer not granted ahead of SPI on a free bank");
    next_cycle();
    idle_requests();
    repeat (LATENCY + 2) next_cycle();

    // Both bus writes landed
    reader_latency(0, 200, reader_cycles[0]);
    reader_latency(2, 200, reader_cycles[2]);
    reader_latency(5, 201, reader_cycles[5]);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(100000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
