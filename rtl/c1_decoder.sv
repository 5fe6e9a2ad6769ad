// C1 decoder for RS(240,230). Body bytes go into the delay SRAM and the
// syndrome accumulators as they arrive. The riBM solver then runs for 11
// cycles, the Chien and Forney walk visits all 240 positions, and only when
// the walk is over are the bytes read back in order, with the saved error
// values XORed in at their positions, or raw when the codeword is not
// correctable. Each stage keeps the header of its own codeword, so codeword
// N+1 arrives while N is searched and N-1 leaves, without any stall.
//
// Occupancy of the delay SRAM. With the last body byte of a codeword in the
// input register in cycle c, the solver starts in c+1 and is done in c+12,
// the walk runs from c+13 to c+252, its result is ready in c+257 and byte 0
// is read at the edge that ends c+258. At the track rate codewords start at
// least 243 x 9.95 / 8.695 = 278 cycles apart, so the previous codeword has
// been read out by then. The SRAM holds this codeword's 240 bytes and the
// body bytes of the next one that arrived in those 257 cycles, at most
// 257 / 1.144 = 224 bytes less its 3 header bytes, which makes 461 of 512
// entries (462 in simulation, as the track and core clock phases drift). Reads then run at one per cycle and writes at one
// per 1.144 cycles, so the count only falls. With bytes at one per cycle
// throughout the peak is 491.
module c1_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       in_valid,
  input  logic       in_sof,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic       out_first,
  output logic       out_last,
  output logic [7:0] out_data,
  output logic [3:0] out_track,
  output logic [7:0] out_set,
  output logic [5:0] out_row,
  output logic [2:0] out_errors,
  output logic       out_uncorrectable,
  output logic       drop_header,
  output logic       drop_short,
  output logic       drop_orphan
);

  localparam logic [7:0] LAST_BYTE = 8'd242;
  localparam logic [7:0] LAST_INDEX = 8'd239;

  // Input register
  logic       in_valid_q;
  logic       in_sof_q;
  logic [7:0] in_data_q;

  // Receive state
  logic       codeword_open;
  logic       discard;
  logic       header_bad;
  logic       orphan_run;
  logic [7:0] byte_count;
  logic [3:0] track;
  logic [7:0] set_number;
  logic [5:0] row;
  logic [8:0] write_pointer;
  logic [8:0] write_base;

  logic       start_byte;
  logic       continue_byte;
  logic       orphan_byte;
  logic       body_byte;
  logic       body_write;
  logic       last_byte;
  logic       complete;

  // Delay SRAM pins
  logic        write_enable;
  logic [8:0]  write_address;
  logic [7:0]  write_data;
  logic        read_enable;
  logic [8:0]  read_pointer;
  logic [15:0] read_data;

  // Solver and walk
  logic [79:0] syndromes;
  logic        solve_start;
  logic        solve_busy;
  logic        solve_done;
  logic [47:0] lambda;
  logic [39:0] omega;
  logic [3:0]  solve_length;
  logic        walk_issue_last;
  logic        walk_done;
  logic [2:0]  root_count;
  logic [39:0] root_positions;
  logic [39:0] root_values;

  // Header of the codeword in each stage
  logic [17:0] solve_header;
  logic [17:0] walk_header;
  logic [3:0]  walk_length;
  logic [17:0] tail_header;
  logic [3:0]  tail_length;
  logic [17:0] output_header;
  logic [2:0]  output_errors;
  logic        output_uncorrectable;
  logic [39:0] output_positions;
  logic [39:0] output_values;
  logic [4:0]  output_slot_valid;
  logic        correctable;

  // Output pipeline
  logic [7:0] read_index;
  logic [7:0] correction;
  logic       access_valid;
  logic       access_first;
  logic       access_last;
  logic [7:0] access_correction;
  logic       data_valid;
  logic       data_first;
  logic       data_last;
  logic [7:0] data_correction;
  logic [7:0] data_raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_sof_q <= 1'b0;
      in_data_q <= 8'h00;
    end else begin
      in_valid_q <= in_valid;
      in_sof_q <= in_valid && in_sof;
      if (in_valid) begin
        in_data_q <= in_data;
      end
    end
  end

  // Byte classification
  assign start_byte = in_valid_q && in_sof_q;
  assign continue_byte = in_valid_q && !in_sof_q && codeword_open;
  assign orphan_byte = in_valid_q && !in_sof_q && !codeword_open;
  assign body_byte = continue_byte && (byte_count >= 8'd3);
  assign body_write = body_byte && !discard;
  assign last_byte = continue_byte && (byte_count == LAST_BYTE);
  assign complete = last_byte && !discard;

  // Framing and header check. A codeword with a bad header keeps its 243
  // bytes, which are discarded silently, so its body is not also an orphan run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_open <= 1'b0;
      discard <= 1'b0;
      header_bad <= 1'b0;
      orphan_run <= 1'b0;
      byte_count <= 8'd0;
      track <= 4'd0;
      set_number <= 8'd0;
      row <= 6'd0;
      drop_header <= 1'b0;
      drop_short <= 1'b0;
      drop_orphan <= 1'b0;
    end else begin
      drop_header <= 1'b0;
      drop_short <= start_byte && codeword_open && !discard;
      drop_orphan <= orphan_byte && !orphan_run;

      if (start_byte) begin
        codeword_open <= 1'b1;
        discard <= 1'b0;
        header_bad <= (in_data_q[7:4] != 4'd0);
        orphan_run <= 1'b0;
        byte_count <= 8'd1;
        track <= in_data_q[3:0];
      end else if (continue_byte) begin
        byte_count <= byte_count + 8'd1;
        if (byte_count == 8'd1) begin
          set_number <= in_data_q;
        end
        if (byte_count == 8'd2) begin
          row <= in_data_q[5:0];
          if (header_bad || (in_data_q[7:6] != 2'd0)) begin
            discard <= 1'b1;
            drop_header <= 1'b1;
          end
        end
        if (last_byte) begin
          codeword_open <= 1'b0;
        end
      end else if (orphan_byte) begin
        orphan_run <= 1'b1;
      end
    end
  end

  // Delay SRAM write side. A codeword cut short is rewound at the next start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      write_base <= 9'd0;
      write_enable <= 1'b0;
      write_address <= 9'd0;
      write_data <= 8'h00;
    end else begin
      write_enable <= body_write;
      if (body_write) begin
        write_address <= write_pointer;
        write_data <= in_data_q;
      end
      if (start_byte) begin
        write_pointer <= write_base;
      end else if (body_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (complete) begin
        write_base <= write_pointer + 9'd1;
      end
    end
  end

  c1_syndrome u_syndrome (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (body_write),
    .first     (byte_count == 8'd3),
    .data      (in_data_q),
    .syndromes (syndromes)
  );

  // Key equation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_start <= 1'b0;
      solve_header <= 18'd0;
    end else begin
      solve_start <= complete;
      if (complete) begin
        solve_header <= {track, set_number, row};
      end
    end
  end

  ribm_solver u_solver (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (solve_start),
    .syndromes (syndromes),
    .busy      (solve_busy),
    .done      (solve_done),
    .lambda    (lambda),
    .omega     (omega),
    .length    (solve_length)
  );

  // Codewords are at least 243 cycles apart, so the walk of one codeword is
  // always over before the solver finishes the next one.
  c1_chien_forney u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (solve_done),
    .lambda     (lambda),
    .omega      (omega),
    .issue_last (walk_issue_last),
    .done       (walk_done),
    .root_count (root_count),
    .positions  (root_positions),
    .values     (root_values)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_header <= 18'd0;
      walk_length <= 4'd0;
      tail_header <= 18'd0;
      tail_length <= 4'd0;
    end else begin
      if (solve_done) begin
        walk_header <= solve_header;
        walk_length <= solve_length;
      end
      if (walk_issue_last) begin
        tail_header <= walk_header;
        tail_length <= walk_length;
      end
    end
  end

  // Decision: correctable when L <= 5 and Lambda has exactly L roots
  assign correctable = (tail_length <= 4'd5) && ({1'b0, root_count} == tail_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_header <= 18'd0;
      output_errors <= 3'd0;
      output_uncorrectable <= 1'b0;
      output_positions <= '0;
      output_values <= '0;
      output_slot_valid <= 5'd0;
    end else if (walk_done) begin
      output_header <= tail_header;
      output_errors <= correctable ? root_count : 3'd0;
      output_uncorrectable <= !correctable;
      output_positions <= root_positions;
      output_values <= root_values;
      for (int k = 0; k < 5; k++) begin
        output_slot_valid[k] <= correctable && (root_count > 3'(k));
      end
    end
  end

  // Read side. The SRAM takes address and enable straight from registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_pointer <= 9'd0;
      read_index <= 8'd0;
    end else if (walk_done) begin
      read_enable <= 1'b1;
      read_index <= 8'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 9'd1;
      read_index <= read_index + 8'd1;
      if (read_index == LAST_INDEX) begin
        read_enable <= 1'b0;
      end
    end
  end

  delay_ram u_delay_ram (
    .clk     (clk),
    .a_en    (write_enable),
    .a_addr  (write_address),
    .a_wdata ({8'h00, write_data}),
    .b_en    (read_enable),
    .b_addr  (read_pointer),
    .b_rdata (read_data)
  );

  // Correction for the byte being read
  always_comb begin
    correction = 8'h00;
    for (int k = 0; k < 5; k++) begin
      if (output_slot_valid[k] && (output_positions[8*k +: 8] == read_index)) begin
        correction = correction | output_values[8*k +: 8];
      end
    end
  end

  // The SRAM output goes straight into a register, without an enable,
  // because its clock-to-output leaves little of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_last <= 1'b0;
      access_correction <= 8'h00;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_correction <= 8'h00;
      data_raw <= 8'h00;
    end else begin
      access_valid <= read_enable;
      access_first <= read_enable && (read_index == 8'd0);
      access_last <= read_enable && (read_index == LAST_INDEX);
      access_correction <= correction;
      data_valid <= access_valid;
      data_first <= access_first;
      data_last <= access_last;
      data_correction <= access_correction;
      data_raw <= read_data[7:0];
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_data <= 8'h00;
      out_track <= 4'd0;
      out_set <= 8'd0;
      out_row <= 6'd0;
      out_errors <= 3'd0;
      out_uncorrectable <= 1'b0;
    end else begin
      out_valid <= data_valid;
      out_first <= data_first;
      out_last <= data_last;
      if (data_valid) begin
        out_data <= data_raw ^ data_correction;
      end
      if (data_first) begin
        {out_track, out_set, out_row} <= output_header;
        out_errors <= output_errors;
        out_uncorrectable <= output_uncorrectable;
      end
    end
  end

endmodule
