module source_slot #(
  parameter int POSITION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        band_out_valid,
  input  logic        band_out_last,
  input  logic        band_out_parity,
  input  logic [63:0] band_out_data,
  input  logic        load,
  output logic        hold_valid,
  output logic [6:0]  hold_address,
  output logic [63:0] hold_data,
  output logic        hold_complete,
  output logic        hold_parity
);

  logic [3:0] word;
  logic [1:0] slot;
  logic       take;
  logic       frame_end;
  logic [6:0] slot_base;

  assign take = enable && band_out_valid;
  assign frame_end = band_out_last && word == 4'd9;
  assign slot_base = 7'(30 * POSITION) + 7'(10 * slot);

  // word and slot counters
  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      word <= 4'd0;
    end else if (take) begin
      word <= band_out_last ? 4'd0 : word + 4'd1;
    end

  // a frame that started before the enable ends with a word other than 9 and keeps its slot
  always_ff @(posedge clk)
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (take && frame_end) begin
      slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
    end

  // holding register
  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
    end else if (load) begin
      hold_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (take) begin
      hold_address <= slot_base + 7'(word);
      hold_data <= band_out_data;
      hold_complete <= frame_end;
      hold_parity <= band_out_parity;
    end

endmodule
