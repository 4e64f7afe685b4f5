`timescale 1ns/1ps

module scan_shift_dut #(
  parameter int CHAINS = 12
) (
  input  logic              clock,
  input  logic [CHAINS-1:0] scan_in,
  output wire  [CHAINS-1:0] scan_out
);

  // the reset pins stay low, so the shift also shows that test_mode keeps them off the chains
  ffbr_port u_port (
    .core_clk        (clock),
    .core_rst_n      (1'b0),
    .rx_clk          (clock),
    .rx_rst_n        (1'b0),
    .rx_valid        (1'b0),
    .rx_data         (32'd0),
    .tx_clk          (clock),
    .tx_rst_n        (1'b0),
    .tx_valid        (),
    .tx_data         (),
    .ring_clk        (clock),
    .ring_rst_n      (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (16'd0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .band_out_valid  (),
    .band_out_last   (),
    .band_out_parity (),
    .band_out_data   (),
    .band_in_valid   (1'b0),
    .band_in_first   (1'b0),
    .band_in_data    (32'd0),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
