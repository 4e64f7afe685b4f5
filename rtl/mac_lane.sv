module mac_lane #(
  parameter int SHIFT = 14
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clear,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [15:0] coefficient,
  input  logic        [31:0] sample,
  output logic               result_valid,
  output logic        [31:0] result
);

  localparam logic signed [35:0] ROUND = 36'sd1 <<< (SHIFT - 1);

  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [24:0] real_low;
  logic signed [23:0] real_high;
  logic signed [24:0] imag_low;
  logic signed [23:0] imag_high;
  logic signed [31:0] product_real;
  logic signed [31:0] product_imag;
  logic signed [35:0] accumulator_real;
  logic signed [35:0] accumulator_imag;
  logic               first_1;
  logic               last_1;
  logic               first_2;
  logic               last_2;
  logic               last_3;
  logic               result_clk;

  function automatic logic [15:0] saturate(input logic signed [35-SHIFT:0] scaled);
    if (scaled > 32767) begin
      return 16'h7fff;
    end
    if (scaled < -32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  assign sample_real = sample[31:16];
  assign sample_imag = sample[15:0];

  // multiply, first half, with each sample split at bit 8
  always_ff @(posedge clk) begin
    real_low <= coefficient * $signed({1'b0, sample_real[7:0]});
    real_high <= coefficient * $signed(sample_real[15:8]);
    imag_low <= coefficient * $signed({1'b0, sample_imag[7:0]});
    imag_high <= coefficient * $signed(sample_imag[15:8]);
  end

  // multiply, second half
  always_ff @(posedge clk) begin
    product_real <= (32'(real_high) <<< 8) + 32'(real_low);
    product_imag <= (32'(imag_high) <<< 8) + 32'(imag_low);
  end

  // accumulate, starting from the rounding constant
  always_ff @(posedge clk) begin
    accumulator_real <= (first_2 ? ROUND : accumulator_real) + 36'(product_real);
    accumulator_imag <= (first_2 ? ROUND : accumulator_imag) + 36'(product_imag);
  end

  // scale and saturate
  clock_gate u_result_gate (
    .clk_in      (clk),
    .enable      (last_3),
    .test_enable (test_mode),
    .clk_out     (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (last_3) begin
      result <= {saturate(accumulator_real[35:SHIFT]), saturate(accumulator_imag[35:SHIFT])};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      last_3 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      first_1 <= in_first;
      last_1 <= in_last;
      first_2 <= first_1;
      last_2 <= last_1;
      last_3 <= last_2;
      result_valid <= last_3;
    end
  end

endmodule
