// Key-equation solver for t = 5, shared by the C1 decoder and the C2 audit.
// It runs the reformulated inversionless Berlekamp-Massey algorithm (riBM)
// on 16 processing elements, one iteration per cycle for ten cycles, and
// done comes 11 cycles after start. The locator is delta[5..10] and the
// evaluator delta[0..4], both with the same nonzero scale, which cancels in
// Forney's formula. With syndromes S_i = r(alpha^i) and x = X^-1 for an
// error at locator X, the error value is
//   e = x^10 * Omega(x) / (Lambda_1 x + Lambda_3 x^3 + Lambda_5 x^5),
// that is x^9 Omega(x) / Lambda'(x). With CLOCK_GATES set, delta, theta,
// gamma, k and the iteration count are gated on start or busy. The C2 audit
// leaves it off, because its solvers already sit behind the unit gate.
module ribm_solver #(
  parameter bit CLOCK_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en = 1'b0,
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

  logic [7:0]          delta [ELEMENTS];
  logic [7:0]          theta [ELEMENTS];
  logic [7:0]          delta_next [ELEMENTS];
  logic [7:0]          gamma;
  logic signed [4:0]   k;
  logic [3:0]          iteration;
  logic                swap;
  logic signed [4:0]   half_k;
  logic                load;
  logic                running;
  logic [ELEMENTS-1:0] delta_clk;
  logic [ELEMENTS-1:0] theta_clk;
  logic                gamma_clk;
  logic                k_clk;
  logic                iteration_clk;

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

  assign load = start && !busy;
  assign running = start || busy;

  // Register clocks
  if (CLOCK_GATES) begin : g_gates
    // Gates open in reset
    logic in_reset;

    gate_reset_flag u_reset_flag (
      .clk     (clk),
      .rst_n   (rst_n),
      .in_reset(in_reset)
    );

    for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
      clock_gate u_delta_gate (
        .clk        (clk),
        .enable     (running || in_reset),
        .test_enable(scan_en),
        .gated_clk  (delta_clk[i])
      );

      clock_gate u_theta_gate (
        .clk        (clk),
        .enable     (running || in_reset),
        .test_enable(scan_en),
        .gated_clk  (theta_clk[i])
      );
    end

    clock_gate u_gamma_gate (
      .clk        (clk),
      .enable     (running || in_reset),
      .test_enable(scan_en),
      .gated_clk  (gamma_clk)
    );

    clock_gate u_k_gate (
      .clk        (clk),
      .enable     (running || in_reset),
      .test_enable(scan_en),
      .gated_clk  (k_clk)
    );

    clock_gate u_iteration_gate (
      .clk        (clk),
      .enable     (running || in_reset),
      .test_enable(scan_en),
      .gated_clk  (iteration_clk)
    );
  end else begin : g_free
    assign delta_clk = {ELEMENTS{clk}};
    assign theta_clk = {ELEMENTS{clk}};
    assign gamma_clk = clk;
    assign k_clk = clk;
    assign iteration_clk = clk;
  end

  // Element registers
  // With CLOCK_GATES the gates take the place of the running enable
  for (genvar i = 0; i < ELEMENTS; i++) begin : g_register
    logic [7:0] initial_value;

    if (i < 2 * T) begin : g_syndrome
      assign initial_value = syndromes[8*i +: 8];
    end else if (i == ELEMENTS - 1) begin : g_one
      assign initial_value = 8'h01;
    end else begin : g_zero
      assign initial_value = 8'h00;
    end

    always_ff @(posedge delta_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        delta[i] <= 8'h00;
      end else if (CLOCK_GATES || running) begin
        if (load) begin
          delta[i] <= initial_value;
        end else begin
          delta[i] <= delta_next[i];
        end
      end
    end

    always_ff @(posedge theta_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        theta[i] <= 8'h00;
      end else if (CLOCK_GATES || running) begin
        if (load) begin
          theta[i] <= initial_value;
        end else if (swap) begin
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
  always_ff @(posedge gamma_clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma <= 8'h01;
    end else if (CLOCK_GATES || running) begin
      if (load) begin
        gamma <= 8'h01;
      end else if (swap) begin
        gamma <= delta[0];
      end
    end
  end

  always_ff @(posedge k_clk or negedge rst_n) begin
    if (!rst_n) begin
      k <= 5'sd0;
    end else if (CLOCK_GATES || running) begin
      if (load) begin
        k <= 5'sd0;
      end else if (swap) begin
        k <= -k - 5'sd1;
      end else begin
        k <= k + 5'sd1;
      end
    end
  end

  always_ff @(posedge iteration_clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration <= 4'd0;
    end else if (CLOCK_GATES || running) begin
      if (load) begin
        iteration <= 4'd0;
      end else begin
        iteration <= iteration + 4'd1;
      end
    end
  end

  // Sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (load) begin
        busy <= 1'b1;
      end else if (busy && iteration == 4'(2 * T - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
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
