module ifft20
  import transform_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        band_in_valid,
  input  logic        band_in_first,
  input  logic [31:0] band_in_data,
  output logic        ifft_out_valid,
  output logic [3:0]  ifft_out_index,
  output logic [63:0] ifft_out_data,
  output logic        ifft_out_done,
  output logic        band_hold
);

  localparam int PASS_STEPS = 60;
  localparam int TWIDDLE_STEPS = 24;

  // collection
  logic [4:0]         count;
  logic [4:0]         arriving;
  logic               accepted;
  logic [31:0]        line [16];
  logic               line_hold;
  logic               line_shift;
  logic               held_valid;
  logic               line_clk;

  // radix-4 stage, one output a cycle for four cycles after each of samples 15 to 19
  logic               butterfly_active;
  logic [2:0]         butterfly_row;
  logic [1:0]         butterfly_n1;
  logic               butterfly_last;
  logic signed [17:0] near_real;
  logic signed [17:0] near_imag;
  logic signed [17:0] far_real;
  logic signed [17:0] far_imag;
  logic               write_valid;
  logic [2:0]         write_row;
  logic [1:0]         write_column;
  logic               write_last;
  logic [31:0]        write_data;

  // store
  logic [4:0][3:0][31:0] store_words;

  // pass
  logic               pass_active;
  logic [5:0]         step;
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
  logic               twiddle_result;

  // output pairing: column 0 or 2 waits for column 1 or 3
  logic [31:0]        waiting_first;
  logic [31:0]        waiting_second;
  logic [31:0]        later_data;
  logic [3:0]         later_index;
  logic               later_valid;
  logic               later_last;
  logic               done_next;

  function automatic logic signed [16:0] rotated_real(input logic [31:0] value, input logic [1:0] power);
    case (power)
      2'd0: return 17'($signed(value[31:16]));
      2'd1: return -17'($signed(value[15:0]));
      2'd2: return -17'($signed(value[31:16]));
      default: return 17'($signed(value[15:0]));
    endcase
  endfunction

  function automatic logic signed [16:0] rotated_imag(input logic [31:0] value, input logic [1:0] power);
    case (power)
      2'd0: return 17'($signed(value[15:0]));
      2'd1: return 17'($signed(value[31:16]));
      2'd2: return -17'($signed(value[15:0]));
      default: return -17'($signed(value[31:16]));
    endcase
  endfunction

  // collection
  assign arriving = band_in_first ? 5'd0 : count;
  assign accepted = band_in_valid && (band_in_first || count < 5'd20);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd20;
    end else if (accepted) begin
      count <= arriving + 5'd1;
    end
  end

  // The butterflies of a row read the line in the four cycles after its last sample. A frame may begin one to
  // three cycles after sample 15 to 19 of the frame before, so a sample that arrives while the line must hold stays
  // in the partition's band input register, which band_hold stops, and shifts in once the row's reads are done,
  // at most three cycles later. The next sample of its frame comes four cycles after it, so a sample that arrives
  // while one waits is the first of a frame that cuts the waiting one's frame short: the register takes it in
  // place of the waiting sample, which no frame needs, and it waits in turn.
  assign line_hold = butterfly_active && butterfly_n1 != 2'd3;
  assign line_shift = (band_in_valid || held_valid) && !line_hold;
  assign band_hold = (band_in_valid || held_valid) && line_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= band_hold;
    end
  end

  clock_gate u_line_gate (
    .clk_in      (clk),
    .enable      (line_shift),
    .test_enable (test_mode),
    .clk_out     (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (line_shift) begin
      line[0] <= band_in_data;
      for (int i = 1; i < 16; i++) begin
        line[i] <= line[i - 1];
      end
    end
  end

  // samples k2, k2 + 5, k2 + 10 and k2 + 15 sit at fixed taps once sample k2 + 15 is in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      butterfly_active <= 1'b0;
      butterfly_n1 <= 2'd0;
    end else if (accepted && arriving >= 5'd15) begin
      butterfly_active <= 1'b1;
      butterfly_n1 <= 2'd0;
    end else if (butterfly_active) begin
      butterfly_active <= butterfly_n1 != 2'd3;
      butterfly_n1 <= butterfly_n1 + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted && arriving >= 5'd15) begin
      butterfly_row <= 3'(arriving - 5'd15);
      butterfly_last <= arriving == 5'd19;
    end
  end

  // A[n1] is the sum over k1 of Y[5 k1 + k2] j^(k1 n1)
  always_ff @(posedge clk) begin
    near_real <= 18'(rotated_real(line[15], 2'd0)) + 18'(rotated_real(line[10], butterfly_n1));
    near_imag <= 18'(rotated_imag(line[15], 2'd0)) + 18'(rotated_imag(line[10], butterfly_n1));
    far_real <= 18'(rotated_real(line[5], 2'(2 * butterfly_n1))) + 18'(rotated_real(line[0], 2'(3 * butterfly_n1)));
    far_imag <= 18'(rotated_imag(line[5], 2'(2 * butterfly_n1))) + 18'(rotated_imag(line[0], 2'(3 * butterfly_n1)));
    write_row <= butterfly_row;
    write_column <= butterfly_n1;
    write_last <= butterfly_last && butterfly_n1 == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= butterfly_active;
    end
  end

  assign write_data = {round_quarter(19'(near_real) + 19'(far_real)), round_quarter(19'(near_imag) + 19'(far_imag))};

  // store writes
  assign result_row = result_tag[4:2];
  assign result_column = result_tag[1:0];
  assign twiddle_result = result_valid && !result_pair && result_row != 3'd0;

  for (genvar r = 0; r < 5; r++) begin : g_store_row
    for (genvar c = 0; c < 4; c++) begin : g_store_column
      logic        radix4_load;
      logic        twiddle_load;
      logic        store_clk;
      logic [31:0] store_word;

      assign radix4_load = write_valid && write_row == 3'(r) && write_column == 2'(c);
      assign twiddle_load = twiddle_result && result_row == 3'(r) && result_column == 2'(c);

      clock_gate u_store_gate (
        .clk_in      (clk),
        .enable      (radix4_load || twiddle_load),
        .test_enable (test_mode),
        .clk_out     (store_clk)
      );

      always_ff @(posedge store_clk) begin
        if (radix4_load) begin
          store_word <= write_data;
        end else if (twiddle_load) begin
          store_word <= result_first;
        end
      end

      assign store_words[r][c] = store_word;
    end
  end

  // pass start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      step <= 6'd0;
    end else if (write_valid && write_last) begin
      pass_active <= 1'b1;
      step <= 6'd0;
    end else if (pass_active) begin
      pass_active <= step != 6'(PASS_STEPS - 1);
      step <= step + 6'd1;
    end
  end

  // schedule: all twiddles, then the radix-5 operations of columns 0 and 1 interleaved, then of 2 and 3
  always_comb begin
    logic [5:0] offset;
    logic [4:0] pair_offset;
    op_code = OP_NONE;
    op_column = 2'd0;
    op_row = 3'd0;
    op_twiddle = 3'd0;
    offset = 6'd0;
    pair_offset = 5'd0;
    if (step < 6'(TWIDDLE_STEPS)) begin
      op_column = 2'(step[4:3]) + 2'd1;
      op_row = 3'(step[2:1]) + 3'd1;
      op_code = step[0] ? OP_TWIDDLE_IMAG : OP_TWIDDLE_REAL;
      op_twiddle = twiddle_entry(4'(op_row) * 4'(op_column));
    end else begin
      offset = step - 6'(TWIDDLE_STEPS);
      if (offset < 6'd18) begin
        pair_offset = 5'(offset);
        op_column = 2'd0;
      end else begin
        pair_offset = 5'(offset - 6'd18);
        op_column = 2'd2;
      end
      if (pair_offset < 5'd2) begin
        op_column = op_column + 2'(pair_offset[0]);
        op_code = OP_SUM;
      end else begin
        op_column = op_column + 2'(pair_offset >= 5'd6 && pair_offset < 5'd10 || pair_offset >= 5'd14);
        case ((pair_offset - 5'd2) & 5'd3)
          5'd0: op_code = OP_BASE;
          5'd1: op_code = pair_offset < 5'd10 ? OP_ADD_P : OP_SUB_P;
          5'd2: op_code = OP_ROTATE_M1;
          default: op_code = pair_offset < 5'd10 ? OP_ROTATE_M2 : OP_ROTATE_M3;
        endcase
      end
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
    .INVERSE (1'b1)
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

  // output: word j = 2 n2 + column / 2 holds z[4 n2 + column - 1] and z[4 n2 + column]
  logic radix5_result;
  logic final_result;
  logic waiting_load;
  logic later_load;
  logic waiting_clk;
  logic later_clk;
  logic output_clk;

  assign radix5_result = result_valid && (result_pair || result_row == 3'd0);
  assign final_result = result_valid && result_pair && result_row == 3'd2 && result_column == 2'd3;
  assign waiting_load = radix5_result && !result_column[0];
  assign later_load = radix5_result && result_column[0];

  clock_gate u_waiting_gate (
    .clk_in      (clk),
    .enable      (waiting_load),
    .test_enable (test_mode),
    .clk_out     (waiting_clk)
  );

  clock_gate u_later_gate (
    .clk_in      (clk),
    .enable      (later_load),
    .test_enable (test_mode),
    .clk_out     (later_clk)
  );

  clock_gate u_output_gate (
    .clk_in      (clk),
    .enable      (later_load || later_valid),
    .test_enable (test_mode),
    .clk_out     (output_clk)
  );

  always_ff @(posedge waiting_clk) begin
    if (waiting_load) begin
      waiting_first <= result_first;
      waiting_second <= result_second;
    end
  end

  always_ff @(posedge output_clk) begin
    if (later_load) begin
      ifft_out_data <= {result_first, waiting_first};
    end else if (later_valid) begin
      ifft_out_data <= {later_data, waiting_second};
    end
  end

  always_ff @(posedge later_clk) begin
    if (later_load) begin
      later_data <= result_second;
      later_index <= {3'd5 - result_row, result_column[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ifft_out_valid <= 1'b0;
      ifft_out_done <= 1'b0;
      later_valid <= 1'b0;
      later_last <= 1'b0;
      done_next <= 1'b0;
      ifft_out_index <= 4'd0;
    end else begin
      if (radix5_result && result_column[0]) begin
        ifft_out_index <= {result_row[2:0], result_column[1]};
      end else if (later_valid) begin
        ifft_out_index <= later_index;
      end
      ifft_out_valid <= radix5_result && result_column[0] || later_valid;
      later_valid <= radix5_result && result_column[0] && result_pair;
      later_last <= final_result;
      done_next <= later_last;
      ifft_out_done <= done_next;
    end
  end

  // A frame that begins 77 to 79 cycles after the one before writes its first radix-4 outputs in steps 57 to 59
  // of the pass. The engine takes a column at the step that reads it, and columns 0, 1, 2 and 3 are last read at
  // steps 37, 41, 55 and 59, so a write fails only where the pass reads its column at a later step.
  function automatic logic [5:0] last_read_step(input logic [1:0] store_column);
    case (store_column)
      2'd0: return 6'd37;
      2'd1: return 6'd41;
      2'd2: return 6'd55;
      default: return 6'd59;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n && write_valid && pass_active) begin
      assert (step >= last_read_step(write_column))
        else $error("ifft20: the radix-4 output of the next frame met column %0d of the pass at step %0d",
                    write_column, step);
    end
  end

endmodule
