module transform_engine
  import transform_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            op_valid,
  input  operation_t      op_code,
  input  logic [2:0]      op_row,
  input  logic [2:0]      op_twiddle,
  input  logic [4:0]      op_tag,
  input  logic [4:0][31:0] column,
  output logic            result_valid,
  output logic            result_pair,
  output logic [4:0]      result_tag,
  output logic [31:0]     result_first,
  output logic [31:0]     result_second
);

  // constants from tests/cases/fft20/gen_constants.py, which also proves the radix-5 factoring exact
  // exponents, entry 0 first: 1, 2, 3, 4, 6, 8, 9, 12
  localparam logic signed [7:0][15:0] FORWARD_TWIDDLE_REAL = {-16'sd26510, -16'sd31164, -16'sd26510, -16'sd10126, 16'sd10126, 16'sd19261, 16'sd26510, 16'sd31164};
  localparam logic signed [7:0][15:0] FORWARD_TWIDDLE_IMAG = {16'sd19261, -16'sd10126, -16'sd19261, -16'sd31164, -16'sd31164, -16'sd26510, -16'sd19261, -16'sd10126};
  localparam logic signed [15:0] FORWARD_E = 16'sd6554;
  localparam logic signed [15:0] FORWARD_Q = 16'sd3277;
  localparam logic signed [15:0] FORWARD_P = 16'sd7327;
  localparam logic signed [15:0] FORWARD_M1 = 16'sd3852;
  localparam logic signed [15:0] FORWARD_M2 = 16'sd2381;
  localparam logic signed [15:0] FORWARD_M3 = 16'sd10085;
  localparam logic signed [7:0][15:0] INVERSE_TWIDDLE_REAL = {-16'sd26510, -16'sd31164, -16'sd26510, -16'sd10126, 16'sd10126, 16'sd19261, 16'sd26510, 16'sd31164};
  localparam logic signed [7:0][15:0] INVERSE_TWIDDLE_IMAG = {-16'sd19261, 16'sd10126, 16'sd19261, 16'sd31164, 16'sd31164, 16'sd26510, 16'sd19261, 16'sd10126};
  localparam logic signed [15:0] INVERSE_E = 16'sd16384;
  localparam logic signed [15:0] INVERSE_Q = 16'sd8192;
  localparam logic signed [15:0] INVERSE_P = 16'sd18318;
  localparam logic signed [15:0] INVERSE_M1 = 16'sd9630;
  localparam logic signed [15:0] INVERSE_M2 = 16'sd5952;
  localparam logic signed [15:0] INVERSE_M3 = 16'sd25212;

  localparam logic signed [7:0][15:0] TWIDDLE_REAL = INVERSE ? INVERSE_TWIDDLE_REAL : FORWARD_TWIDDLE_REAL;
  localparam logic signed [7:0][15:0] TWIDDLE_IMAG = INVERSE ? INVERSE_TWIDDLE_IMAG : FORWARD_TWIDDLE_IMAG;
  localparam logic signed [15:0] CONSTANT_E = INVERSE ? INVERSE_E : FORWARD_E;
  localparam logic signed [15:0] CONSTANT_Q = INVERSE ? INVERSE_Q : FORWARD_Q;
  localparam logic signed [15:0] CONSTANT_P = INVERSE ? INVERSE_P : FORWARD_P;
  localparam logic signed [15:0] CONSTANT_M1 = INVERSE ? INVERSE_M1 : FORWARD_M1;
  localparam logic signed [15:0] CONSTANT_M2 = INVERSE ? INVERSE_M2 : FORWARD_M2;
  localparam logic signed [15:0] CONSTANT_M3 = INVERSE ? INVERSE_M3 : FORWARD_M3;

  // radix-5 results are formed at twice their scale, so they round one bit further down
  localparam int TWIDDLE_SHIFT = 15;
  localparam int RADIX5_SHIFT = INVERSE ? 15 : 16;
  localparam logic signed [35:0] TWIDDLE_HALF = 36'sd1 <<< (TWIDDLE_SHIFT - 1);
  localparam logic signed [35:0] RADIX5_HALF = 36'sd1 <<< (RADIX5_SHIFT - 1);

  // the rotation j I is added to the first result of a pair in the inverse transform, -j I in the forward one
  localparam bit ROTATE_FIRST_DOWN = !INVERSE;

  logic signed [15:0] real_part [5];
  logic signed [15:0] imag_part [5];

  // pre-add stage
  logic signed [17:0] head_real;
  logic signed [17:0] head_imag;
  logic signed [17:0] outer_real;
  logic signed [17:0] outer_imag;
  logic signed [17:0] inner_real;
  logic signed [17:0] inner_imag;
  operation_t         code_1;
  logic [2:0]         twiddle_1;
  logic [4:0]         tag_1;

  // operand stage
  logic signed [19:0] operand_real;
  logic signed [19:0] operand_imag;
  logic signed [19:0] lane_operand [2];
  logic signed [15:0] lane_constant [2];
  operation_t         code_2;
  logic [4:0]         tag_2;

  // multiply stages
  logic signed [28:0] low_product [2];
  logic signed [27:0] high_product [2];
  logic signed [35:0] product [2];
  operation_t         code_3;
  logic [4:0]         tag_3;
  operation_t         code_4;
  logic [4:0]         tag_4;

  // accumulate stage
  logic signed [35:0] term [2];
  logic signed [35:0] first_real;
  logic signed [35:0] first_imag;
  logic signed [35:0] second_real;
  logic signed [35:0] second_imag;
  operation_t         code_5;
  logic [4:0]         tag_5;

  // stage clocks
  logic [4:0]         recent_activity;
  logic               stage_load;
  logic               stage_clk;
  logic               first_load;
  logic               first_clk;
  logic               second_load;
  logic               second_clk;

  function automatic logic signed [15:0] saturate(input logic signed [35:0] value, input int shift);
    logic signed [35:0] scaled;
    scaled = value >>> shift;
    if (scaled > 36'sd32767) begin
      return 16'sh7fff;
    end
    if (scaled < -36'sd32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  // -(-32768) - (-32768) needs the eighteenth bit
  function automatic logic signed [17:0] pair_sum(input logic signed [15:0] left, input logic signed [15:0] right,
                                                  input logic [1:0] left_sign, input logic [1:0] right_sign);
    logic signed [17:0] left_term;
    logic signed [17:0] right_term;
    left_term = left_sign == 2'b01 ? 18'(left) : left_sign == 2'b11 ? -18'(left) : 18'sd0;
    right_term = right_sign == 2'b01 ? 18'(right) : right_sign == 2'b11 ? -18'(right) : 18'sd0;
    return left_term + right_term;
  endfunction

  for (genvar i = 0; i < 5; i++) begin : g_parts
    assign real_part[i] = column[i][31:16];
    assign imag_part[i] = column[i][15:0];
  end

  // signs of b1, b4 (outer pair) and b2, b3 (inner pair): 01 adds, 11 subtracts, 00 leaves out
  logic [1:0] sign_1;
  logic [1:0] sign_2;
  logic [1:0] sign_3;
  logic [1:0] sign_4;
  logic [1:0] head_weight;

  always_comb begin
    sign_1 = 2'b00;
    sign_2 = 2'b00;
    sign_3 = 2'b00;
    sign_4 = 2'b00;
    head_weight = 2'd0;
    case (op_code)
      OP_TWIDDLE_REAL, OP_TWIDDLE_IMAG: begin
        sign_1 = op_row == 3'd1 ? 2'b01 : 2'b00;
        sign_2 = op_row == 3'd2 ? 2'b01 : 2'b00;
        sign_3 = op_row == 3'd3 ? 2'b01 : 2'b00;
        sign_4 = op_row == 3'd4 ? 2'b01 : 2'b00;
      end
      OP_SUM: begin
        head_weight = 2'd1;
        sign_1 = 2'b01;
        sign_2 = 2'b01;
        sign_3 = 2'b01;
        sign_4 = 2'b01;
      end
      OP_BASE: begin
        head_weight = 2'd2;
        sign_1 = 2'b11;
        sign_2 = 2'b11;
        sign_3 = 2'b11;
        sign_4 = 2'b11;
      end
      OP_ADD_P, OP_SUB_P: begin
        sign_1 = 2'b01;
        sign_2 = 2'b11;
        sign_3 = 2'b11;
        sign_4 = 2'b01;
      end
      OP_ROTATE_M1: begin
        sign_1 = 2'b01;
        sign_2 = 2'b01;
        sign_3 = 2'b11;
        sign_4 = 2'b11;
      end
      OP_ROTATE_M2: begin
        sign_1 = 2'b01;
        sign_4 = 2'b11;
      end
      OP_ROTATE_M3: begin
        sign_2 = 2'b01;
        sign_3 = 2'b11;
      end
      default: begin
      end
    endcase
  end

  // The stage registers load on every edge but settle to fixed values five cycles after the last operation or
  // reset, since op_tag and op_twiddle move only with an issued operation. The gate stays open for those cycles.
  always_ff @(posedge clk) begin
    recent_activity <= {recent_activity[3:0], op_valid || !rst_n};
  end

  assign stage_load = op_valid || !rst_n || |recent_activity;

  clock_gate u_stage_gate (
    .clk_in      (clk),
    .enable      (stage_load),
    .test_enable (test_mode),
    .clk_out     (stage_clk)
  );

  // pre-add: b0 weighted by 0, 1 or 4, and the two symmetric pairs
  always_ff @(posedge stage_clk) begin
    head_real <= head_weight == 2'd2 ? 18'(real_part[0]) <<< 2 : head_weight == 2'd1 ? 18'(real_part[0]) : 18'sd0;
    head_imag <= head_weight == 2'd2 ? 18'(imag_part[0]) <<< 2 : head_weight == 2'd1 ? 18'(imag_part[0]) : 18'sd0;
    outer_real <= pair_sum(real_part[1], real_part[4], sign_1, sign_4);
    outer_imag <= pair_sum(imag_part[1], imag_part[4], sign_1, sign_4);
    inner_real <= pair_sum(real_part[2], real_part[3], sign_2, sign_3);
    inner_imag <= pair_sum(imag_part[2], imag_part[3], sign_2, sign_3);
    twiddle_1 <= op_twiddle;
    tag_1 <= op_tag;
  end

  // lane operands and constants
  assign operand_real = 20'(head_real) + 20'(outer_real) + 20'(inner_real);
  assign operand_imag = 20'(head_imag) + 20'(outer_imag) + 20'(inner_imag);

  always_ff @(posedge stage_clk) begin
    case (code_1)
      OP_TWIDDLE_REAL: begin
        lane_operand[0] <= operand_real;
        lane_operand[1] <= operand_real;
        lane_constant[0] <= TWIDDLE_REAL[twiddle_1];
        lane_constant[1] <= TWIDDLE_IMAG[twiddle_1];
      end
      OP_TWIDDLE_IMAG: begin
        lane_operand[0] <= operand_imag;
        lane_operand[1] <= operand_imag;
        lane_constant[0] <= -TWIDDLE_IMAG[twiddle_1];
        lane_constant[1] <= TWIDDLE_REAL[twiddle_1];
      end
      OP_ROTATE_M1, OP_ROTATE_M2, OP_ROTATE_M3: begin
        lane_operand[0] <= operand_imag;
        lane_operand[1] <= operand_real;
        lane_constant[0] <= code_1 == OP_ROTATE_M1 ? CONSTANT_M1 : code_1 == OP_ROTATE_M2 ? CONSTANT_M2 : CONSTANT_M3;
        lane_constant[1] <= code_1 == OP_ROTATE_M1 ? CONSTANT_M1 : code_1 == OP_ROTATE_M2 ? CONSTANT_M2 : CONSTANT_M3;
      end
      default: begin
        lane_operand[0] <= operand_real;
        lane_operand[1] <= operand_imag;
        lane_constant[0] <= code_1 == OP_SUM ? CONSTANT_E : code_1 == OP_BASE ? CONSTANT_Q : CONSTANT_P;
        lane_constant[1] <= code_1 == OP_SUM ? CONSTANT_E : code_1 == OP_BASE ? CONSTANT_Q : CONSTANT_P;
      end
    endcase
    tag_2 <= tag_1;
  end

  // multiply in two halves of the constant, then join them
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge stage_clk) begin
      low_product[lane] <= lane_operand[lane] * $signed({1'b0, lane_constant[lane][7:0]});
      high_product[lane] <= lane_operand[lane] * $signed(lane_constant[lane][15:8]);
      product[lane] <= (36'(high_product[lane]) <<< 8) + 36'(low_product[lane]);
    end

    assign term[lane] = code_4 == OP_SUM || code_4 == OP_ROTATE_M1 || code_4 == OP_ROTATE_M2 || code_4 == OP_ROTATE_M3 ?
                        product[lane] <<< 1 : product[lane];
  end

  always_ff @(posedge stage_clk) begin
    tag_3 <= tag_2;
    tag_4 <= tag_3;
    tag_5 <= tag_4;
  end

  // accumulate; a load starts from the rounding constant of its result
  assign first_load = code_4 != OP_NONE;
  assign second_load = code_4 >= OP_BASE;

  clock_gate u_first_gate (
    .clk_in      (clk),
    .enable      (first_load),
    .test_enable (test_mode),
    .clk_out     (first_clk)
  );

  clock_gate u_second_gate (
    .clk_in      (clk),
    .enable      (second_load),
    .test_enable (test_mode),
    .clk_out     (second_clk)
  );

  always_ff @(posedge first_clk) begin
    case (code_4)
      OP_TWIDDLE_REAL: begin
        first_real <= TWIDDLE_HALF + term[0];
        first_imag <= TWIDDLE_HALF + term[1];
      end
      OP_TWIDDLE_IMAG: begin
        first_real <= first_real + term[0];
        first_imag <= first_imag + term[1];
      end
      OP_SUM, OP_BASE: begin
        first_real <= RADIX5_HALF + term[0];
        first_imag <= RADIX5_HALF + term[1];
      end
      OP_ADD_P: begin
        first_real <= first_real + term[0];
        first_imag <= first_imag + term[1];
      end
      OP_SUB_P: begin
        first_real <= first_real - term[0];
        first_imag <= first_imag - term[1];
      end
      OP_ROTATE_M1, OP_ROTATE_M2: begin
        first_real <= ROTATE_FIRST_DOWN ? first_real + term[0] : first_real - term[0];
        first_imag <= ROTATE_FIRST_DOWN ? first_imag - term[1] : first_imag + term[1];
      end
      OP_ROTATE_M3: begin
        first_real <= ROTATE_FIRST_DOWN ? first_real - term[0] : first_real + term[0];
        first_imag <= ROTATE_FIRST_DOWN ? first_imag + term[1] : first_imag - term[1];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge second_clk) begin
    case (code_4)
      OP_BASE: begin
        second_real <= RADIX5_HALF + term[0];
        second_imag <= RADIX5_HALF + term[1];
      end
      OP_ADD_P: begin
        second_real <= second_real + term[0];
        second_imag <= second_imag + term[1];
      end
      OP_SUB_P: begin
        second_real <= second_real - term[0];
        second_imag <= second_imag - term[1];
      end
      OP_ROTATE_M1, OP_ROTATE_M2: begin
        second_real <= ROTATE_FIRST_DOWN ? second_real - term[0] : second_real + term[0];
        second_imag <= ROTATE_FIRST_DOWN ? second_imag + term[1] : second_imag - term[1];
      end
      OP_ROTATE_M3: begin
        second_real <= ROTATE_FIRST_DOWN ? second_real + term[0] : second_real - term[0];
        second_imag <= ROTATE_FIRST_DOWN ? second_imag - term[1] : second_imag + term[1];
      end
      default: begin
      end
    endcase
  end

  // operation codes travel with the data; only they need a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_1 <= OP_NONE;
      code_2 <= OP_NONE;
      code_3 <= OP_NONE;
      code_4 <= OP_NONE;
      code_5 <= OP_NONE;
    end else begin
      code_1 <= op_code;
      code_2 <= code_1;
      code_3 <= code_2;
      code_4 <= code_3;
      code_5 <= code_4;
    end
  end

  // results, scaled and saturated
  assign result_valid = code_5 == OP_TWIDDLE_IMAG || code_5 == OP_SUM || code_5 == OP_ROTATE_M2 || code_5 == OP_ROTATE_M3;
  assign result_pair = code_5 == OP_ROTATE_M2 || code_5 == OP_ROTATE_M3;
  assign result_tag = tag_5;
  assign result_first = code_5 == OP_TWIDDLE_IMAG ?
                        {saturate(first_real, TWIDDLE_SHIFT), saturate(first_imag, TWIDDLE_SHIFT)} :
                        {saturate(first_real, RADIX5_SHIFT), saturate(first_imag, RADIX5_SHIFT)};
  assign result_second = {saturate(second_real, RADIX5_SHIFT), saturate(second_imag, RADIX5_SHIFT)};

  // the stage gate relies on op_valid marking exactly the issued operations
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (op_valid == (op_code != OP_NONE))
        else $error("transform_engine: op_valid is %0b with operation %0d", op_valid, op_code);
    end
  end

endmodule
