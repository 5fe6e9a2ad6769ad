// Flag that opens a unit's clock gates while its reset holds
// A register behind a gate takes its reset on a clock edge in simulation when its reset net
// started low and never fell, as it can from an unknown start, so the gates stay open in reset.
// The flag falls on the first falling edge after the release, so no gate passes the first rising
// edge out of reset unless its own enable asks for it.
module gate_reset_flag (
  input  logic clk,
  input  logic rst_n,
  output logic in_reset
);

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

endmodule
