// Clock gate activity of the chip RTL, idle and with one bank busy
`timescale 1ns/1ps

package gating_pkg;

  localparam int WINDOWS = 3;

  // Edges that a gate may pass
  // STILL: none. FREE: any. SPI_SIDE: any while SPI frames run. GRANTED: only a fixed number of
  // cycles after a grant of its kind.
  typedef enum {STILL, FREE, SPI_SIDE, GRANTED} rule_t;
  typedef enum {BANK_ACCESS, BANK_WRITE, BANK_READ, BUS_WRITE, SPI_READ, READER_READ} grant_kind_t;

  typedef struct packed {
    logic [7:0] read;
    logic [7:0] write;
    logic [3:0] bus;
    logic       spi_read;
    logic       reader_read;
  } grants_t;

  typedef struct {
    string       path;
    string       unit;
    rule_t       rule;
    grant_kind_t kind;
    int          index;
    int          delay;
    int          edges [WINDOWS];
    int          stray [WINDOWS];
    realtime     first_stray [WINDOWS];
  } gate_t;

  gate_t   gates [$];
  grants_t grant_log [int];

  // Window 0 is none, windows count from 1. The cycle advances on every falling edge of
  // core_clk, so a rising edge carries the cycle in which its gate's enable was sampled.
  int window;
  int cycle;
  int window_start [WINDOWS];
  int window_end [WINDOWS];

  // Path helpers
  function automatic int find(string text, string part, int from = 0);
    for (int i = from; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic bit has(string text, string part);
    return find(text, part) >= 0;
  endfunction

  // Index in brackets after a name, as 4 in g_bank[4]
  function automatic int index_of(string text, string name);
    int start;
    int close;
    start = find(text, {name, "["});
    close = find(text, "]", start);
    return text.substr(start + name.len() + 1, close - 1).atoi();
  endfunction

  // The name that follows prefix, up to the next dot
  function automatic string name_after(string text, string prefix);
    int start;
    int stop;
    start = find(text, prefix) + prefix.len();
    stop = find(text, ".", start);
    return text.substr(start, stop - 1);
  endfunction

  // Classify a gate by its instance path
  function automatic void classify(ref gate_t gate);
    string unit;

    unit = name_after(gate.path, "u_core.");
    gate.unit = unit;
    gate.rule = STILL;
    gate.index = 0;
    gate.delay = 0;

    if (unit == "u_clock_reset" && has(gate.path, "u_rw_clock_gate")) begin
      gate.rule = FREE;
    end else if (unit == "u_reg_file") begin
      gate.rule = SPI_SIDE;
    end else if (unit == "u_bank_array") begin
      // A grant in cycle c opens the issue and write bus gates for edge c, the pin gates for
      // c + 1, DOUT for c + 3, return for c + 4, bank select for c + 5 and the requester's
      // register for c + 6.
      gate.rule = GRANTED;
      if (has(gate.path, ".g_bank[")) begin
        gate.index = index_of(gate.path, "g_bank");
        gate.unit = $sformatf("u_bank_array.g_bank[%0d]", gate.index);
        if (has(gate.path, ".g_issue_addr[")) begin
          gate.kind = BANK_ACCESS;
          gate.delay = 0;
        end else if (has(gate.path, ".g_pin_addr[")) begin
          gate.kind = BANK_ACCESS;
          gate.delay = 1;
        end else if (has(gate.path, ".g_pin_wdata[")) begin
          gate.kind = BANK_WRITE;
          gate.delay = 1;
        end else if (has(gate.path, ".u_dout_gate")) begin
          gate.kind = BANK_READ;
          gate.delay = 3;
        end else if (has(gate.path, ".u_return_gate")) begin
          gate.kind = BANK_READ;
          gate.delay = 4;
        end else begin
          gate.rule = STILL;
        end
      end else if (has(gate.path, ".g_bus[")) begin
        gate.unit = "u_bank_array.g_bus";
        gate.kind = BUS_WRITE;
        gate.index = index_of(gate.path, "g_bus");
      end else if (has(gate.path, ".g_select[")) begin
        gate.unit = "u_bank_array.g_select";
        gate.kind = has(gate.path, "u_spi") ? SPI_READ : READER_READ;
        gate.delay = has(gate.path, "_select_gate") ? 5 : 6;
      end else begin
        gate.rule = STILL;
      end
    end
  endfunction

  // Called once by every monitor
  function automatic int add_gate(string monitor_path);
    gate_t gate;
    int last_dot;

    last_dot = monitor_path.len() - 1;
    while (last_dot > 0 && monitor_path.substr(last_dot, last_dot) != ".")
      last_dot--;
    gate.path = monitor_path.substr(0, last_dot - 1);
    classify(gate);
    for (int w = 0; w < WINDOWS; w++) begin
      gate.edges[w] = 0;
      gate.stray[w] = 0;
      gate.first_stray[w] = 0.0;
    end
    gates.push_back(gate);
    return gates.size() - 1;
  endfunction

  function automatic bit granted(grant_kind_t kind, int index, int at);
    grants_t grants;

    if (!grant_log.exists(at))
      return 0;
    grants = grant_log[at];
    case (kind)
      BANK_ACCESS: return grants.read[index] || grants.write[index];
      BANK_WRITE:  return grants.write[index];
      BANK_READ:   return grants.read[index];
      BUS_WRITE:   return grants.bus[index];
      SPI_READ:    return grants.spi_read;
      READER_READ: return grants.reader_read;
    endcase
    return 0;
  endfunction

  function automatic bit allowed(int id);
    case (gates[id].rule)
      FREE:     return 1;
      SPI_SIDE: return window != 1;
      GRANTED:  return granted(gates[id].kind, gates[id].index, cycle - gates[id].delay);
      default:  return 0;
    endcase
  endfunction

  // Called by a monitor on every rising edge of its gated clock
  function automatic void gate_edge(int id);
    if (window == 0)
      return;
    gates[id].edges[window - 1]++;
    if (!allowed(id)) begin
      if (gates[id].stray[window - 1] == 0)
        gates[id].first_stray[window - 1] = $realtime;
      gates[id].stray[window - 1]++;
    end
  endfunction

  // Edges that the grants of a window call for
  function automatic int expected_edges(int id, int w);
    int count;

    count = 0;
    for (int at = window_start[w]; at <= window_end[w]; at++)
      if (granted(gates[id].kind, gates[id].index, at - gates[id].delay))
        count++;
    return count;
  endfunction

endpackage

// Counts the edges of one gate
module gate_monitor (
  input logic gated_clk
);

  int id;

  initial id = gating_pkg::add_gate($sformatf("%m"));

  always @(posedge gated_clk)
    gating_pkg::gate_edge(id);

endmodule

module gating_tb;

  import gating_pkg::*;

  localparam real CORE_PERIOD = 8.695;
  localparam real TRACK_PERIOD = 9.95;
  localparam real SCLK_PERIOD = 50.0;
  localparam real RESET_START = 1.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real CLEAR_LIMIT = 2500.0;
  localparam int  IDLE_CYCLES = 4000;
  localparam int  SETTLE_CYCLES = 30;

  // Windows 2 and 3 access these banks alone. Bank 4 stays idle in both.
  localparam int BUSY_BANK [2] = '{0, 5};
  localparam bit [8:0] WORDS [3] = '{9'h000, 9'h0a5, 9'h1ff};

  logic       core_clk;
  logic       trk_clk;
  logic [7:0] trk_data;
  logic       trk_sof;
  logic       trk_valid;
  wire        rw_clk;
  wire  [7:0] rw_data;
  wire        rw_valid;
  logic       rw_hold;
  wire        rw_overflow;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        spi_irq;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;

  prehnite dut (
    .core_clk   (core_clk),
    .trk_clk    (trk_clk),
    .trk_data   (trk_data),
    .trk_sof    (trk_sof),
    .trk_valid  (trk_valid),
    .rw_clk     (rw_clk),
    .rw_data    (rw_data),
    .rw_valid   (rw_valid),
    .rw_hold    (rw_hold),
    .rw_overflow(rw_overflow),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .spi_irq    (spi_irq),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  bind clock_gate gate_monitor u_gate_monitor (.gated_clk(gated_clk));

  // Clocks
  initial begin
    core_clk = 0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    trk_clk = 0;
    #(TRACK_PERIOD / 3.0);
    forever #(TRACK_PERIOD / 2.0) trk_clk = ~trk_clk;
  end

  // Quiet inputs
  initial begin
    trk_data = 8'h00;
    trk_sof = 0;
    trk_valid = 0;
    rw_hold = 0;
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    scan_en = 0;
    test_mode = 0;
  end

  // Reset
  real release_time;

  initial begin
    rst_n = 1;
    #RESET_START;
    rst_n = 0;
    #RESET_LENGTH;
    rst_n = 1;
    release_time = $realtime;
  end

  // Failures other than gates
  int failures;

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // Cycles, grants and windows
  // The bank array's grants are sampled in the middle of the cycle, at the same falling edge that
  // advances the cycle, so a gate's edge and the grant that opened it meet on one cycle number.
  int      next_window;
  int      stray_requests [WINDOWS];
  realtime first_stray_request [WINDOWS];

  function automatic grants_t sample_grants();
    grants_t grants;
    logic    c2_valid;
    logic    wr_ready;
    logic    spi_ready;
    logic    spi_write;
    int      c2_bank;
    int      wr_bank;
    int      spi_bank;

    c2_valid = dut.u_core.u_bank_array.c2_valid;
    wr_ready = dut.u_core.u_bank_array.wr_ready;
    spi_ready = dut.u_core.u_bank_array.spi_ready;
    spi_write = dut.u_core.u_bank_array.spi_write;
    c2_bank = dut.u_core.u_bank_array.c2_bank;
    wr_bank = dut.u_core.u_bank_array.wr_bank;
    spi_bank = dut.u_core.u_bank_array.spi_bank;

    grants = '0;
    if (c2_valid === 1'b1) begin
      grants.read[c2_bank] = 1;
      grants.reader_read = 1;
    end
    if (wr_ready === 1'b1) begin
      grants.write[wr_bank] = 1;
      grants.bus[2 * (wr_bank / 4) + wr_bank % 2] = 1;
    end
    if (spi_ready === 1'b1 && spi_write === 1'b1) begin
      grants.write[spi_bank] = 1;
      grants.bus[2 * (spi_bank / 4) + spi_bank % 2] = 1;
    end
    if (spi_ready === 1'b1 && spi_write === 1'b0) begin
      grants.read[spi_bank] = 1;
      grants.spi_read = 1;
    end
    return grants;
  endfunction

  // Any request in the idle window, and any but SPI on the busy bank in the others
  function automatic bit stray_request(grants_t grants);
    bit others;

    others = dut.u_core.u_bank_array.c2_valid !== 1'b0 || dut.u_core.u_bank_array.wr_valid !== 1'b0;
    if (window == 1)
      return others || dut.u_core.u_bank_array.spi_valid !== 1'b0;
    return others || (grants.read | grants.write) & ~(8'b1 << BUSY_BANK[window - 2]);
  endfunction

  always @(negedge core_clk) begin
    grants_t grants;

    cycle++;
    if (next_window != window) begin
      if (window > 0)
        window_end[window - 1] = cycle - 1;
      if (next_window > 0)
        window_start[next_window - 1] = cycle;
      window = next_window;
    end

    grants = sample_grants();
    if (grants != '0)
      grant_log[cycle] = grants;
    if (window > 0 && stray_request(grants)) begin
      if (stray_requests[window - 1] == 0)
        first_stray_request[window - 1] = $realtime;
      stray_requests[window - 1]++;
    end
  end

  task automatic open_window(input int number);
    next_window = number;
    wait (window == number);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // SPI master, mode 0
  // MOSI changes on the falling edge of SCLK and MISO is sampled just ahead of each rising edge,
  // where the chip's answer bit n is valid on edge n + 1.
  task automatic spi_frame(input bit [69:0] request, input int edges, output logic [69:0] answer);
    answer = 'x;
    spi_cs_n = 0;
    spi_mosi = request[69];
    #(SCLK_PERIOD / 2.0);
    for (int bit_number = 0; bit_number < edges; bit_number++) begin
      spi_mosi = request[69 - bit_number];
      answer[69 - bit_number] = spi_miso;
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1;
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 0;
    end
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(3.0 * SCLK_PERIOD);
  endtask

  task automatic spi_write(input bit [15:0] address, input bit [31:0] data);
    logic [69:0] answer;
    spi_frame({8'h02, address, data, 14'h0}, 56, answer);
  endtask

  task automatic spi_read(input bit [15:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [69:0] answer;
    spi_frame({8'h03, address, 46'h0}, 70, answer);
    status = answer[39:32];
    data = answer[31:0];
  endtask

  // Bank window: 0x2000 + {bank, word, half}
  function automatic bit [15:0] bank_address(input int bank, input bit [8:0] word, input bit half);
    return 16'h2000 + {bank[2:0], word, half};
  endfunction

  task automatic check_read(input int bank, input bit [8:0] word, input bit half, input bit [31:0] expected);
    logic [7:0]  status;
    logic [31:0] data;

    spi_read(bank_address(bank, word, half), status, data);
    if (status !== 8'h00 || data !== expected)
      fail($sformatf("read of bank %0d word %h half %0d gave status %h data %h, expected %h",
                     bank, word, half, status, data, expected));
  endtask

  // Write each word in two halves, then read both halves back
  task automatic exercise_bank(input int bank);
    bit [31:0] low;
    bit [31:0] high;

    foreach (WORDS[i]) begin
      low = {4'ha, bank[3:0], 8'h5a, 7'h00, WORDS[i]};
      high = ~low;
      spi_write(bank_address(bank, WORDS[i], 0), low);
      spi_write(bank_address(bank, WORDS[i], 1), high);
      check_read(bank, WORDS[i], 0, low);
      check_read(bank, WORDS[i], 1, high);
    end
  endtask

  // Report
  // Spaces to a width, on the left, or on the right for a negative width
  function automatic string pad(input string text, input int width);
    string spaces;

    spaces = "";
    repeat ((width < 0 ? -width : width) - text.len())
      spaces = {spaces, " "};
    return width < 0 ? {text, spaces} : {spaces, text};
  endfunction

  function automatic string window_name(input int w);
    return w == 0 ? "idle" : $sformatf("bank %0d busy", BUSY_BANK[w - 1]);
  endfunction

  function automatic int report();
    string units [$];
    int    seen [string];
    int    opened [string][WINDOWS];
    int    gate_failures;
    int    expected;
    int    matched;
    string findings;

    foreach (gates[id]) begin
      if (!seen.exists(gates[id].unit)) begin
        units.push_back(gates[id].unit);
        seen[gates[id].unit] = 0;
        for (int w = 0; w < WINDOWS; w++)
          opened[gates[id].unit][w] = 0;
      end
      seen[gates[id].unit]++;
      for (int w = 0; w < WINDOWS; w++)
        if (gates[id].edges[w] > 0)
          opened[gates[id].unit][w]++;
    end
    units.sort();

    // Gates that opened, by unit
    $display("");
    $display("%0d clock gates; cycles: %0d %s, %0d %s, %0d %s", gates.size(),
             window_end[0] - window_start[0] + 1, window_name(0), window_end[1] - window_start[1] + 1,
             window_name(1), window_end[2] - window_start[2] + 1, window_name(2));
    $display("%s%s%s%s%s", pad("Unit", -24), pad("Gates", 6), pad(window_name(0), 13),
             pad(window_name(1), 13), pad(window_name(2), 13));
    foreach (units[i])
      $display("%s%6d%13d%13d%13d", pad(units[i], -24), seen[units[i]], opened[units[i]][0],
               opened[units[i]][1], opened[units[i]][2]);
    $display("");

    foreach (gates[id])
      if (gates[id].rule == FREE && gates[id].edges[0] > 0)
        $display("NOTE %s passed %0d edges while idle, as the rewrite port clock at half core_clk",
                 gates[id].path, gates[id].edges[0]);

    // Edges that nothing asked for, and accesses that found their gate shut
    gate_failures = 0;
    foreach (gates[id]) begin
      findings = "";
      for (int w = 0; w < WINDOWS; w++)
        if (gates[id].stray[w] > 0)
          findings = {findings, findings == "" ? "" : ", ", $sformatf("%s %0d of %0d edges from %0.3f ns",
                      window_name(w), gates[id].stray[w], gates[id].edges[w], gates[id].first_stray[w])};
      if (findings != "") begin
        gate_failures++;
        $display("FAIL %s opened without cause: %s", gates[id].path, findings);
      end

      if (gates[id].rule != GRANTED)
        continue;
      for (int w = 0; w < WINDOWS; w++) begin
        expected = expected_edges(id, w);
        matched = gates[id].edges[w] - gates[id].stray[w];
        if (matched != expected) begin
          gate_failures++;
          $display("FAIL %s passed %0d of the %0d edges that its accesses ask for, %s",
                   gates[id].path, matched, expected, window_name(w));
        end
      end
    end

    for (int w = 0; w < WINDOWS; w++)
      if (stray_requests[w] > 0)
        fail($sformatf("%0d cycles with a bank request other than the window's own, %s, first at %0.3f ns",
                       stray_requests[w], window_name(w), first_stray_request[w]));

    return gate_failures;
  endfunction

  // Sequence
  int gate_failures;

  initial begin
    next_window = 0;
    wait (release_time > 0.0);

    // Log clear
    fork
      wait (dut.u_core.log_clearing === 1'b0);
      #(CLEAR_LIMIT);
    join_any
    disable fork;
    if (dut.u_core.log_clearing !== 1'b0)
      fail($sformatf("the log clear has not ended %0.0f ns after the release", CLEAR_LIMIT));

    // Idle
    open_window(1);
    wait_cycles(IDLE_CYCLES);

    // One bank at a time
    for (int w = 0; w < 2; w++) begin
      open_window(2 + w);
      exercise_bank(BUSY_BANK[w]);
      wait_cycles(SETTLE_CYCLES);
    end
    open_window(0);

    // Verdict
    if (gates.size() == 0)
      fail("no clock gate was found");
    gate_failures = report();
    if (gate_failures == 0 && failures == 0) begin
      $display("PASS gating");
    end else begin
      $display("FAIL gating: %0d gate findings, %0d other failures", gate_failures, failures);
      $error("clock gates opened without cause");
    end
    $finish;
  end

endmodule
