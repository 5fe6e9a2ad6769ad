// Clocks and resets of the core.
// Each clock domain releases its reset through a synchronizer of its own, and
// the rewrite clock divides core_clk by two. The forwarded rw_clk is a
// falling-edge register of the inverted divider and rises 1.5 core periods
// after each rewrite data launch. In test mode every clock is core_clk and
// every reset is the pad reset.
module clock_reset (
  input  logic core_clk,
  input  logic trk_clk,
  input  logic spi_sclk,
  input  logic rst_n,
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

  sg13g2_mux2_1 u_datapath_bypass (
    .A0(datapath_release),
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

  clock_mux u_rw_clock_mux (
    .clk_func   (rw_divider),
    .clk_test   (core_clk),
    .select_test(test_mode),
    .clk_out    (clk_rw)
  );

  // Track and rewrite resets
  reset_sync u_trk_reset (
    .clk      (clk_trk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(trk_rst_n)
  );

  reset_sync u_rw_reset (
    .clk      (clk_rw),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rw_rst_n)
  );

  // SPI reset
  // The SCLK side has no synchronizer, since SCLK runs only in a frame. It is
  // held while spi_cs_n is high and released by the fall of spi_cs_n, which
  // the constraints time as recovery against the first SCLK edge.
  assign spi_release = core_rst_n && !spi_cs_n && spi_armed;

  sg13g2_mux2_1 u_spi_bypass (
    .A0(spi_release),
    .A1(rst_n),
    .S (test_mode),
    .X (spi_rst_n)
  );

endmodule
