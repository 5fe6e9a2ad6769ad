// Clocks and resets of the core.
// The core and track domains release their resets through synchronizers of
// their own, and the rewrite clock divides core_clk by two. The forwarded
// rw_clk is a falling-edge register of the inverted divider and rises 1.5 core
// periods after each rewrite data launch. In test mode every clock is core_clk
// and every reset is the pad reset.
module clock_reset (
  input  logic core_clk,
  input  logic trk_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic soft_reset,
  input  logic spi_armed,
  output logic clk_core,
  output logic clk_trk,
  output logic clk_spi,
  output logic clk_rw,
  output logic rw_phase,
  output logic rw_clk,
  output logic core_rst_n,
  output logic dp_rst_n,
  output logic trk_rst_n,
  output logic rw_rst_n,
  output logic spi_rst_n
);

  logic rw_divider;
  logic datapath_release;
  logic datapath_rst_n;
  logic spi_release;

  assign clk_core = core_clk;

  // Core reset
  reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // Datapath reset, asserted and released on core_clk edges
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_release <= 1'b0;
    end else begin
      datapath_release <= !soft_reset;
    end
  end

  // The core reset joins the flop's output, so the datapath is held in reset
  // whenever the core is, with no core_clk edge needed.
  assign datapath_rst_n = datapath_release && core_rst_n;

  sg13g2_mux2_1 u_datapath_bypass (
    .A0(datapath_rst_n),
    .A1(core_rst_n),
    .S (test_mode),
    .X (dp_rst_n)
  );

  // Rewrite clock divider
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rw_divider <= 1'b0;
    end else begin
      rw_divider <= !rw_divider;
    end
  end

  assign rw_phase = rw_divider;

  // Forwarded rewrite clock
  // Sampling the inverted divider puts the rising edge of rw_clk 1.5 core
  // periods after the data launch. The true output would give 0.5 periods and
  // miss the formatter's setup.
  always_ff @(negedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rw_clk <= 1'b0;
    end else begin
      rw_clk <= !rw_divider;
    end
  end

  // Test clock muxes
  clock_mux u_trk_clock_mux (
    .clk_func   (trk_clk),
    .clk_test   (core_clk),
    .select_test(test_mode),
    .clk_out    (clk_trk)
  );

  clock_mux u_spi_clock_mux (
    .clk_func   (spi_sclk),
    .clk_test   (core_clk),
    .select_test(test_mode),
    .clk_out    (clk_spi)
  );

  // Rewrite port clock
  // core_clk gated to the edges where the divider rises, rather than the divider's own output.
  // Its edges then come with the core edges, so in simulation the port takes the core's data
  // from before the edge, as the silicon does, and never a record queued on that edge. The gate
  // stays shut in reset, so the first edge of the port is C3.
  clock_gate u_rw_clock_gate (
    .clk        (clk_core),
    .enable     (!rw_divider && core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_rw)
  );

  // Track reset
  reset_sync u_trk_reset (
    .clk      (clk_trk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(trk_rst_n)
  );

  // Rewrite reset
  // The rewrite clock stands still while the core is in reset, because its
  // gate is shut, and its first edge comes two core cycles or more after
  // rst_n rises. The rewrite side therefore takes rst_n itself, which also
  // puts rw_valid and rw_overflow low as soon as rst_n falls. A synchronizer
  // on the stopped clock would pass that edge on only if it had been released
  // before.
  assign rw_rst_n = rst_n;

  // SPI reset
  // The SCLK side has no synchronizer, since SCLK runs only in a frame. It is
  // held while spi_cs_n is high and released by the fall of spi_cs_n, which
  // the constraints time as recovery against the first SCLK edge.
  // Between the rise of rst_n and the core reset's release it is let go for
  // two core cycles, so that its reset net falls once more while spi_cs_n is
  // high. A simulation from an unknown state needs that edge, since SCLK does
  // not run in reset. No frame can act in two core cycles.
  assign spi_release = rst_n && ((spi_armed && !spi_cs_n) || !core_rst_n);

  sg13g2_mux2_1 u_spi_bypass (
    .A0(spi_release),
    .A1(rst_n),
    .S (test_mode),
    .X (spi_rst_n)
  );

endmodule
