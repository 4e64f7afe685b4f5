module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];

  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  // the check samples at the read clock, which is also the write clock wherever the switch uses this memory
  always @(posedge rclk)
    if (ren_in && wen_in)
      assert (raddr_in != waddr_in)
      else $error("fakeregfile_128x64 %m: read and write of address %0d in one cycle", raddr_in);

endmodule
