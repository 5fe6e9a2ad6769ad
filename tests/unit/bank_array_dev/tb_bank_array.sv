// Unit test of bank_array: grants, write buses, data and the seven-cycle read latency per bank
`timescale 1ns / 1ps

module tb_bank_array;

  localparam int CYCLES = 40000;
  localparam int LATENCY = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        c2_valid = 1'b0;
  logic [2:0]  c2_bank = '0;
  logic [8:0]  c2_addr = '0;
  logic        c2_data_valid;
  logic [63:0] c2_data;
  logic        wr_valid = 1'b0;
  logic [2:0]  wr_bank = '0;
  logic [8:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        wr_ready;
  logic        spi_valid = 1'b0;
  logic        spi_write = 1'b0;
  logic [2:0]  spi_bank = '0;
  logic [8:0]  spi_addr = '0;
  logic [63:0] spi_wdata = '0;
  logic        spi_ready;
  logic        spi_data_valid;
  logic [63:0] spi_data;

  bank_array dut (.*);

  always #4.3475 clk = !clk;

  // Reference memory
  logic [63:0] memory [8][512];
  bit          written [8][512];

  // Expected read returns, indexed by the cycle they are due in
  typedef struct {
    int          due;
    bit          known;
    logic [63:0] data;
    int          bank;
  } read_t;

  read_t reader_expect[$];
  read_t spi_expect[$];

  int cycle = 0;
  int errors = 0;
  int reader_reads = 0;
  int spi_reads = 0;
  int writer_writes = 0;
  int spi_writes = 0;
  int reads_per_bank [8];
  int writer_waits = 0;
  int case_three_on_bank = 0;
  int case_bus_refused = 0;
  int case_bus_free = 0;
  int case_spi_read_beside = 0;

  function automatic bit same_bus(logic [2:0] a, logic [2:0] b);
    return (a[2] == b[2]) && (a[0] == b[0]);
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Stimulus and checks
  // Inputs change on the falling edge; grants are checked just before the rising edge, where the
  // model also takes the granted accesses.
  bit writer_holding = 0;
  int directed = 0;

  task automatic drive_random();
    int pick;
    c2_valid = ($urandom_range(0, 99) < 60);
    c2_bank = 3'($urandom);
    c2_addr = 9'($urandom_range(0, 63));

    if (!writer_holding) begin
      wr_valid = ($urandom_range(0, 99) < 45);
      wr_bank = 3'($urandom);
      wr_addr = 9'($urandom_range(0, 63));
      wr_data = {$urandom, $urandom};
    end

    spi_valid = ($urandom_range(0, 99) < 50);
    spi_write = ($urandom_range(0, 99) < 50);
    spi_bank = 3'($urandom);
    spi_addr = 9'($urandom_range(0, 63));
    spi_wdata = {$urandom, $urandom};

    // Steer some cycles onto the meeting cases
    pick = $urandom_range(0, 19);
    if (pick == 0 && c2_valid) begin
      wr_valid = 1'b1;
      wr_bank = c2_bank;
      spi_valid = 1'b1;
      spi_bank = c2_bank;
      writer_holding = 1'b0;
    end else if (pick == 1 && wr_valid) begin
      spi_valid = 1'b1;
      spi_write = 1'b1;
      spi_bank = wr_bank ^ 3'b010;
    end else if (pick == 2 && wr_valid) begin
      c2_valid = 1'b1;
      c2_bank = wr_bank;
      spi_valid = 1'b1;
      spi_write = 1'b1;
      spi_bank = wr_bank ^ 3'b010;
    end else if (pick == 3 && wr_valid) begin
      spi_valid = 1'b1;
      spi_write = 1'b0;
      spi_bank = wr_bank ^ 3'b010;
    end
  endtask

  task automatic check_and_take();
    bit          expect_wr_ready;
    bit          expect_spi_ready;
    read_t       entry;

    expect_wr_ready = wr_valid && !(c2_valid && c2_bank == wr_bank);
    expect_spi_ready = spi_valid
                       && !(c2_valid && c2_bank == spi_bank)
                       && !(expect_wr_ready && wr_bank == spi_bank)
                       && !(spi_write && expect_wr_ready && same_bus(wr_bank, spi_bank));
    if (wr_ready !== expect_wr_ready) begin
      fail($sformatf("wr_ready %b, expected %b", wr_ready, expect_wr_ready));
    end
    if (spi_ready !== expect_spi_ready) begin
      fail($sformatf("spi_ready %b, expected %b", spi_ready, expect_spi_ready));
    end

    // Independent check of the write buses
    if (wr_ready && spi_ready && spi_write && same_bus(wr_bank, spi_bank)) begin
      fail("two writes on one write bus");
    end
    if (c2_valid && ((wr_ready && wr_bank == c2_bank) || (spi_ready && spi_bank == c2_bank))) begin
      fail("reader's bank granted to another requester");
    end

    // Coverage of the meeting cases
    if (c2_valid && wr_valid && spi_valid && c2_bank == wr_bank && c2_bank == spi_bank) begin
      case_three_on_bank++;
    end
    if (wr_ready && spi_valid && spi_write && spi_bank != wr_bank && same_bus(wr_bank, spi_bank)
        && !(c2_valid && c2_bank == spi_bank)) begin
      case_bus_refused++;
    end
    if (wr_valid && !wr_ready && spi_ready && spi_write && spi_bank != wr_bank && same_bus(wr_bank, spi_bank)) begin
      case_bus_free++;
    end
    if (wr_ready && spi_ready && !spi_write && same_bus(wr_bank, spi_bank)) begin
      case_spi_read_beside++;
    end
    if (wr_valid && !wr_ready) begin
      writer_waits++;
    end

    // Reads see every write granted in an earlier cycle
    if (c2_valid) begin
      entry.due = cycle + LATENCY;
      entry.known = written[c2_bank][c2_addr];
      entry.data = memory[c2_bank][c2_addr];
      entry.bank = c2_bank;
      reader_expect.push_back(entry);
      reader_reads++;
      reads_per_bank[c2_bank]++;
    end
    if (spi_ready && !spi_write) begin
      entry.due = cycle + LATENCY;
      entry.known = written[spi_bank][spi_addr];
      entry.data = memory[spi_bank][spi_addr];
      entry.bank = spi_bank;
      spi_expect.push_back(entry);
      spi_reads++;
    end

    if (wr_ready) begin
      memory[wr_bank][wr_addr] = wr_data;
      written[wr_bank][wr_addr] = 1'b1;
      writer_writes++;
    end
    if (spi_ready && spi_write) begin
      memory[spi_bank][spi_addr] = spi_wdata;
      written[spi_bank][spi_addr] = 1'b1;
      spi_writes++;
    end

    // The writer keeps its request until it is granted, as c1_writer does
    writer_holding = wr_valid && !wr_ready;
  endtask

  task automatic check_returns();
    read_t entry;
    bit    reader_due;
    bit    spi_due;

    reader_due = (reader_expect.size() > 0) && (reader_expect[0].due == cycle);
    spi_due = (spi_expect.size() > 0) && (spi_expect[0].due == cycle);
    if (c2_data_valid !== reader_due) begin
      fail($sformatf("c2_data_valid %b, expected %b", c2_data_valid, reader_due));
    end
    if (spi_data_valid !== spi_due) begin
      fail($sformatf("spi_data_valid %b, expected %b", spi_data_valid, spi_due));
    end
    if (reader_due) begin
      entry = reader_expect.pop_front();
      if (entry.known && c2_data !== entry.data) begin
        fail($sformatf("reader data %h from bank %0d, expected %h", c2_data, entry.bank, entry.data));
      end
    end
    if (spi_due) begin
      entry = spi_expect.pop_front();
      if (entry.known && spi_data !== entry.data) begin
        fail($sformatf("SPI data %h from bank %0d, expected %h", spi_data, entry.bank, entry.data));
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // No X on any output after reset
    @(negedge clk);
    if ($isunknown({c2_data_valid, spi_data_valid, wr_ready, spi_ready, c2_data, spi_data})) begin
      fail("unknown output after reset");
    end

    // Fill the low words of every bank through the writer, then run random traffic
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 64; a++) begin
        @(negedge clk);
        check_returns();
        c2_valid = 1'b0;
        spi_valid = 1'b0;
        wr_valid = 1'b1;
        wr_bank = 3'(b);
        wr_addr = 9'(a);
        wr_data = {$urandom, $urandom};
        #1;
        check_and_take();
        cycle++;
      end
    end

    for (int i = 0; i < CYCLES; i++) begin
      @(negedge clk);
      check_returns();
      drive_random();
      #1;
      check_and_take();
      cycle++;
    end

    @(negedge clk);
    c2_valid = 1'b0;
    wr_valid = 1'b0;
    spi_valid = 1'b0;
    for (int i = 0; i < LATENCY + 2; i++) begin
      check_returns();
      cycle++;
      @(negedge clk);
    end

    // Macro contents through the fixed hierarchy names
    for (int a = 0; a < 64; a++) begin
      if (dut.g_bank[0].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== memory[0][a]) fail("bank 0 macro contents");
      if (dut.g_bank[1].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== memory[1][a]) fail("bank 1 macro contents");
      if (dut.g_bank[2].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== memory[2][a]) fail("bank 2 macro contents");
      if (dut.g_bank[3].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== memory[3][a]) fail("bank 3 macro contents");
      if (dut.g_bank[4].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== memory[4][a]) fail("bank 4 macro contents");
      if (dut.g_bank[5].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== memory[5][a]) fail("bank 5 macro contents");
      if (dut.g_bank[6].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== memory[6][a]) fail("bank 6 macro contents");
      if (dut.g_bank[7].u_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[a] !== memory[7][a]) fail("bank 7 macro contents");
    end

    if (reader_expect.size() != 0 || spi_expect.size() != 0) begin
      fail("reads still outstanding");
    end
    for (int b = 0; b < 8; b++) begin
      if (reads_per_bank[b] == 0) fail($sformatf("no reader read on bank %0d", b));
    end
    if (case_three_on_bank == 0) fail("reader, writer and SPI never met on one bank");
    if (case_bus_refused == 0) fail("SPI write never refused by the writer on its bus");
    if (case_bus_free == 0) fail("SPI write never granted beside a blocked writer");
    if (case_spi_read_beside == 0) fail("SPI read never granted beside a writer on its bus");

    $display("reads: reader %0d, SPI %0d; writes: writer %0d, SPI %0d; writer waits %0d",
             reader_reads, spi_reads, writer_writes, spi_writes, writer_waits);
    $display("meeting cases: three on a bank %0d, bus refused %0d, bus free %0d, read beside %0d",
             case_three_on_bank, case_bus_refused, case_bus_free, case_spi_read_beside);
    $display("read latency %0d cycles on every bank (per bank reads: %0d %0d %0d %0d %0d %0d %0d %0d)",
             LATENCY, reads_per_bank[0], reads_per_bank[1], reads_per_bank[2], reads_per_bank[3],
             reads_per_bank[4], reads_per_bank[5], reads_per_bank[6], reads_per_bank[7]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
