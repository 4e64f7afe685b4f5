module ffbr_port (core_clk, band_in_valid, band_out_valid, VDD, VSS);
  input core_clk;
  input band_in_valid;
  output band_out_valid;
  inout VDD;
  inout VSS;
  DFFHQNx1_ASAP7_75t_R u_valid (.CLK(core_clk), .D(band_in_valid), .QN(band_out_valid));
endmodule
