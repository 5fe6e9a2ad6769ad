// Chien search and Forney step of the C1 decoder. On start it loads the
// solver's Lambda and Omega and walks the 240 byte positions in arrival order,
// one per cycle, evaluating at x = X^-1 = alpha^(j+16) for byte j. A root
// gets the value e = x^10 Omega(x) / (odd part of Lambda(x)) through the
// pipelined inverse, and the first five roots are kept as (position, value).
// done pulses with the final list five cycles after the last position. The
// terms and the position are gated on start or walking, and the root list on
// a root found.
module c1_chien_forney (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [47:0] lambda,
  input  logic [39:0] omega,
  output logic        issue_last,
  output logic        done,
  output logic [2:0]  root_count,
  output logic [39:0] positions,
  output logic [39:0] values
);

  localparam int INVERSE_LATENCY = 2;
  localparam logic [7:0] LAST_POSITION = 8'd239;

  // Term k at byte 0 is Lambda_k alpha^(16k), then steps by alpha^k
  localparam logic [7:0] LAMBDA_START [6] = '{8'h01, 8'h4c, 8'h9d, 8'h46, 8'h5f, 8'hfd};
  localparam logic [7:0] LAMBDA_STEP  [6] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20};

  // Omega term k carries the x^10 of the formula: alpha^(16(k+10)), alpha^(k+10)
  localparam logic [7:0] OMEGA_START [5] = '{8'he6, 8'he3, 8'h82, 8'h51, 8'h12};
  localparam logic [7:0] OMEGA_STEP  [5] = '{8'h74, 8'he8, 8'hcd, 8'h87, 8'h13};

  logic [7:0] lambda_term [6];
  logic [7:0] lambda_first [6];
  logic [7:0] lambda_next [6];
  logic [7:0] omega_term [5];
  logic [7:0] omega_first [5];
  logic [7:0] omega_next [5];
  logic       walking;
  logic       stepping;
  logic [7:0] position;
  logic       position_clk;

  logic [7:0] even_sum;
  logic [7:0] odd_sum;
  logic [7:0] omega_sum;

  logic       eval_valid;
  logic       eval_first;
  logic       eval_last;
  logic       eval_root;
  logic [7:0] eval_position;
  logic [7:0] eval_numerator;
  logic [7:0] eval_denominator;

  logic       delay_valid [INVERSE_LATENCY];
  logic       delay_first [INVERSE_LATENCY];
  logic       delay_last [INVERSE_LATENCY];
  logic       delay_root [INVERSE_LATENCY];
  logic [7:0] delay_position [INVERSE_LATENCY];
  logic [7:0] delay_numerator [INVERSE_LATENCY];
  logic [7:0] inverse;

  logic       value_valid;
  logic       value_first;
  logic       value_last;
  logic       value_root;
  logic [7:0] value_position;
  logic [7:0] error_value;
  logic [7:0] product;

  logic [2:0] count_base;
  logic       root_found;
  logic [4:0] positions_clk;
  logic [4:0] values_clk;

  // Gates open in reset
  logic in_reset;

  gate_reset_flag u_reset_flag (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_reset(in_reset)
  );

  // Chien registers
  assign stepping = start || walking;
  assign issue_last = walking && (position == LAST_POSITION);

  for (genvar k = 0; k < 6; k++) begin : g_lambda
    logic lambda_clk;

    gf_mul u_first (.a(lambda[8*k +: 8]), .b(LAMBDA_START[k]), .product(lambda_first[k]));
    gf_mul u_step (.a(lambda_term[k]), .b(LAMBDA_STEP[k]), .product(lambda_next[k]));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stepping || in_reset),
      .test_enable(scan_en),
      .gated_clk  (lambda_clk)
    );

    always_ff @(posedge lambda_clk or negedge rst_n) begin
      if (!rst_n) begin
        lambda_term[k] <= 8'h00;
      end else if (start) begin
        lambda_term[k] <= lambda_first[k];
      end else begin
        lambda_term[k] <= lambda_next[k];
      end
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_omega
    logic omega_clk;

    gf_mul u_first (.a(omega[8*k +: 8]), .b(OMEGA_START[k]), .product(omega_first[k]));
    gf_mul u_step (.a(omega_term[k]), .b(OMEGA_STEP[k]), .product(omega_next[k]));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stepping || in_reset),
      .test_enable(scan_en),
      .gated_clk  (omega_clk)
    );

    always_ff @(posedge omega_clk or negedge rst_n) begin
      if (!rst_n) begin
        omega_term[k] <= 8'h00;
      end else if (start) begin
        omega_term[k] <= omega_first[k];
      end else begin
        omega_term[k] <= omega_next[k];
      end
    end
  end

  clock_gate u_position_gate (
    .clk        (clk),
    .enable     (stepping || in_reset),
    .test_enable(scan_en),
    .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'd0;
    end else if (start) begin
      position <= 8'd0;
    end else begin
      position <= position + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
    end else if (issue_last) begin
      walking <= 1'b0;
    end
  end

  // Evaluation
  assign even_sum = lambda_term[0] ^ lambda_term[2] ^ lambda_term[4];
  assign odd_sum = lambda_term[1] ^ lambda_term[3] ^ lambda_term[5];
  assign omega_sum = omega_term[0] ^ omega_term[1] ^ omega_term[2] ^ omega_term[3]
                     ^ omega_term[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
      eval_first <= 1'b0;
      eval_last <= 1'b0;
      eval_root <= 1'b0;
      eval_position <= 8'd0;
      eval_numerator <= 8'h00;
      eval_denominator <= 8'h00;
    end else begin
      eval_valid <= walking;
      eval_first <= walking && (position == 8'd0);
      eval_last <= issue_last;
      eval_root <= walking && (even_sum == odd_sum);
      eval_position <= position;
      eval_numerator <= omega_sum;
      eval_denominator <= odd_sum;
    end
  end

  // Inverse of the derivative term, side data kept in step
  gf_inverse u_inverse (
    .clk     (clk),
    .rst_n   (rst_n),
    .value   (eval_denominator),
    .inverse (inverse)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < INVERSE_LATENCY; s++) begin
        delay_valid[s] <= 1'b0;
        delay_first[s] <= 1'b0;
        delay_last[s] <= 1'b0;
        delay_root[s] <= 1'b0;
        delay_position[s] <= 8'd0;
        delay_numerator[s] <= 8'h00;
      end
    end else begin
      delay_valid[0] <= eval_valid;
      delay_first[0] <= eval_first;
      delay_last[0] <= eval_last;
      delay_root[0] <= eval_root;
      delay_position[0] <= eval_position;
      delay_numerator[0] <= eval_numerator;
      for (int s = 1; s < INVERSE_LATENCY; s++) begin
        delay_valid[s] <= delay_valid[s-1];
        delay_first[s] <= delay_first[s-1];
        delay_last[s] <= delay_last[s-1];
        delay_root[s] <= delay_root[s-1];
        delay_position[s] <= delay_position[s-1];
        delay_numerator[s] <= delay_numerator[s-1];
      end
    end
  end

  // Forney product
  gf_mul u_forney (
    .a       (delay_numerator[INVERSE_LATENCY-1]),
    .b       (inverse),
    .product (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      value_first <= 1'b0;
      value_last <= 1'b0;
      value_root <= 1'b0;
      value_position <= 8'd0;
      error_value <= 8'h00;
    end else begin
      value_valid <= delay_valid[INVERSE_LATENCY-1];
      value_first <= delay_first[INVERSE_LATENCY-1];
      value_last <= delay_last[INVERSE_LATENCY-1];
      value_root <= delay_root[INVERSE_LATENCY-1];
      value_position <= delay_position[INVERSE_LATENCY-1];
      error_value <= product;
    end
  end

  // Root list
  assign count_base = value_first ? 3'd0 : root_count;
  assign root_found = value_valid && value_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= value_valid && value_last;
      if (value_valid) begin
        if (value_root && count_base != 3'd7) begin
          root_count <= count_base + 3'd1;
        end else begin
          root_count <= count_base;
        end
      end
    end
  end

  // A root goes into the slot that the count points at
  for (genvar k = 0; k < 5; k++) begin : g_root
    clock_gate u_position_gate (
      .clk        (clk),
      .enable     (root_found || in_reset),
      .test_enable(scan_en),
      .gated_clk  (positions_clk[k])
    );

    clock_gate u_value_gate (
      .clk        (clk),
      .enable     (root_found || in_reset),
      .test_enable(scan_en),
      .gated_clk  (values_clk[k])
    );

    always_ff @(posedge positions_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        positions[8*k +: 8] <= 8'd0;
      end else if (count_base == 3'(k)) begin
        positions[8*k +: 8] <= value_position;
      end
    end

    always_ff @(posedge values_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        values[8*k +: 8] <= 8'h00;
      end else if (count_base == 3'(k)) begin
        values[8*k +: 8] <= error_value;
      end
    end
  end

endmodule
