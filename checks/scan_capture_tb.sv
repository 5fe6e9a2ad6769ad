// Scan load, one capture pulse and unload on the stitched netlist
`timescale 1ns/1ps

module scan_capture_tb;

  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 10.0;
  localparam real SAMPLE_AHEAD = 2.0;
  localparam real SCAN_EN_DELAY = 5.0;
  // Flops with an unknown bit, gate or D are left out of the verdict. Past this share of the
  // flops seen at the scan outputs the run proves too little and fails.
  localparam real UNJUDGED_LIMIT = 0.10;

  logic       core_clk;
  logic [7:0] trk_data;
  logic       scan_en;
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
    .scan_en    (scan_en),
    .test_mode  (1'b1)
  );

  // Flops, gates and their pins, from the netlist
  `include "scan_capture_flops.svh"

  // Patterns
  // pattern[k][m] is driven after load edge m. After the last load edge, a flop in shift slot p
  // of its chain holds pattern[k][load_cycles - 1 - p].
  int longest;
  int load_cycles;
  bit pattern [CHAINS][];

  function automatic bit [30:0] lfsr_step(input bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  task automatic make_patterns();
    bit [30:0] state;
    longest = 0;
    foreach (CHAIN_CYCLES[k])
      if (CHAIN_CYCLES[k] > longest)
        longest = CHAIN_CYCLES[k];
    load_cycles = longest + 1;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[load_cycles];
      state = 31'h2468ace + 31'(k) * 31'h0badcafe;
      for (int m = 0; m < load_cycles; m++) begin
        state = lfsr_step(state);
        pattern[k][m] = state[0];
      end
    end
    for (int i = 0; i < FLOPS; i++)
      if (FLOP_FORCED[i] >= 0)
        pattern[FLOP_CHAIN[i]][load_cycles - 1 - FLOP_SLOT[i]] = FLOP_FORCED[i] == 1;
  endtask

  // Samples around the capture pulse
  logic loaded [FLOPS];
  logic data_at_edge [FLOPS];
  logic enable_at_rise [GATES];
  logic enable_at_fall [GATES];
  logic unloaded [CHAINS][$];

  // Load cycles drive pattern bits, unload cycles sample the scan outputs and drive zeros
  task automatic shift_cycle(input bit load, input int m);
    #(PERIOD / 2.0 - SAMPLE_AHEAD);
    if (!load)
      for (int k = 0; k < CHAINS; k++)
        unloaded[k].push_back(rw_data[k]);
    #(SAMPLE_AHEAD);
    core_clk = 1;
    #(INPUT_DELAY);
    for (int k = 0; k < CHAINS; k++)
      trk_data[k] = load ? pattern[k][m] : 1'b0;
    #(PERIOD / 2.0 - INPUT_DELAY);
    core_clk = 0;
  endtask

  initial begin
    core_clk = 0;
    trk_data = 8'h00;
    scan_en = 1;
    rst_n = 0;
    make_patterns();

    // Reset, then load
    #100.0;
    rst_n = 1;
    #(PERIOD);
    for (int m = 0; m < load_cycles; m++)
      shift_cycle(1, m);

    // Capture pulse with scan_en low
    #(SCAN_EN_DELAY);
    scan_en = 0;
    #(PERIOD / 2.0 - SCAN_EN_DELAY - SAMPLE_AHEAD);
    for (int i = 0; i < FLOPS; i++) begin
      loaded[i] = flop_state[i];
      if (!FLOP_FALLING[i])
        data_at_edge[i] = flop_data[i];
    end
    for (int g = 0; g < GATES; g++)
      enable_at_rise[g] = gate_enable[g];
    #(SAMPLE_AHEAD);
    core_clk = 1;
    #(PERIOD / 2.0 - SAMPLE_AHEAD);
    for (int i = 0; i < FLOPS; i++)
      if (FLOP_FALLING[i])
        data_at_edge[i] = flop_data[i];
    for (int g = 0; g < GATES; g++)
      enable_at_fall[g] = gate_enable[g];
    #(SAMPLE_AHEAD);
    core_clk = 0;

    // Unload
    scan_en <= #(SCAN_EN_DELAY) 1'b1;
    for (int u = 0; u <= longest; u++)
      shift_cycle(0, 0);

    judge();
    $finish;
  end

  // Verdict
  // A gate passes the capture edge when its GATE was 1 before the edge on which its own clock
  // rises, and a flop loads when every gate on its clock path passed.
  function automatic logic gate_open(input int g);
    return GATE_FALLING[g] ? enable_at_fall[g] : enable_at_rise[g];
  endfunction

  function automatic logic path_open(input int g);
    logic open;
    open = 1'b1;
    for (int step = g; step >= 0; step = GATE_PARENT[step])
      open = open & gate_open(step);
    return open;
  endfunction

  function automatic bit in_bank_array(input string name);
    return name.substr(0, 19) == "u_core.u_bank_array.";
  endfunction

  // Unit of an instance: its path up to the second dot
  function automatic string unit_of(input string name);
    int dots = 0;
    for (int c = 0; c < name.len(); c++)
      if (name[c] == "." && ++dots == 2)
        return name.substr(0, c - 1);
    return name;
  endfunction

  int shown = 0;

  task automatic report_wrong(input int i, input logic expected, input logic out, input string cause);
    if (shown < 20)
      $display("WRONG chain %0d slot %0d %s: %s, expected %b, shifted out %b (bit %b, D %b)",
               FLOP_CHAIN[i], FLOP_SLOT[i], FLOP_NAME[i], cause, expected, out, loaded[i],
               data_at_edge[i]);
    shown++;
  endtask

  task automatic judge();
    int chain_judged [CHAINS] = '{default: 0};
    int chain_wrong [CHAINS] = '{default: 0};
    int unjudged_by_unit [string];
    int misplaced = 0;
    int shut_gates = 0, open_gates = 0, unknown_gates = 0;
    int bank_gates = 0, bank_shut = 0, bank_open = 0;
    int seen = 0, hidden = 0;
    int behind_shut = 0, behind_open = 0, ungated = 0;
    int shut_wrong = 0, bank_shut_wrong = 0, open_wrong = 0;
    int differing = 0, bank_differing = 0;
    int unknown_bit = 0, unknown_gate = 0, unknown_data = 0;
    bit gate_shown [GATES] = '{default: 0};
    int shown_gates = 0, bank_shown_gates = 0;
    int unjudged;
    int failed = 0;
    logic open;
    logic out;

    // Gates
    for (int g = 0; g < GATES; g++) begin
      bank_gates += in_bank_array(GATE_NAME[g]);
      case (gate_open(g))
        1'b0: begin
          shut_gates++;
          bank_shut += in_bank_array(GATE_NAME[g]);
        end
        1'b1: begin
          open_gates++;
          bank_open += in_bank_array(GATE_NAME[g]);
        end
        default: unknown_gates++;
      endcase
    end

    // Flops
    for (int i = 0; i < FLOPS; i++) begin
      if (loaded[i] !== pattern[FLOP_CHAIN[i]][load_cycles - 1 - FLOP_SLOT[i]]) begin
        if (misplaced < 5)
          $display("MISPLACED chain %0d slot %0d %s holds %b after the load", FLOP_CHAIN[i],
                   FLOP_SLOT[i], FLOP_NAME[i], loaded[i]);
        misplaced++;
      end
      if (!FLOP_SEEN[i]) begin
        hidden++;
        continue;
      end
      seen++;
      out = unloaded[FLOP_CHAIN[i]][CHAIN_CYCLES[FLOP_CHAIN[i]] - FLOP_SLOT[i]];
      open = FLOP_GATE[i] < 0 ? 1'b1 : path_open(FLOP_GATE[i]);

      // A flop behind a shut gate is judged even when its D is unknown, since it must keep its bit
      if ($isunknown(loaded[i]) || $isunknown(open) || (open && $isunknown(data_at_edge[i]))) begin
        if ($isunknown(loaded[i]))
          unknown_bit++;
        else if ($isunknown(open))
          unknown_gate++;
        else
          unknown_data++;
        unjudged_by_unit[unit_of(FLOP_NAME[i])]++;
        $display("UNJUDGED %s: bit %b, gate %b, D %b", FLOP_NAME[i], loaded[i], open, data_at_edge[i]);
        continue;
      end
      chain_judged[FLOP_CHAIN[i]]++;
      if (!open) begin
        behind_shut++;
        if (data_at_edge[i] === !loaded[i]) begin
          differing++;
          bank_differing += in_bank_array(FLOP_NAME[i]);
          for (int step = FLOP_GATE[i]; step >= 0; step = GATE_PARENT[step])
            if (gate_open(step) === 1'b0)
              gate_shown[step] = 1;
        end
        if (out !== loaded[i]) begin
          shut_wrong++;
          bank_shut_wrong += in_bank_array(FLOP_NAME[i]);
          chain_wrong[FLOP_CHAIN[i]]++;
          report_wrong(i, loaded[i], out, "gate shut");
        end
      end else begin
        if (FLOP_GATE[i] < 0)
          ungated++;
        else
          behind_open++;
        if (out !== data_at_edge[i]) begin
          open_wrong++;
          chain_wrong[FLOP_CHAIN[i]]++;
          report_wrong(i, data_at_edge[i], out, FLOP_GATE[i] < 0 ? "no gate" : "gate open");
        end
      end
    end

    foreach (gate_shown[g])
      if (gate_shown[g]) begin
        shown_gates++;
        bank_shown_gates += in_bank_array(GATE_NAME[g]);
      end

    // Per chain
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_wrong[k] == 0) begin
        $display("PASS chain %0d: %0d flops judged after the capture", k, chain_judged[k]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d of %0d judged flops wrong after the capture", k,
                 chain_wrong[k], chain_judged[k]);
      end
    end

    // Counts
    unjudged = unknown_bit + unknown_gate + unknown_data;
    $display("NOTE gates: %0d, %0d shut, %0d open, %0d unknown; bank array %0d, %0d shut, %0d open",
             GATES, shut_gates, open_gates, unknown_gates, bank_gates, bank_shut, bank_open);
    $display("NOTE flops: %0d seen at the scan outputs, %0d judged behind a shut gate, %0d behind open gates, %0d ungated",
             seen, behind_shut, behind_open, ungated);
    $display("NOTE flops behind a shut gate whose D differs from their bit: %0d, %0d in the bank array",
             differing, bank_differing);
    $display("NOTE shut gates with such a flop: %0d of %0d, %0d of %0d in the bank array",
             shown_gates, shut_gates, bank_shown_gates, bank_shut);
    $display("NOTE flops not judged: %0d with an unknown D, %0d behind an unknown gate, %0d with an unknown bit; %0d hidden behind a falling-edge flop",
             unknown_data, unknown_gate, unknown_bit, hidden);
    foreach (unjudged_by_unit[unit])
      $display("NOTE not judged in %s: %0d", unit, unjudged_by_unit[unit]);

    // Verdict
    if (misplaced > 0) begin
      failed++;
      $display("FAIL load: %0d flops do not hold their pattern bit", misplaced);
    end
    if (shut_wrong > 0) begin
      failed++;
      $display("FAIL shut gates: %0d of %0d flops behind a shut gate did not keep their bit, %0d in the bank array",
               shut_wrong, behind_shut, bank_shut_wrong);
    end else begin
      $display("PASS shut gates: %0d flops behind a shut gate kept their bit", behind_shut);
    end
    if (open_wrong > 0) begin
      failed++;
      $display("FAIL open gates: %0d of %0d flops behind open gates or none did not load their D",
               open_wrong, behind_open + ungated);
    end else begin
      $display("PASS open gates: %0d flops behind open gates or none loaded their D",
               behind_open + ungated);
    end
    if (bank_shut == 0 || bank_open == 0) begin
      failed++;
      $display("FAIL pattern: the bank array has %0d shut and %0d open gates", bank_shut, bank_open);
    end
    if (bank_differing == 0) begin
      failed++;
      $display("FAIL pattern: %0d flops behind a shut gate have a D that differs from their bit, %0d in the bank array",
               differing, bank_differing);
    end
    if (unjudged > UNJUDGED_LIMIT * seen) begin
      failed++;
      $display("FAIL pattern: %0d of %0d flops not judged, more than %0.0f%%", unjudged, seen,
               100.0 * UNJUDGED_LIMIT);
    end
    if (failed == 0) begin
      $display("PASS scan_capture");
    end else begin
      $display("FAIL scan_capture");
      $error("scan capture failed");
    end
  endtask

endmodule
