// C2 syndrome lane: ten Horner accumulators over the 64 rows of one column
module c2_syndrome_lane (
  input  logic        clk,
  input  logic        hold_clk,
  input  logic        rst_n,
  input  logic        in_last,
  input  logic [7:0]  in_data,
  output logic [79:0] syndromes
);

  localparam logic [7:0] ALPHA_POWER [10] = '{
    8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h1d, 8'h3a
  };

  logic [7:0] partial [10];
  logic [7:0] scaled  [10];
  logic [7:0] updated [10];

  // Horner step
  for (genvar i = 0; i < 10; i++) begin : g_syndrome
    gf_mul u_scale (
      .a       (partial[i]),
      .b       (ALPHA_POWER[i]),
      .product (scaled[i])
    );

    assign updated[i] = scaled[i] ^ in_data;
  end

  // Accumulators
  // The accumulators run without an enable. They are cleared after the last row of every
  // column, and the reader sends zeros between words, so they stay at zero until row 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 10; i++) begin
        partial[i] <= 8'h00;
      end
    end else begin
      for (int i = 0; i < 10; i++) begin
        partial[i] <= in_last ? 8'h00 : updated[i];
      end
    end
  end

  // Hold register, clocked only in the cycle of the last row
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      syndromes <= '0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        syndromes[8*i +: 8] <= updated[i];
      end
    end
  end

endmodule
