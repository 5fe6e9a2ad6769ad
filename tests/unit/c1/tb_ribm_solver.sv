// Unit testbench of the riBM solver
module tb_ribm_solver;

  localparam int MAX_VECTORS = 4096;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [79:0] syndromes;
  logic        busy;
  logic        done;
  logic [47:0] lambda;
  logic [39:0] omega;
  logic [3:0]  length;

  logic [171:0] vectors [MAX_VECTORS];
  string        vector_file;
  string        result_file;
  int           result_handle;
  int           count;
  int           passed;
  int           failed;
  int           latency;

  ribm_solver dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .syndromes (syndromes),
    .busy      (busy),
    .done      (done),
    .lambda    (lambda),
    .omega     (omega),
    .length    (length)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Protocol checks
  always @(posedge clk) begin
    if (rst_n && done && busy) begin
      $error("done and busy together");
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "solver_vectors.hex";
    end
    if (!$value$plusargs("results=%s", result_file)) begin
      result_file = "solver_results.txt";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = 'x;
    end
    $readmemh(vector_file, vectors);
    result_handle = $fopen(result_file, "w");
    passed = 0;
    failed = 0;

    rst_n = 1'b0;
    start = 1'b0;
    syndromes = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);

    for (int v = 0; v < count; v++) begin
      logic [79:0] expected_syndromes;
      logic [47:0] expected_lambda;
      logic [39:0] expected_omega;
      logic [3:0]  expected_length;
      {expected_syndromes, expected_lambda, expected_omega, expected_length} = vectors[v];

      // Most starts come in the cycle after done, some in the done cycle itself
      if (v % 5 != 0) begin
        @(posedge clk);
      end
      #1;
      start = 1'b1;
      syndromes = expected_syndromes;
      @(posedge clk);
      #1;
      start = 1'b0;
      syndromes = 'x;
      latency = 1;

      // A start while busy must be ignored
      if (v % 3 == 1) begin
        @(posedge clk);
        #1;
        latency++;
        start = 1'b1;
        syndromes = ~expected_syndromes;
        @(posedge clk);
        #1;
        latency++;
        start = 1'b0;
        syndromes = 'x;
      end

      while (!done) begin
        if (!busy) begin
          $error("vector %0d: busy low before done", v);
          failed++;
          break;
        end
        @(posedge clk);
        #1;
        latency++;
      end

      if (latency > 12) begin
        $error("vector %0d: done %0d cycles after start", v, latency);
        failed++;
      end

      $fwrite(result_handle, "%h %h %h\n", lambda, omega, length);
      if (lambda !== expected_lambda || omega !== expected_omega || length !== expected_length) begin
        $error("vector %0d: lambda %h omega %h L %0d, expected %h %h %0d", v, lambda, omega,
               length, expected_lambda, expected_omega, expected_length);
        failed++;
      end else begin
        passed++;
      end

      // Results must stay until the next start
      if (v % 4 == 2) begin
        repeat (5) @(posedge clk);
        #1;
        if (lambda !== expected_lambda || omega !== expected_omega || length !== expected_length) begin
          $error("vector %0d: results changed while idle", v);
          failed++;
        end
      end
    end

    $fclose(result_handle);
    $display("solver latency %0d cycles from start to done", latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1, "solver bench failed");
    end
    $finish;
  end

endmodule
