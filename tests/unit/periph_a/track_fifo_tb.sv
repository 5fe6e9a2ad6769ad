// Unit bench of track_fifo
`timescale 1ns/1ps
module track_fifo_tb;

  logic       trk_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       core_run = 1'b1;
  logic       rst_n = 1'b1;
  logic       trk_rst_n;
  logic       core_rst_n;
  logic [7:0] trk_data = 8'h00;
  logic       trk_sof = 1'b0;
  logic       trk_valid = 1'b0;
  logic       write_enable = 1'b1;
  logic       out_valid;
  logic       out_sof;
  logic [7:0] out_data;
  logic       overflow;

  bit checking = 1'b1;
  int errors = 0;
  int received = 0;
  int overflow_count = 0;
  logic [8:0] expected [$];

  always #4.975 trk_clk = !trk_clk;
  always #4.3475 if (core_run) core_clk = !core_clk;

  reset_sync u_trk_reset (.clk(trk_clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_out(trk_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

  track_fifo dut (
    .clk_trk     (trk_clk),
    .trk_rst_n   (trk_rst_n),
    .trk_data    (trk_data),
    .trk_sof     (trk_sof),
    .trk_valid   (trk_valid),
    .write_enable(write_enable),
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_data    (out_data),
    .overflow    (overflow)
  );

  // Scoreboard
  always @(posedge core_clk) begin
    if (overflow) begin
      overflow_count++;
    end
    if (out_valid && checking) begin
      received++;
      if (expected.size() == 0) begin
        $display("FAIL unexpected byte %02x sof %b", out_data, out_sof);
        errors++;
      end else begin
        if ({out_sof, out_data} !== expected[0]) begin
          $display("FAIL byte %0d: got %03x, expected %03x", received, {out_sof, out_data}, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  // Stream driver
  task automatic send(input logic sof, input logic [7:0] data, input bit keep);
    @(posedge trk_clk);
    #1.0;
    trk_valid = 1'b1;
    trk_sof = sof;
    trk_data = data;
    if (keep) begin
      expected.push_back({sof, data});
    end
    @(posedge trk_clk);
    #1.0;
    trk_valid = 1'b0;
    trk_sof = 1'b0;
    trk_data = $urandom;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge trk_clk);
  endtask

  // Bytes back to back, or with random gaps when gaps is set
  task automatic burst(input int count, input bit sof_first, input bit keep, input bit gaps);
    for (int i = 0; i < count; i++) begin
      @(posedge trk_clk);
      #1.0;
      trk_valid = 1'b1;
      trk_sof = sof_first && i == 0;
      trk_data = $urandom;
      if (keep) begin
        expected.push_back({trk_sof, trk_data});
      end
      if (gaps && $urandom_range(0, 3) == 0) begin
        @(posedge trk_clk);
        #1.0;
        trk_valid = 1'b0;
        trk_sof = 1'b0;
        trk_data = $urandom;
      end
    end
    @(posedge trk_clk);
    #1.0;
    trk_valid = 1'b0;
    trk_sof = 1'b0;
  endtask

  task automatic drain;
    repeat (40) @(posedge core_clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d bytes never arrived", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  initial begin
    // The reset falls after time zero, so that a four-state simulator sees its edge
    #1 rst_n = 1'b0;
    #1.3;
    repeat (12) @(posedge trk_clk);
    rst_n = 1'b1;
    idle(10);

    // Orphan bytes ahead of the first sof are not taken
    burst(5, 1'b0, 1'b0, 1'b0);
    idle(3);
    burst(243, 1'b1, 1'b1, 1'b0);
    burst(243, 1'b1, 1'b1, 1'b1);
    for (int i = 0; i < 20; i++) begin
      burst($urandom_range(1, 40), $urandom_range(0, 1), 1'b1, 1'b1);
    end
    drain();

    // Disabled: nothing is taken, and taking resumes at the first sof
    write_enable = 1'b0;
    idle(8);
    burst(30, 1'b1, 1'b0, 1'b1);
    write_enable = 1'b1;
    idle(8);
    burst(20, 1'b0, 1'b0, 1'b1);
    burst(50, 1'b1, 1'b1, 1'b1);
    drain();

    // Disabled in mid-burst: a prefix arrives intact
    fork
      burst(40, 1'b1, 1'b1, 1'b0);
      begin
        idle($urandom_range(5, 30));
        write_enable = 1'b0;
      end
    join
    repeat (40) @(posedge core_clk);
    if (expected.size() == 0 || expected.size() > 38) begin
      $display("FAIL disable mid-burst left %0d of 40 bytes", expected.size());
      errors++;
    end
    expected.delete();
    write_enable = 1'b1;
    idle(8);
    burst(25, 1'b1, 1'b1, 1'b1);
    drain();

    // Full: with the core clock stopped the 16 entries stay and one byte is lost
    if (overflow_count != 0) begin
      $display("FAIL overflow reported with no byte lost");
      errors++;
    end
    @(negedge core_clk);
    core_run = 1'b0;
    burst(16, 1'b1, 1'b1, 1'b0);
    burst(1, 1'b0, 1'b0, 1'b0);
    idle(4);
    core_run = 1'b1;
    drain();
    if (overflow_count != 1) begin
      $display("FAIL %0d overflow pulses for one lost byte", overflow_count);
      errors++;
    end
    burst(30, 1'b1, 1'b1, 1'b1);
    drain();

    // Reset mid-stream clears both pointers
    checking = 1'b0;
    fork
      burst(30, 1'b1, 1'b0, 1'b0);
      begin
        idle(12);
        rst_n = 1'b0;
        idle(11);
        rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge core_clk);
    checking = 1'b1;
    if (out_valid) begin
      $display("FAIL output valid after reset");
      errors++;
    end
    idle(6);
    burst(7, 1'b0, 1'b0, 1'b0);
    burst(60, 1'b1, 1'b1, 1'b1);
    drain();

    if (errors == 0 && received > 600) begin
      $display("PASS track_fifo: %0d bytes", received);
    end else begin
      $display("FAIL track_fifo: %0d errors, %0d bytes", errors, received);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL track_fifo: watchdog");
    $finish;
  end

endmodule
