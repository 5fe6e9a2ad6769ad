// Chip top of Prehnite-RAW: the core and its 64-pad ring
module prehnite #(
  parameter int LANES = 4
) (
  input  logic       core_clk,
  input  logic       trk_clk,
  input  logic [7:0] trk_data,
  input  logic       trk_sof,
  input  logic       trk_valid,
  output logic       rw_clk,
  output logic [7:0] rw_data,
  output logic       rw_valid,
  input  logic       rw_hold,
  output logic       rw_overflow,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_irq,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode
);

  logic       core_clk_in;
  logic       trk_clk_in;
  logic [7:0] trk_data_in;
  logic       trk_sof_in;
  logic       trk_valid_in;
  logic       rw_clk_out;
  logic [7:0] rw_data_out;
  logic       rw_valid_out;
  logic       rw_hold_in;
  logic       rw_overflow_out;
  logic       spi_sclk_in;
  logic       spi_cs_n_in;
  logic       spi_mosi_in;
  logic       spi_miso_out;
  logic       spi_irq_out;
  logic       rst_n_in;
  logic       scan_en_in;
  logic       test_mode_in;

  prehnite_core #(
    .LANES(LANES)
  ) u_core (
    .core_clk   (core_clk_in),
    .trk_clk    (trk_clk_in),
    .trk_data   (trk_data_in),
    .trk_sof    (trk_sof_in),
    .trk_valid  (trk_valid_in),
    .rw_clk     (rw_clk_out),
    .rw_data    (rw_data_out),
    .rw_valid   (rw_valid_out),
    .rw_hold    (rw_hold_in),
    .rw_overflow(rw_overflow_out),
    .spi_sclk   (spi_sclk_in),
    .spi_cs_n   (spi_cs_n_in),
    .spi_mosi   (spi_mosi_in),
    .spi_miso   (spi_miso_out),
    .spi_irq    (spi_irq_out),
    .rst_n      (rst_n_in),
    .scan_en    (scan_en_in),
    .test_mode  (test_mode_in)
  );

  // Every pad is kept, so that synthesis leaves the ring whole

  // Track input, west side
  (* keep *) sg13g2_IOPadIn u_pad_trk_clk (.pad(trk_clk), .p2c(trk_clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_trk_sof (.pad(trk_sof), .p2c(trk_sof_in));
  (* keep *) sg13g2_IOPadIn u_pad_trk_valid (.pad(trk_valid), .p2c(trk_valid_in));
  for (genvar i = 0; i < 8; i++) begin : g_trk_data
    (* keep *) sg13g2_IOPadIn u_pad (.pad(trk_data[i]), .p2c(trk_data_in[i]));
  end

  // Rewrite port, east side
  (* keep *) sg13g2_IOPadOut30mA u_pad_rw_clk (.pad(rw_clk), .c2p(rw_clk_out));
  (* keep *) sg13g2_IOPadOut30mA u_pad_rw_valid (.pad(rw_valid), .c2p(rw_valid_out));
  (* keep *) sg13g2_IOPadOut30mA u_pad_rw_overflow (.pad(rw_overflow), .c2p(rw_overflow_out));
  (* keep *) sg13g2_IOPadIn u_pad_rw_hold (.pad(rw_hold), .p2c(rw_hold_in));
  for (genvar i = 0; i < 8; i++) begin : g_rw_data
    (* keep *) sg13g2_IOPadOut30mA u_pad (.pad(rw_data[i]), .c2p(rw_data_out[i]));
  end

  // SPI and core clock, north side
  (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  (* keep *) sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));
  (* keep *) sg13g2_IOPadOut30mA u_pad_spi_irq (.pad(spi_irq), .c2p(spi_irq_out));

  // Reset and test, south side
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));

  // Supply pads, eight of each kind; the floorplan gives each its side and slot
  for (genvar i = 0; i < 8; i++) begin : g_supply
    (* keep *) sg13g2_IOPadVdd u_vdd ();
    (* keep *) sg13g2_IOPadVss u_vss ();
    (* keep *) sg13g2_IOPadIOVdd u_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_iovss ();
  end

endmodule
