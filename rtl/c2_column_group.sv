// C2 column group: four syndrome lanes sharing one key-equation solver and one root search.
// At the end of each pass the lanes drop their syndromes into hold registers, and the solver
// takes the four columns in lane order, one every 12 cycles, while the lanes read the next pass.
// Each solved column goes to the root search, which gives its verdict and the rows of its roots.
module c2_column_group (
  input  logic        clk,
  input  logic        hold_clk,
  input  logic        rst_n,
  input  logic        word_last,
  input  logic [31:0] word_data,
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

  logic [79:0] held [4];
  logic        pending;
  logic [1:0]  next_column;
  logic        solving;
  logic [1:0]  solving_column;
  logic        start;
  logic        solver_busy;
  logic        solver_done;
  logic [47:0] lambda;
  logic [39:0] omega;
  logic [3:0]  length;

  // Lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    c2_syndrome_lane u_lane (
      .clk       (clk),
      .hold_clk  (hold_clk),
      .rst_n     (rst_n),
      .in_last   (word_last),
      .in_data   (word_data[8*k +: 8]),
      .syndromes (held[k])
    );
  end

  // Solver sequencing
  assign start = pending && !solving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      next_column <= 2'd0;
    end else if (word_last) begin
      pending <= 1'b1;
      next_column <= 2'd0;
    end else if (start) begin
      next_column <= next_column + 2'd1;
      if (next_column == 2'd3) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solving <= 1'b0;
      solving_column <= 2'd0;
    end else if (start) begin
      solving <= 1'b1;
      solving_column <= next_column;
    end else if (solver_done) begin
      solving <= 1'b0;
    end
  end

  ribm_solver u_solver (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .syndromes (held[next_column]),
    .busy      (solver_busy),
    .done      (solver_done),
    .lambda    (lambda),
    .omega     (omega),
    .length    (length)
  );

  // Root search
  c2_root_search u_search (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (solver_done),
    .lambda            (lambda),
    .length            (length),
    .load_column       (solving_column),
    .landed            (landed),
    .verdict_valid     (verdict_valid),
    .verdict_column    (verdict_column),
    .verdict_length    (verdict_length),
    .verdict_corrected (verdict_corrected),
    .verdict_failed    (verdict_failed),
    .commit_request    (commit_request),
    .commit_row        (commit_row),
    .commit_grant      (commit_grant)
  );

  // Invariants
  // The hold registers are reloaded 64 cycles after the last load, so all four columns must
  // have been started by then.
  assert property (@(posedge clk) disable iff (!rst_n) !(word_last && pending));
  assert property (@(posedge clk) disable iff (!rst_n) !(start && solver_busy));

endmodule
