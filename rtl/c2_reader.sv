// C2 column reader: issues the bank reads of one audit on the fixed schedule and lines up the
// returned words for the lanes. Pass p reads word p (8 lanes) or p/2 (4 lanes) of rows 0 to 63,
// one row per cycle, so consecutive reads rotate through the eight banks. Words come back a
// fixed latency later with rd_data_valid, and a row that has not landed is replaced by zeros.
// Between words the lane input is zero, which the lanes rely on.
module c2_reader #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               buffer,
  input  logic [63:0]        landed,
  output logic               rd_valid,
  output logic [2:0]         rd_bank,
  output logic [8:0]         rd_addr,
  input  logic               rd_data_valid,
  input  logic [63:0]        rd_data,
  output logic               word_last,
  output logic [8*LANES-1:0] word_data,
  output logic [6:0]         rows_landed
);

  localparam int PASSES = 240 / LANES;

  logic [5:0]         issue_row;
  logic [5:0]         issue_pass;
  logic [4:0]         issue_word;
  logic [5:0]         return_row;
  logic [5:0]         return_pass;
  logic               return_landed;
  logic [8*LANES-1:0] return_bytes;

  // Issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      issue_row <= 6'd0;
      issue_pass <= 6'd0;
    end else if (start) begin
      rd_valid <= 1'b1;
      issue_row <= 6'd0;
      issue_pass <= 6'd0;
    end else if (rd_valid) begin
      issue_row <= issue_row + 6'd1;
      if (issue_row == 6'd63) begin
        issue_pass <= issue_pass + 6'd1;
        if (issue_pass == 6'(PASSES - 1)) begin
          rd_valid <= 1'b0;
        end
      end
    end
  end

  if (LANES == 8) begin : g_word_eight
    assign issue_word = issue_pass[4:0];
  end else begin : g_word_four
    assign issue_word = issue_pass[5:1];
  end

  assign rd_bank = issue_row[2:0];
  assign rd_addr = {buffer, issue_row[5:3], issue_word};

  // Return
  assign return_landed = landed[return_row];

  if (LANES == 8) begin : g_bytes_eight
    assign return_bytes = rd_data;
  end else begin : g_bytes_four
    assign return_bytes = return_pass[0] ? rd_data[63:32] : rd_data[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_row <= 6'd0;
      return_pass <= 6'd0;
      rows_landed <= 7'd0;
    end else if (start) begin
      return_row <= 6'd0;
      return_pass <= 6'd0;
      rows_landed <= 7'd0;
    end else if (rd_data_valid) begin
      return_row <= return_row + 6'd1;
      if (return_row == 6'd63) begin
        return_pass <= return_pass + 6'd1;
      end
      if (return_pass == 6'd0) begin
        rows_landed <= rows_landed + 7'(return_landed);
      end
    end
  end

  // Lane input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_last <= 1'b0;
      word_data <= '0;
    end else begin
      word_last <= rd_data_valid && (return_row == 6'd63);
      word_data <= (rd_data_valid && return_landed) ? return_bytes : '0;
    end
  end

endmodule
