// C1 syndrome accumulators, S_i = r(alpha^i) by Horner as body bytes arrive.
// Each syndrome byte has its own gate, open on every byte of an open codeword.
module c1_syndrome (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        first,
  input  logic [7:0]  data,
  output logic [79:0] syndromes
);

  localparam logic [7:0] ROOT [10] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10,
                                       8'h20, 8'h40, 8'h80, 8'h1d, 8'h3a};

  // Gates open in reset
  logic in_reset;

  gate_reset_flag u_reset_flag (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_reset(in_reset)
  );

  for (genvar i = 0; i < 10; i++) begin : g_syndrome
    logic [7:0] scaled;
    logic       syndrome_clk;

    gf_mul u_step (
      .a       (syndromes[8*i +: 8]),
      .b       (ROOT[i]),
      .product (scaled)
    );

    clock_gate u_gate (
      .clk        (clk),
      .enable     (enable || in_reset),
      .test_enable(scan_en),
      .gated_clk  (syndrome_clk)
    );

    // The first body byte restarts the sum, so no clear cycle is needed. The
    // header bytes and discarded codewords pass through too, but the solver
    // only takes the sums of a complete codeword, before the next byte comes.
    always_ff @(posedge syndrome_clk or negedge rst_n) begin
      if (!rst_n) begin
        syndromes[8*i +: 8] <= 8'h00;
      end else begin
        syndromes[8*i +: 8] <= (first ? 8'h00 : scaled) ^ data;
      end
    end
  end

endmodule
