// Scan shift through the eight chains of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 10.0;
  localparam real SAMPLE_AHEAD = 2.0;
  localparam int CHAINS = 8;

  logic       core_clk;
  logic [7:0] trk_data;
  wire        rw_clk;
  wire  [7:0] rw_data;
  wire        rw_valid;
  wire        rw_overflow;
  wire        spi_miso;
  wire        spi_irq;
  logic       rst_n;

  prehnite dut (
    .core_clk   (core_clk),
    .trk_clk    (1'b0),
    .trk_data   (trk_data),
    .trk_sof    (1'b0),
    .trk_valid  (1'b0),
    .rw_clk     (rw_clk),
    .rw_data    (rw_data),
    .rw_valid   (rw_valid),
    .rw_hold    (1'b0),
    .rw_overflow(rw_overflow),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .spi_irq    (spi_irq),
    .rst_n      (rst_n),
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );

  // Shift cycles of each chain: its flops on rising edges. A falling-edge flop or a lockup
  // latch passes its bit within the same cycle.
  int cycles [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), cycles[k])) begin
        $display("FAIL no length given for chain %0d", k);
        $fatal(1, "missing chain length");
      end
      if (cycles[k] > longest)
        longest = cycles[k];
    end
  end

  // Patterns
  // A 31-bit LFSR per chain, so that the chains carry different bits
  bit pattern [CHAINS][$];
  logic sampled [CHAINS][$];

  function automatic bit [30:0] lfsr_step(input bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    int total;
    bit [30:0] state [CHAINS];

    core_clk = 0;
    trk_data = 8'h00;
    rst_n = 0;
    for (int k = 0; k < CHAINS; k++)
      state[k] = 31'h1234567 + 31'(k) * 31'h0badcafe;

    // Reset, then shift the longest chain's length of pattern bits through every chain
    #100.0;
    rst_n = 1;
    #(PERIOD);
    wait (longest > 0);
    total = 2 * longest + 1;

    for (int m = 0; m < total; m++) begin
      #(PERIOD / 2.0 - SAMPLE_AHEAD);
      for (int k = 0; k < CHAINS; k++)
        sampled[k].push_back(rw_data[k]);
      #(SAMPLE_AHEAD);
      core_clk = 1;
      #(INPUT_DELAY);
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = lfsr_step(state[k]);
        pattern[k].push_back(state[k][0]);
        trk_data[k] = state[k][0];
      end
      #(PERIOD / 2.0 - INPUT_DELAY);
      core_clk = 0;
    end

    judge();
    $finish;
  end

  // Verdict
  // The bit driven after edge j leaves the chain after edge j + length and is sampled before
  // the edge after that.
  function automatic int mismatches(input int k, input int offset, input int count);
    int wrong;
    wrong = 0;
    for (int j = 0; j < count; j++)
      if (sampled[k][j + offset + 1] !== pattern[k][j])
        wrong++;
    return wrong;
  endfunction

  task automatic judge();
    int failed;
    int compared;
    int wrong;
    int found;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      compared = sampled[k].size() - cycles[k] - 1;
      wrong = mismatches(k, cycles[k], compared);
      if (wrong == 0) begin
        $display("PASS chain %0d: trk_data[%0d] to rw_data[%0d] in %0d cycles, %0d bits compared",
                 k, k, k, cycles[k], compared);
      end else begin
        failed++;
        found = -1;
        for (int offset = 0; offset < sampled[k].size() - 65 && found < 0; offset++)
          if (mismatches(k, offset, 64) == 0)
            found = offset;
        if (found >= 0)
          $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles; the pattern comes out after %0d",
                   k, wrong, compared, cycles[k], found);
        else
          $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles; the pattern never comes out",
                   k, wrong, compared, cycles[k]);
      end
    end
    if (failed == 0) begin
      $display("PASS scan_shift");
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
