// Pipelined GF(2^8) inverse in the composite field GF((2^4)^2), two cycles of
// latency, zero maps to zero. The value is mapped to a_h y + a_l with
// y^2 = y + 8 over GF(16) = GF(2)[x]/(x^4 + x + 1), whose inverse is
// (a_h y + a_h + a_l) / (8 a_h^2 + a_h a_l + a_l^2). The first stage forms
// that norm, the second inverts it in GF(16), multiplies and maps back.
module gf_inverse (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // Images of the basis bits, polynomial basis alpha^i to composite and back
  localparam logic [7:0] TO_COMPOSITE [8] = '{8'h01, 8'h21, 8'h47, 8'h2b,
                                              8'h3d, 8'hc8, 8'h4f, 8'h13};
  localparam logic [7:0] FROM_COMPOSITE [8] = '{8'h01, 8'h4e, 8'h99, 8'h44,
                                                8'hcf, 8'h03, 8'hd2, 8'hb6};

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] scaled;
    logic [3:0] product;
    scaled = b;
    product = 4'h0;
    for (int i = 0; i < 4; i++) begin
      product = product ^ ({4{a[i]}} & scaled);
      scaled = {scaled[2:0], 1'b0} ^ ({4{scaled[3]}} & 4'h3);
    end
    return product;
  endfunction

  function automatic logic [3:0] gf16_square(input logic [3:0] a);
    return ({4{a[0]}} & 4'h1) ^ ({4{a[1]}} & 4'h4) ^ ({4{a[2]}} & 4'h3)
           ^ ({4{a[3]}} & 4'hc);
  endfunction

  // 8 a^2
  function automatic logic [3:0] gf16_scaled_square(input logic [3:0] a);
    return ({4{a[0]}} & 4'h8) ^ ({4{a[1]}} & 4'h6) ^ ({4{a[2]}} & 4'hb)
           ^ ({4{a[3]}} & 4'ha);
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    case (a)
      4'h1: return 4'h1;
      4'h2: return 4'h9;
      4'h3: return 4'he;
      4'h4: return 4'hd;
      4'h5: return 4'hb;
      4'h6: return 4'h7;
      4'h7: return 4'h6;
      4'h8: return 4'hf;
      4'h9: return 4'h2;
      4'ha: return 4'hc;
      4'hb: return 4'h5;
      4'hc: return 4'ha;
      4'hd: return 4'h4;
      4'he: return 4'h3;
      4'hf: return 4'h8;
      default: return 4'h0;
    endcase
  endfunction

  logic [7:0] composite;
  logic [3:0] norm;
  logic [3:0] stage_high;
  logic [3:0] stage_low;
  logic [3:0] stage_norm;
  logic [3:0] norm_inverse;
  logic [7:0] result;

  // Stage 1: basis change and norm
  always_comb begin
    composite = 8'h00;
    for (int i = 0; i < 8; i++) begin
      composite = composite ^ ({8{value[i]}} & TO_COMPOSITE[i]);
    end
  end

  assign norm = gf16_scaled_square(composite[7:4])
                ^ gf16_mul(composite[7:4], composite[3:0])
                ^ gf16_square(composite[3:0]);

  // Stage 2: norm inverse, products and the way back
  assign norm_inverse = gf16_inverse(stage_norm);

  always_comb begin
    logic [7:0] product;
    product = {gf16_mul(stage_high, norm_inverse),
               gf16_mul(stage_high ^ stage_low, norm_inverse)};
    result = 8'h00;
    for (int i = 0; i < 8; i++) begin
      result = result ^ ({8{product[i]}} & FROM_COMPOSITE[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_high <= 4'h0;
      stage_low <= 4'h0;
      stage_norm <= 4'h0;
      inverse <= 8'h00;
    end else begin
      stage_high <= composite[7:4];
      stage_low <= composite[3:0];
      stage_norm <= norm;
      inverse <= result;
    end
  end

endmodule
