// Unit testbench of the C1 decoder with the delay SRAM model
module tb_c1_decoder;

  localparam int MAX_CYCLES = 400000;
  localparam int MAX_CODEWORDS = 2000;
  localparam int RECORD = 241;

  logic       clk;
  logic       rst_n;
  logic       in_valid;
  logic       in_sof;
  logic [7:0] in_data;
  logic       out_valid;
  logic       out_first;
  logic       out_last;
  logic [7:0] out_data;
  logic [3:0] out_track;
  logic [7:0] out_set;
  logic [5:0] out_row;
  logic [2:0] out_errors;
  logic       out_uncorrectable;
  logic       drop_header;
  logic       drop_short;
  logic       drop_orphan;

  logic [11:0] stream [MAX_CYCLES];
  logic [23:0] expected [MAX_CODEWORDS * RECORD];

  int cycles;
  int codewords;
  int expected_header;
  int expected_short;
  int expected_orphan;
  int reset_first;
  int reset_after;
  int seen_header;
  int seen_short;
  int seen_orphan;
  int received;
  int byte_index;
  int failures;
  int codeword_failures;
  int failed_codewords;
  int failed_items;
  int mismatched_bytes;
  int corrected;
  int uncorrectable;
  int occupancy;
  int peak;
  int run;
  int run_peak [8];

  c1_decoder dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_sof            (in_sof),
    .in_data           (in_data),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_data          (out_data),
    .out_track         (out_track),
    .out_set           (out_set),
    .out_row           (out_row),
    .out_errors        (out_errors),
    .out_uncorrectable (out_uncorrectable),
    .drop_header       (drop_header),
    .drop_short        (drop_short),
    .drop_orphan       (drop_orphan)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $error("%s", message);
    end
  endtask

  // Output checker
  always @(posedge clk) begin
    if (rst_n) begin
      seen_header += int'(drop_header);
      seen_short += int'(drop_short);
      seen_orphan += int'(drop_orphan);

      if (out_valid) begin
        logic [23:0] info;
        if (out_first) begin
          if (byte_index != 0) begin
            fail($sformatf("codeword %0d: first at byte %0d", received, byte_index));
          end
          byte_index = 0;
          mismatched_bytes = 0;
        end
        if (received >= codewords) begin
          fail("more codewords than expected");
        end else begin
          info = expected[received * RECORD];
          if ({out_uncorrectable, out_errors, out_track, out_set, out_row} !== info[21:0]) begin
            fail($sformatf("codeword %0d byte %0d: header %h/%h/%h errors %0d unc %0d, expected %h",
                           received, byte_index, out_track, out_set, out_row, out_errors,
                           out_uncorrectable, info));
          end
          if (out_data !== expected[received * RECORD + 1 + byte_index][7:0]) begin
            mismatched_bytes++;
          end
        end
        if (out_last != (byte_index == 239)) begin
          fail($sformatf("codeword %0d: last flag wrong at byte %0d", received, byte_index));
        end
        if (out_last) begin
          if (mismatched_bytes != 0) begin
            fail($sformatf("codeword %0d: %0d bytes differ", received, mismatched_bytes));
          end
          if (failures != codeword_failures) begin
            codeword_failures = failures;
            failed_codewords++;
          end
          if (out_uncorrectable) begin
            uncorrectable++;
          end else begin
            corrected++;
          end
          received++;
          byte_index = 0;
        end else begin
          byte_index++;
        end
      end else if (byte_index != 0) begin
        fail($sformatf("codeword %0d: gap in the output at byte %0d", received, byte_index));
        byte_index = 0;
      end

      // Delay SRAM entries written and not yet read
      occupancy = int'(9'(dut.write_pointer - dut.read_pointer));
      if (occupancy > peak) begin
        peak = occupancy;
      end
    end
  end

  initial begin
    int handle;
    int fields;
    string directory;

    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    handle = $fopen({directory, "/decoder_params.txt"}, "r");
    fields = $fscanf(handle, "%d %d %d %d %d %d %d", cycles, codewords, expected_header,
                     expected_short, expected_orphan, reset_first, reset_after);
    $fclose(handle);
    if (fields != 7) begin
      $fatal(1, "cannot read decoder_params.txt");
    end
    $readmemh({directory, "/decoder_stream.hex"}, stream);
    $readmemh({directory, "/decoder_expected.hex"}, expected);

    failures = 0;
    codeword_failures = 0;
    failed_codewords = 0;
    received = 0;
    byte_index = 0;
    seen_header = 0;
    seen_short = 0;
    seen_orphan = 0;
    corrected = 0;
    uncorrectable = 0;
    peak = 0;
    run = -1;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = 8'h00;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      #1;
      // Reset in mid-traffic, three cycles long. Codewords before it may be
      // lost or cut, and the next byte comes in the first cycle out of reset.
      if (stream[i][11]) begin
        rst_n = 1'b0;
        in_valid = 1'b0;
        in_sof = 1'b0;
        if (received < reset_first || received > reset_after) begin
          fail($sformatf("%0d codewords out before the reset", received));
        end
        $display("reset in mid-traffic after %0d of %0d codewords", received - reset_first,
                 reset_after - reset_first);
        repeat (3) @(posedge clk);
        #1;
        received = reset_after;
        byte_index = 0;
        rst_n = 1'b1;
      end
      if (stream[i][10]) begin
        if (run >= 0) begin
          run_peak[run] = peak;
        end
        run++;
        peak = 0;
      end
      in_valid = stream[i][9];
      in_sof = stream[i][8];
      in_data = stream[i][9] ? stream[i][7:0] : 8'hxx;
    end
    in_valid = 1'b0;
    in_sof = 1'b0;
    repeat (1200) @(posedge clk);
    run_peak[run] = peak;

    for (int r = 0; r <= run; r++) begin
      $display("run %0d: delay SRAM peak %0d entries", r, run_peak[r]);
    end
    $display("codewords %0d of %0d, corrected %0d, uncorrectable %0d", received, codewords,
             corrected, uncorrectable);
    $display("drops: header %0d of %0d, short %0d of %0d, orphan %0d of %0d", seen_header,
             expected_header, seen_short, expected_short, seen_orphan, expected_orphan);
    // Checked items: every expected codeword and the three drop counts
    failed_items = failed_codewords;
    if (received < codewords) begin
      fail("codewords missing");
      failed_items += codewords - received;
    end
    if (received > codewords) begin
      failed_items++;
    end
    if (seen_header != expected_header) begin
      fail("header drop count differs");
      failed_items++;
    end
    if (seen_short != expected_short) begin
      fail("short drop count differs");
      failed_items++;
    end
    if (seen_orphan != expected_orphan) begin
      fail("orphan drop count differs");
      failed_items++;
    end
    $display("%0d passed, %0d failed", codewords + 3 - failed_items, failed_items);
    if (failures != 0) begin
      $fatal(1, "decoder bench failed with %0d errors", failures);
    end
    $finish;
  end

endmodule
