// GF(2^8) multiplier over x^8 + x^4 + x^3 + x^2 + 1
module gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // Mastrovito form: b is scaled by alpha^i, a selects the terms. Put a
  // broadcast operand on b, so that the scaled copies are shared.
  always_comb begin
    logic [7:0] scaled;
    scaled = b;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({8{a[i]}} & scaled);
      scaled = {scaled[6:0], 1'b0} ^ ({8{scaled[7]}} & 8'h1d);
    end
  end

endmodule
