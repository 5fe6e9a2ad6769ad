// C1 decoder for RS(240,230). Body bytes go into the delay SRAM and the
// syndrome accumulators as they arrive. The riBM solver then runs for 11
// cycles, the Chien and Forney walk visits all 240 positions, and only when
// the walk is over are the bytes read back in order, with the saved error
// values XORed in at their positions, or raw when the codeword is not
// correctable. Each stage keeps the header of its own codeword, so codeword
// N+1 arrives while N is searched and N-1 leaves, without any stall. The
// input byte, receive registers, SRAM write registers and syndromes are gated
// on a track byte, the solver while it loads or iterates, the walk while it
// steps, and each header, root list, read pointer and output register on its
// own load.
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
  input  logic       scan_en,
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
  logic       in_data_clk;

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
  logic [8:0] pointer_step;
  logic       byte_count_clk;
  logic       track_clk;
  logic       set_number_clk;
  logic       row_clk;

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
  logic        write_data_clk;
  logic        read_enable;
  logic        reading;
  logic [8:0]  read_pointer;
  logic [8:0]  read_step;
  logic        read_index_clk;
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
  logic [17:0] received_header;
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
  logic        walk_length_clk;
  logic        tail_length_clk;
  logic        verdict_clk;
  logic        slot_valid_clk;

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
  logic       out_data_clk;
  logic       out_set_clk;
  logic       out_row_clk;
  logic       out_verdict_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_sof_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_sof_q <= in_valid && in_sof;
    end
  end

  // Gates open in reset
  logic in_reset;

  gate_reset_flag u_reset_flag (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_reset(in_reset)
  );

  clock_gate u_in_data_gate (
    .clk        (clk),
    .enable     (in_valid || in_reset),
    .test_enable(scan_en),
    .gated_clk  (in_data_clk)
  );

  always_ff @(posedge in_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= 8'h00;
    end else begin
      in_data_q <= in_data;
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
      end else if (continue_byte) begin
        if (byte_count == 8'd2) begin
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

  // Receive registers, gated on a track byte
  clock_gate u_byte_count_gate (
    .clk        (clk),
    .enable     (in_valid_q || in_reset),
    .test_enable(scan_en),
    .gated_clk  (byte_count_clk)
  );

  clock_gate u_track_gate (
    .clk        (clk),
    .enable     (in_valid_q || in_reset),
    .test_enable(scan_en),
    .gated_clk  (track_clk)
  );

  clock_gate u_set_number_gate (
    .clk        (clk),
    .enable     (in_valid_q || in_reset),
    .test_enable(scan_en),
    .gated_clk  (set_number_clk)
  );

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (in_valid_q || in_reset),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge byte_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 8'd0;
    end else if (start_byte) begin
      byte_count <= 8'd1;
    end else if (continue_byte) begin
      byte_count <= byte_count + 8'd1;
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= 4'd0;
    end else if (start_byte) begin
      track <= in_data_q[3:0];
    end
  end

  always_ff @(posedge set_number_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_number <= 8'd0;
    end else if (continue_byte && byte_count == 8'd1) begin
      set_number <= in_data_q;
    end
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 6'd0;
    end else if (continue_byte && byte_count == 8'd2) begin
      row <= in_data_q[5:0];
    end
  end

  // Delay SRAM write side. A codeword cut short is rewound at the next start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= body_write;
    end
  end

  // The address and data registers take every track byte, since the SRAM
  // reads them only with write_enable. The 9-bit registers have two gates
  // each, of five and four flops.
  for (genvar g = 0; g < 2; g++) begin : g_write_side
    localparam int LOW = 5 * g;
    localparam int WIDTH = 5 - g;

    logic pointer_clk;
    logic base_clk;
    logic address_clk;

    clock_gate u_pointer_gate (
      .clk        (clk),
      .enable     (in_valid_q || in_reset),
      .test_enable(scan_en),
      .gated_clk  (pointer_clk)
    );

    clock_gate u_base_gate (
      .clk        (clk),
      .enable     (in_valid_q || in_reset),
      .test_enable(scan_en),
      .gated_clk  (base_clk)
    );

    clock_gate u_address_gate (
      .clk        (clk),
      .enable     (in_valid_q || in_reset),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[LOW +: WIDTH] <= '0;
      end else if (start_byte) begin
        write_pointer[LOW +: WIDTH] <= write_base[LOW +: WIDTH];
      end else if (body_write) begin
        write_pointer[LOW +: WIDTH] <= pointer_step[LOW +: WIDTH];
      end
    end

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_base[LOW +: WIDTH] <= '0;
      end else if (complete) begin
        write_base[LOW +: WIDTH] <= pointer_step[LOW +: WIDTH];
      end
    end

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_address[LOW +: WIDTH] <= '0;
      end else begin
        write_address[LOW +: WIDTH] <= write_pointer[LOW +: WIDTH];
      end
    end
  end

  assign pointer_step = write_pointer + 9'd1;

  clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (in_valid_q || in_reset),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 8'h00;
    end else begin
      write_data <= in_data_q;
    end
  end

  c1_syndrome u_syndrome (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en (scan_en),
    .enable    (continue_byte),
    .first     (byte_count == 8'd3),
    .data      (in_data_q),
    .syndromes (syndromes)
  );

  // Key equation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_start <= 1'b0;
    end else begin
      solve_start <= complete;
    end
  end

  // The header is taken a cycle after the last byte, with solve_start. The
  // receive registers change only on the next codeword's first or later
  // bytes, so they still hold it then.
  for (genvar g = 0; g < 3; g++) begin : g_solve_header
    logic header_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (solve_start || in_reset),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        solve_header[6*g +: 6] <= 6'd0;
      end else begin
        solve_header[6*g +: 6] <= received_header[6*g +: 6];
      end
    end
  end

  assign received_header = {track, set_number, row};

  ribm_solver #(
    .CLOCK_GATES(1'b1)
  ) u_solver (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en (scan_en),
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
    .scan_en  (scan_en),
    .start      (solve_done),
    .lambda     (lambda),
    .omega      (omega),
    .issue_last (walk_issue_last),
    .done       (walk_done),
    .root_count (root_count),
    .positions  (root_positions),
    .values     (root_values)
  );

  // Walk and tail stages
  for (genvar g = 0; g < 3; g++) begin : g_stage_header
    logic walk_clk;
    logic tail_clk;

    clock_gate u_walk_gate (
      .clk        (clk),
      .enable     (solve_done || in_reset),
      .test_enable(scan_en),
      .gated_clk  (walk_clk)
    );

    clock_gate u_tail_gate (
      .clk        (clk),
      .enable     (walk_issue_last || in_reset),
      .test_enable(scan_en),
      .gated_clk  (tail_clk)
    );

    always_ff @(posedge walk_clk or negedge rst_n) begin
      if (!rst_n) begin
        walk_header[6*g +: 6] <= 6'd0;
      end else begin
        walk_header[6*g +: 6] <= solve_header[6*g +: 6];
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_header[6*g +: 6] <= 6'd0;
      end else begin
        tail_header[6*g +: 6] <= walk_header[6*g +: 6];
      end
    end
  end

  clock_gate u_walk_length_gate (
    .clk        (clk),
    .enable     (solve_done || in_reset),
    .test_enable(scan_en),
    .gated_clk  (walk_length_clk)
  );

  clock_gate u_tail_length_gate (
    .clk        (clk),
    .enable     (walk_issue_last || in_reset),
    .test_enable(scan_en),
    .gated_clk  (tail_length_clk)
  );

  always_ff @(posedge walk_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_length <= 4'd0;
    end else begin
      walk_length <= solve_length;
    end
  end

  always_ff @(posedge tail_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_length <= 4'd0;
    end else begin
      tail_length <= walk_length;
    end
  end

  // Decision: correctable when L <= 5 and Lambda has exactly L roots
  assign correctable = (tail_length <= 4'd5) && ({1'b0, root_count} == tail_length);

  // Output stage, gated on walk_done
  for (genvar g = 0; g < 3; g++) begin : g_output_header
    logic header_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (walk_done || in_reset),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        output_header[6*g +: 6] <= 6'd0;
      end else begin
        output_header[6*g +: 6] <= tail_header[6*g +: 6];
      end
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_output_root
    logic position_clk;
    logic value_clk;

    clock_gate u_position_gate (
      .clk        (clk),
      .enable     (walk_done || in_reset),
      .test_enable(scan_en),
      .gated_clk  (position_clk)
    );

    clock_gate u_value_gate (
      .clk        (clk),
      .enable     (walk_done || in_reset),
      .test_enable(scan_en),
      .gated_clk  (value_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        output_positions[8*k +: 8] <= 8'd0;
      end else begin
        output_positions[8*k +: 8] <= root_positions[8*k +: 8];
      end
    end

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        output_values[8*k +: 8] <= 8'h00;
      end else begin
        output_values[8*k +: 8] <= root_values[8*k +: 8];
      end
    end
  end

  clock_gate u_verdict_gate (
    .clk        (clk),
    .enable     (walk_done || in_reset),
    .test_enable(scan_en),
    .gated_clk  (verdict_clk)
  );

  clock_gate u_slot_valid_gate (
    .clk        (clk),
    .enable     (walk_done || in_reset),
    .test_enable(scan_en),
    .gated_clk  (slot_valid_clk)
  );

  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_errors <= 3'd0;
      output_uncorrectable <= 1'b0;
    end else begin
      output_errors <= correctable ? root_count : 3'd0;
      output_uncorrectable <= !correctable;
    end
  end

  always_ff @(posedge slot_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_slot_valid <= 5'd0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        output_slot_valid[k] <= correctable && (root_count > 3'(k));
      end
    end
  end

  // Read side. The SRAM takes address and enable straight from registers.
  assign reading = walk_done || read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else if (walk_done) begin
      read_enable <= 1'b1;
    end else if (read_enable && read_index == LAST_INDEX) begin
      read_enable <= 1'b0;
    end
  end

  clock_gate u_read_index_gate (
    .clk        (clk),
    .enable     (reading || in_reset),
    .test_enable(scan_en),
    .gated_clk  (read_index_clk)
  );

  always_ff @(posedge read_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 8'd0;
    end else if (walk_done) begin
      read_index <= 8'd0;
    end else begin
      read_index <= read_index + 8'd1;
    end
  end

  // Five and four flops
  for (genvar g = 0; g < 2; g++) begin : g_read_pointer
    localparam int LOW = 5 * g;
    localparam int WIDTH = 5 - g;

    logic pointer_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (read_enable || in_reset),
      .test_enable(scan_en),
      .gated_clk  (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[LOW +: WIDTH] <= '0;
      end else if (!walk_done) begin
        read_pointer[LOW +: WIDTH] <= read_step[LOW +: WIDTH];
      end
    end
  end

  assign read_step = read_pointer + 9'd1;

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
    end else begin
      out_valid <= data_valid;
      out_first <= data_first;
      out_last <= data_last;
    end
  end

  clock_gate u_out_data_gate (
    .clk        (clk),
    .enable     (data_valid || in_reset),
    .test_enable(scan_en),
    .gated_clk  (out_data_clk)
  );

  clock_gate u_out_set_gate (
    .clk        (clk),
    .enable     (data_first || in_reset),
    .test_enable(scan_en),
    .gated_clk  (out_set_clk)
  );

  clock_gate u_out_row_gate (
    .clk        (clk),
    .enable     (data_first || in_reset),
    .test_enable(scan_en),
    .gated_clk  (out_row_clk)
  );

  clock_gate u_out_verdict_gate (
    .clk        (clk),
    .enable     (data_first || in_reset),
    .test_enable(scan_en),
    .gated_clk  (out_verdict_clk)
  );

  always_ff @(posedge out_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'h00;
    end else begin
      out_data <= data_raw ^ data_correction;
    end
  end

  // Header of the first byte, with the track beside the verdict
  always_ff @(posedge out_set_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_set <= 8'd0;
    end else begin
      out_set <= output_header[13:6];
    end
  end

  always_ff @(posedge out_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_row <= 6'd0;
    end else begin
      out_row <= output_header[5:0];
    end
  end

  always_ff @(posedge out_verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_track <= 4'd0;
      out_errors <= 3'd0;
      out_uncorrectable <= 1'b0;
    end else begin
      out_track <= output_header[17:14];
      out_errors <= output_errors;
      out_uncorrectable <= output_uncorrectable;
    end
  end

endmodule
