module source_slot #(
  parameter int POSITION = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       band_out_valid,
  input  logic       band_out_last,
  input  logic       band_out_parity,
  input  logic       load,
  output logic       source_valid,
  output logic [6:0] source_address,
  output logic       source_complete,
  output logic       source_parity
);

  logic [3:0] word;
  logic [1:0] slot;
  logic       take;
  logic       pending;
  logic       pending_last;
  logic       pending_parity;
  logic       last;
  logic       frame_end;
  logic       send;

  assign take = enable && band_out_valid;

  // the word goes out at this slot or waits for the next one
  assign source_valid = take || pending;
  assign last = pending ? pending_last : band_out_last;
  assign frame_end = last && word == 4'd9;
  assign send = load && source_valid;

  assign source_address = 7'(30 * POSITION) + 7'(10 * slot) + 7'(word);
  assign source_complete = frame_end;
  assign source_parity = pending ? pending_parity : band_out_parity;

  // word waiting for its slot
  // only the flags of a waiting word are kept, because band_out_data holds the word for four cycles and the slot comes round within them
  always_ff @(posedge clk)
    if (!rst_n || !enable || load) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end

  always_ff @(posedge clk)
    if (take) begin
      pending_last <= band_out_last;
      pending_parity <= band_out_parity;
    end

  // word and slot counters, advanced as the word goes out
  always_ff @(posedge clk)
    if (!rst_n || !enable) begin
      word <= 4'd0;
    end else if (send) begin
      word <= last ? 4'd0 : word + 4'd1;
    end

  // a frame that started before the enable ends with a word other than 9 and keeps its slot
  always_ff @(posedge clk)
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (send && frame_end) begin
      slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
    end

endmodule
