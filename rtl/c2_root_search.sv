// C2 root search: tests the error locator of one column at all 64 rows, eight per cycle.
// Row j of a column has the locator X = alpha^(63-j), so it is a root when
// Lambda(alpha^(j+192)) = 0. Each term register holds Lambda_k alpha^(8ck) for chunk c, and
// eight fixed multipliers per term add the offsets alpha^(k(u+192)) of the rows 8c+u.
// After the eight chunks the root count gives the verdict, and the roots of a corrected column
// at landed rows are offered one per cycle to the track counters.
module c2_root_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [47:0] lambda,
  input  logic [3:0]  length,
  input  logic [1:0]  load_column,
  input  logic [63:0] landed,
  output logic        verdict_valid,
  output logic [1:0]  verdict_column,
  output logic [3:0]  verdict_length,
  output logic        verdict_corrected,
  output logic        verdict_failed,
  output logic        commit_request,
  output logic [5:0]  commit_row,
  input  logic        commit_grant
);

  function automatic logic [7:0] alpha_power(int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int n = 0; n < exponent % 255; n++) begin
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
    end
    return power;
  endfunction

  logic [7:0]  constant_term;
  logic [7:0]  term [1:5];
  logic [7:0]  term_step [1:5];
  logic [7:0]  value [8];
  logic        searching;
  logic [2:0]  chunk;
  logic [7:0]  roots;
  logic        roots_valid;
  logic        roots_last;
  logic [63:0] root_rows;
  logic [2:0]  root_count;
  logic [2:0]  chunk_count;
  logic [63:0] commit_rows;
  logic [63:0] lower_rows;
  logic [63:0] lowest_row;
  logic [5:0]  lowest_index;

  // Locator evaluation at rows 8c..8c+7
  for (genvar u = 0; u < 8; u++) begin : g_row
    logic [7:0] product [1:5];

    for (genvar k = 1; k <= 5; k++) begin : g_term
      localparam logic [7:0] OFFSET = alpha_power(k * (u + 192));

      gf_mul u_offset (
        .a       (term[k]),
        .b       (OFFSET),
        .product (product[k])
      );
    end

    assign value[u] = constant_term ^ product[1] ^ product[2] ^ product[3] ^ product[4]
                    ^ product[5];
  end

  for (genvar k = 1; k <= 5; k++) begin : g_step
    localparam logic [7:0] STEP = alpha_power(8 * k);

    gf_mul u_step (
      .a       (term[k]),
      .b       (STEP),
      .product (term_step[k])
    );
  end

  // Term registers and chunk count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constant_term <= 8'h00;
      for (int k = 1; k <= 5; k++) begin
        term[k] <= 8'h00;
      end
      verdict_length <= 4'd0;
      verdict_column <= 2'd0;
      searching <= 1'b0;
      chunk <= 3'd0;
    end else if (load) begin
      constant_term <= lambda[7:0];
      for (int k = 1; k <= 5; k++) begin
        term[k] <= lambda[8*k +: 8];
      end
      verdict_length <= length;
      verdict_column <= load_column;
      searching <= 1'b1;
      chunk <= 3'd0;
    end else if (searching) begin
      for (int k = 1; k <= 5; k++) begin
        term[k] <= term_step[k];
      end
      chunk <= chunk + 3'd1;
      if (chunk == 3'd7) begin
        searching <= 1'b0;
      end
    end
  end

  // Root flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roots <= 8'h00;
      roots_valid <= 1'b0;
      roots_last <= 1'b0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        roots[u] <= searching && (value[u] == 8'h00);
      end
      roots_valid <= searching;
      roots_last <= searching && (chunk == 3'd7);
    end
  end

  // Root rows and count
  always_comb begin
    chunk_count = 3'd0;
    for (int u = 0; u < 8; u++) begin
      chunk_count = chunk_count + 3'(roots[u]);
    end
  end

  // Three bits hold the count, because Lambda_0 is the product of the solver's nonzero scale
  // factors, and a nonzero locator of degree 5 or less has at most five roots.
  // The row shift runs every cycle, because only its value in the verdict cycle is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_rows <= '0;
      root_count <= 3'd0;
      verdict_valid <= 1'b0;
    end else begin
      root_rows <= {roots, root_rows[63:8]};
      if (load) begin
        root_count <= 3'd0;
      end else if (roots_valid) begin
        root_count <= root_count + chunk_count;
      end
      verdict_valid <= roots_last;
    end
  end

  // Verdict
  assign verdict_corrected = (verdict_length != 4'd0) && (verdict_length <= 4'd5)
                           && (verdict_length[2:0] == root_count);
  assign verdict_failed = (verdict_length != 4'd0) && !verdict_corrected;

  // Lowest pending root
  always_comb begin
    lower_rows = commit_rows;
    for (int span = 1; span < 64; span = span * 2) begin
      lower_rows = lower_rows | (lower_rows << span);
    end
    lowest_row = commit_rows & ~(lower_rows << 1);
  end

  always_comb begin
    lowest_index = 6'd0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int row = 0; row < 64; row++) begin
        if (row[bit_index]) begin
          lowest_index[bit_index] = lowest_index[bit_index] | lowest_row[row];
        end
      end
    end
  end

  // Track commits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_rows <= '0;
    end else if (verdict_valid && verdict_corrected) begin
      commit_rows <= root_rows & landed;
    end else if (commit_grant) begin
      commit_rows <= commit_rows & ~lowest_row;
    end
  end

  assign commit_request = commit_rows != '0;
  assign commit_row = lowest_index;

  // The roots of the last column must be taken before the next verdict
  assert property (@(posedge clk) disable iff (!rst_n) !(verdict_valid && commit_request));

endmodule
