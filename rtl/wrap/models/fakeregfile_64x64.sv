module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];
  logic        collision;

  assign collision = ren_in && wen_in && raddr_in == waddr_in;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in && !collision) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  // the two clocks are one net in this design, so the write edge sees the read port too
  always_ff @(posedge wclk) begin
    assert (collision !== 1'b1) else $error("fakeregfile_64x64: read and write of address %0d in one cycle", waddr_in);
  end

endmodule
