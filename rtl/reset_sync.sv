// Reset synchronizer: asynchronous assertion, release after two flops
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // The flops sit in the scan chains, so test mode takes the pad reset past
  // them. A kit mux keeps the bypass one cell that case analysis can cut.
  sg13g2_mux2_1 u_bypass (
    .A0(released),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
