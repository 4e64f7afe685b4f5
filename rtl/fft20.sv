module fft20
  import transform_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fft_in_valid,
  input  logic [4:0]  fft_in_index,
  input  logic [31:0] fft_in_data,
  input  logic        fft_in_done,
  input  logic        fft_in_parity,
  output logic        band_out_valid,
  output logic        band_out_last,
  output logic        band_out_parity,
  output logic [63:0] band_out_data,
  output logic        busy
);

  // engine operations per frame, one a cycle
  localparam int PASS_STEPS = 60;

  // word 1 is read five cycles after this step and needs the row-0 result of column 3, issued at step 51
  localparam int OUTPUT_STEP = 51 + ENGINE_LATENCY + 1 - 5;

  typedef enum logic [1:0] {
    ROW_FREE = 2'd0,
    ROW_LOADED = 2'd1,
    ROW_BUSY = 2'd2
  } row_state_t;

  // input buffer
  logic [19:0][31:0]  sample_words;
  logic [19:0]        present;
  logic [4:0]         complete;
  logic               accepted;

  // radix-4 stage
  logic               issue;
  logic [2:0]         issue_group;
  logic [19:0]        issue_mask;
  logic [31:0]        group_sample [4];
  logic               stage_valid;
  logic [2:0]         stage_row;
  logic signed [16:0] sum_real [2];
  logic signed [16:0] sum_imag [2];
  logic signed [16:0] difference_real [2];
  logic signed [16:0] difference_imag [2];
  logic [31:0]        radix4_result [4];

  // store and hold
  logic [4:0][3:0][31:0] store_words;
  row_state_t         row_state [5];
  logic [7:0][31:0]   hold_words;

  // pass
  logic               done_pending;
  logic               done_parity;
  logic               pass_active;
  logic [5:0]         step;
  logic               pass_parity;
  logic               pass_start;
  operation_t         op_code;
  logic [1:0]         op_column;
  logic [2:0]         op_row;
  logic [2:0]         op_twiddle;
  logic [4:0][31:0]   column;
  logic               result_valid;
  logic               result_pair;
  logic [4:0]         result_tag;
  logic [31:0]        result_first;
  logic [31:0]        result_second;
  logic [2:0]         result_row;
  logic [1:0]         result_column;

  // output
  logic               output_active;
  logic [5:0]         output_count;
  logic [3:0]         output_word;
  logic [1:0]         hold_pair;
  logic               output_parity;
  logic [63:0]        output_data;
  logic               output_load;
  logic               output_clk;

  // group completion
  for (genvar g = 0; g < 5; g++) begin : g_complete
    assign complete[g] = present[g] && present[g + 5] && present[g + 10] && present[g + 15];
  end

  assign accepted = fft_in_valid && fft_in_index < 5'd20;

  // a complete group waits for its row, which the previous frame frees before the next frame can start
  always_comb begin
    issue = 1'b0;
    issue_group = 3'd0;
    for (int g = 4; g >= 0; g--) begin
      if (complete[g] && row_state[g] == ROW_FREE) begin
        issue = 1'b1;
        issue_group = 3'(g);
      end
    end
  end

  always_comb begin
    issue_mask = 20'd0;
    if (issue) begin
      for (int n1 = 0; n1 < 4; n1++) begin
        issue_mask[5 * n1 + int'(issue_group)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= 20'd0;
    end else begin
      present <= (present & ~issue_mask) | (accepted ? 20'd1 << fft_in_index : 20'd0);
    end
  end

  // each sample word loads once a frame
  for (genvar n = 0; n < 20; n++) begin : g_sample
    logic        sample_load;
    logic        sample_clk;
    logic [31:0] sample_word;

    assign sample_load = accepted && fft_in_index == 5'(n);

    clock_gate u_sample_gate (
      .clk_in      (clk),
      .enable      (sample_load),
      .test_enable (test_mode),
      .clk_out     (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      if (sample_load) begin
        sample_word <= fft_in_data;
      end
    end

    assign sample_words[n] = sample_word;
  end

  // radix 4, first adds
  always_comb begin
    for (int n1 = 0; n1 < 4; n1++) begin
      group_sample[n1] = sample_words[5 * n1 + int'(issue_group)];
    end
  end

  always_ff @(posedge clk) begin
    sum_real[0] <= 17'($signed(group_sample[0][31:16])) + 17'($signed(group_sample[2][31:16]));
    sum_imag[0] <= 17'($signed(group_sample[0][15:0])) + 17'($signed(group_sample[2][15:0]));
    difference_real[0] <= 17'($signed(group_sample[0][31:16])) - 17'($signed(group_sample[2][31:16]));
    difference_imag[0] <= 17'($signed(group_sample[0][15:0])) - 17'($signed(group_sample[2][15:0]));
    sum_real[1] <= 17'($signed(group_sample[1][31:16])) + 17'($signed(group_sample[3][31:16]));
    sum_imag[1] <= 17'($signed(group_sample[1][15:0])) + 17'($signed(group_sample[3][15:0]));
    difference_real[1] <= 17'($signed(group_sample[1][31:16])) - 17'($signed(group_sample[3][31:16]));
    difference_imag[1] <= 17'($signed(group_sample[1][15:0])) - 17'($signed(group_sample[3][15:0]));
    stage_row <= issue_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  // radix 4, second adds: A[k1] is the sum over n1 of v (-j)^(n1 k1)
  assign radix4_result[0] = {round_quarter(19'(sum_real[0]) + 19'(sum_real[1])),
                             round_quarter(19'(sum_imag[0]) + 19'(sum_imag[1]))};
  assign radix4_result[1] = {round_quarter(19'(difference_real[0]) + 19'(difference_imag[1])),
                             round_quarter(19'(difference_imag[0]) - 19'(difference_real[1]))};
  assign radix4_result[2] = {round_quarter(19'(sum_real[0]) - 19'(sum_real[1])),
                             round_quarter(19'(sum_imag[0]) - 19'(sum_imag[1]))};
  assign radix4_result[3] = {round_quarter(19'(difference_real[0]) - 19'(difference_imag[1])),
                             round_quarter(19'(difference_imag[0]) + 19'(difference_real[1]))};

  // store writes
  assign result_row = result_tag[4:2];
  assign result_column = result_tag[1:0];

  for (genvar r = 0; r < 5; r++) begin : g_store_row
    for (genvar c = 0; c < 4; c++) begin : g_store_column
      logic        radix4_load;
      logic        result_load;
      logic        store_clk;
      logic [31:0] store_word;

      assign radix4_load = stage_valid && stage_row == 3'(r);
      assign result_load = result_valid && result_row == 3'(r) && result_column == 2'(c);

      clock_gate u_store_gate (
        .clk_in      (clk),
        .enable      (radix4_load || result_load),
        .test_enable (test_mode),
        .clk_out     (store_clk)
      );

      always_ff @(posedge store_clk) begin
        if (radix4_load) begin
          store_word <= radix4_result[c];
        end else if (result_load) begin
          store_word <= result_first;
        end
      end

      assign store_words[r][c] = store_word;
    end
  end

  // rows 3 and 4 of the results wait in the hold, so that their rows can take the next frame
  for (genvar h = 0; h < 8; h++) begin : g_hold
    logic        hold_load;
    logic        hold_clk;
    logic [31:0] hold_word;

    assign hold_load = result_valid && result_pair && {result_row == 3'd1, result_column} == 3'(h);

    clock_gate u_hold_gate (
      .clk_in      (clk),
      .enable      (hold_load),
      .test_enable (test_mode),
      .clk_out     (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (hold_load) begin
        hold_word <= result_second;
      end
    end

    assign hold_words[h] = hold_word;
  end

  for (genvar r = 0; r < 5; r++) begin : g_row_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_state[r] <= ROW_FREE;
      end else if (pass_start) begin
        row_state[r] <= ROW_BUSY;
      end else if (stage_valid && stage_row == 3'(r)) begin
        row_state[r] <= ROW_LOADED;
      end else if (r >= 3 && pass_active && step == 6'(PASS_STEPS - 1)) begin
        row_state[r] <= ROW_FREE;
      end else if (r < 3 && output_active && output_count == 6'(8 * r + 4)) begin
        row_state[r] <= ROW_FREE;
      end
    end
  end

  // pass
  assign pass_start = done_pending && !pass_active && row_state[0] == ROW_LOADED && row_state[1] == ROW_LOADED &&
                      row_state[2] == ROW_LOADED && row_state[3] == ROW_LOADED && row_state[4] == ROW_LOADED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      pass_active <= 1'b0;
      step <= 6'd0;
    end else begin
      if (fft_in_done) begin
        done_pending <= 1'b1;
      end else if (pass_start) begin
        done_pending <= 1'b0;
      end
      if (pass_start) begin
        pass_active <= 1'b1;
        step <= 6'd0;
      end else if (pass_active) begin
        pass_active <= step != 6'(PASS_STEPS - 1);
        step <= step + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fft_in_done) begin
      done_parity <= fft_in_parity;
    end
    if (pass_start) begin
      pass_parity <= done_parity;
    end
  end

  // schedule: twiddles of column c + 1 run ahead of the radix-5 operations of column c
  always_comb begin
    logic [5:0] offset;
    logic [1:0] block_column;
    logic       twiddle_block;
    op_code = OP_NONE;
    op_column = 2'd0;
    op_row = 3'd0;
    op_twiddle = 3'd0;
    offset = 6'd0;
    block_column = 2'd0;
    twiddle_block = 1'b0;
    if (step < 6'd8) begin
      twiddle_block = 1'b1;
      block_column = 2'd1;
      offset = step;
    end else if (step < 6'd17) begin
      block_column = 2'd0;
      offset = step - 6'd8;
    end else if (step < 6'd25) begin
      twiddle_block = 1'b1;
      block_column = 2'd2;
      offset = step - 6'd17;
    end else if (step < 6'd34) begin
      block_column = 2'd1;
      offset = step - 6'd25;
    end else if (step < 6'd42) begin
      twiddle_block = 1'b1;
      block_column = 2'd3;
      offset = step - 6'd34;
    end else if (step < 6'd51) begin
      block_column = 2'd2;
      offset = step - 6'd42;
    end else begin
      block_column = 2'd3;
      offset = step - 6'd51;
    end
    op_column = block_column;
    if (twiddle_block) begin
      op_row = 3'(offset[2:1]) + 3'd1;
      op_code = offset[0] ? OP_TWIDDLE_IMAG : OP_TWIDDLE_REAL;
      op_twiddle = twiddle_entry(4'(op_row) * 4'(block_column));
    end else begin
      case (offset)
        6'd0: op_code = OP_SUM;
        6'd1: op_code = OP_BASE;
        6'd2: op_code = OP_ADD_P;
        6'd3: op_code = OP_ROTATE_M1;
        6'd4: op_code = OP_ROTATE_M2;
        6'd5: op_code = OP_BASE;
        6'd6: op_code = OP_SUB_P;
        6'd7: op_code = OP_ROTATE_M1;
        default: op_code = OP_ROTATE_M3;
      endcase
      op_row = op_code == OP_ROTATE_M2 ? 3'd1 : op_code == OP_ROTATE_M3 ? 3'd2 : 3'd0;
    end
    if (!pass_active) begin
      op_code = OP_NONE;
    end
  end

  for (genvar r = 0; r < 5; r++) begin : g_column
    assign column[r] = store_words[r][op_column];
  end

  transform_engine #(
    .INVERSE (1'b0)
  ) u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .op_valid      (pass_active),
    .op_code       (op_code),
    .op_row        (op_row),
    .op_twiddle    (op_twiddle),
    .op_tag        ({op_row, op_column}),
    .column        (column),
    .result_valid  (result_valid),
    .result_pair   (result_pair),
    .result_tag    (result_tag),
    .result_first  (result_first),
    .result_second (result_second)
  );

  // output words, from the store for rows 0 to 2 and from the hold after
  assign output_word = 4'(output_count[5:2]);
  assign hold_pair = 2'(output_word - 4'd6);

  always_comb begin
    if (output_word < 4'd6) begin
      output_data = {store_words[{1'b0, output_word[2:1]}][{output_word[0], 1'b1}], store_words[{1'b0, output_word[2:1]}][{output_word[0], 1'b0}]};
    end else begin
      output_data = {hold_words[{hold_pair, 1'b1}], hold_words[{hold_pair, 1'b0}]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_active <= 1'b0;
      output_count <= 6'd0;
      band_out_valid <= 1'b0;
      band_out_last <= 1'b0;
      band_out_parity <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (pass_active && step == 6'(OUTPUT_STEP)) begin
        output_active <= 1'b1;
        output_count <= 6'd0;
      end else if (output_active) begin
        output_active <= output_count != 6'd36;
        output_count <= output_count + 6'd1;
      end
      band_out_valid <= output_active && output_count[1:0] == 2'd0;
      band_out_last <= output_active && output_count == 6'd36;
      band_out_parity <= output_active && output_count == 6'd36 && output_parity;
      busy <= fft_in_done || done_pending || pass_active || output_active;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_active && step == 6'(OUTPUT_STEP)) begin
      output_parity <= pass_parity;
    end
  end

  // output word, one cycle in four of the output window
  assign output_load = output_active && output_count[1:0] == 2'd0;

  clock_gate u_output_gate (
    .clk_in      (clk),
    .enable      (output_load),
    .test_enable (test_mode),
    .clk_out     (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      band_out_data <= output_data;
    end
  end

  // a sample may only land on a group that is incomplete or transformed in this very cycle
  for (genvar n = 0; n < 20; n++) begin : g_overwrite_check
    always_ff @(posedge clk) begin
      if (rst_n && accepted && fft_in_index == 5'(n)) begin
        assert (!complete[n % 5] || issue && issue_group == 3'(n % 5))
          else $error("fft20: sample %0d overwrote a group that was not yet transformed", n);
      end
    end
  end

endmodule
