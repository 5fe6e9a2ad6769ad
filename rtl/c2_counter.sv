// Per-track root counts of the set under audit, shifted out toward the log at its end
module c2_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         commit_valid,
  input  logic [5:0]   commit_row,
  input  logic [255:0] row_track,
  input  logic         shift,
  output logic [15:0]  head_count,
  output logic         busy
);

  // A set has at most 240 x 5 = 1,200 roots
  localparam int WIDTH = 11;

  logic             row_valid;
  logic [5:0]       row;
  logic             hit_valid;
  logic [3:0]       hit_track;
  logic [WIDTH-1:0] count [16];
  logic [WIDTH-1:0] incremented;

  // Row, then the track that carried it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row <= 6'd0;
      hit_valid <= 1'b0;
      hit_track <= 4'd0;
    end else begin
      row_valid <= commit_valid;
      row <= commit_row;
      hit_valid <= row_valid;
      hit_track <= row_track[4*row +: 4];
    end
  end

  // Counts
  // One root per cycle at most, so the counts share one incrementer. Shifting toward count[0] both hands the counts out in track order and clears them for the
  // next set.
  assign incremented = count[hit_track] + 1'b1;

  for (genvar t = 0; t < 16; t++) begin : g_track
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[t] <= '0;
      end else if (shift) begin
        if (t == 15) begin
          count[t] <= '0;
        end else begin
          count[t] <= count[t + 1];
        end
      end else if (hit_valid && hit_track == 4'(t)) begin
        count[t] <= incremented;
      end
    end
  end

  assign head_count = 16'(count[0]);
  assign busy = row_valid || hit_valid;

  assert property (@(posedge clk) disable iff (!rst_n) !(shift && busy));

endmodule
