// Key-equation solver for t = 5, shared by the C1 decoder and the C2 audit.
// It runs the reformulated inversionless Berlekamp-Massey algorithm (riBM)
// on 16 processing elements, one iteration per cycle for ten cycles, and
// done comes 11 cycles after start. The locator is delta[5..10] and the
// evaluator delta[0..4], both with the same nonzero scale, which cancels in
// Forney's formula. With syndromes S_i = r(alpha^i) and x = X^-1 for an
// error at locator X, the error value is
//   e = x^10 * Omega(x) / (Lambda_1 x + Lambda_3 x^3 + Lambda_5 x^5),
// that is x^9 Omega(x) / Lambda'(x).
module ribm_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [79:0] syndromes,
  output logic        busy,
  output logic        done,
  output logic [47:0] lambda,
  output logic [39:0] omega,
  output logic [3:0]  length
);

  localparam int T = 5;
  localparam int ELEMENTS = 3 * T + 1;

  logic [7:0]        delta [ELEMENTS];
  logic [7:0]        theta [ELEMENTS];
  logic [7:0]        delta_next [ELEMENTS];
  logic [7:0]        gamma;
  logic signed [4:0] k;
  logic [3:0]        iteration;
  logic              swap;
  logic signed [4:0] half_k;

  // Processing elements
  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    logic [7:0] upper;
    logic [7:0] gamma_term;
    logic [7:0] theta_term;

    if (i == ELEMENTS - 1) begin : g_top
      assign upper = 8'h00;
    end else begin : g_inner
      assign upper = delta[i + 1];
    end

    gf_mul u_gamma_mul (
      .a       (upper),
      .b       (gamma),
      .product (gamma_term)
    );

    gf_mul u_theta_mul (
      .a       (theta[i]),
      .b       (delta[0]),
      .product (theta_term)
    );

    assign delta_next[i] = gamma_term ^ theta_term;
  end

  assign swap = (delta[0] != 8'h00) && !k[4];

  // Element registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ELEMENTS; i++) begin
        delta[i] <= 8'h00;
        theta[i] <= 8'h00;
      end
    end else if (start && !busy) begin
      for (int i = 0; i < ELEMENTS; i++) begin
        if (i < 2 * T) begin
          delta[i] <= syndromes[8*i +: 8];
          theta[i] <= syndromes[8*i +: 8];
        end else if (i == ELEMENTS - 1) begin
          delta[i] <= 8'h01;
          theta[i] <= 8'h01;
        end else begin
          delta[i] <= 8'h00;
          theta[i] <= 8'h00;
        end
      end
    end else if (busy) begin
      for (int i = 0; i < ELEMENTS; i++) begin
        delta[i] <= delta_next[i];
        if (swap) begin
          if (i == ELEMENTS - 1) begin
            theta[i] <= 8'h00;
          end else begin
            theta[i] <= delta[i + 1];
          end
        end
      end
    end
  end

  // Scale and step count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma <= 8'h01;
      k <= 5'sd0;
    end else if (start && !busy) begin
      gamma <= 8'h01;
      k <= 5'sd0;
    end else if (busy) begin
      if (swap) begin
        gamma <= delta[0];
        k <= -k - 5'sd1;
      end else begin
        k <= k + 5'sd1;
      end
    end
  end

  // Sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      iteration <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'(2 * T - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Results
  for (genvar i = 0; i <= T; i++) begin : g_lambda
    assign lambda[8*i +: 8] = delta[T + i];
  end

  for (genvar i = 0; i < T; i++) begin : g_omega
    assign omega[8*i +: 8] = delta[i];
  end

  // k = 2t - 2L after the last iteration, so k is even
  assign half_k = k >>> 1;
  assign length = 4'(5'(T) - half_k);

endmodule
