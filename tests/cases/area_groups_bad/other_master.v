module ffbr_port (core_clk,
    rx_valid,
    test_mode,
    tx_valid);
 input core_clk;
 input rx_valid;
 input test_mode;
 output tx_valid;

 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire _007_;
 wire _008_;
 wire core_gated;
 wire clknet_0_core_gated;
 wire leaf_clock;
 wire leaf_clock_1;
 wire net1;
 wire net2;

 ICGx1_ASAP7_75t_R \u_port_ctrl.u_core_gate.u_icg  (.ENA(_002_),
    .GCLK(core_gated),
    .SE(test_mode),
    .CLK(core_clk));
 BUFx4_ASAP7_75t_R clkbuf_0_core_gated (.A(core_gated),
    .Y(clknet_0_core_gated));
 ICGx8DC_ASAP7_75t_SL \u_fft20.u_output_gate.u_icg  (.ENA(_001_),
    .GCLK(leaf_clock),
    .SE(test_mode),
    .CLK(clknet_0_core_gated));
 ICGx8DC_ASAP7_75t_SL \u_fft20.u_output_gate.u_icg_leaf_1  (.ENA(_001_),
    .GCLK(leaf_clock_1),
    .SE(test_mode),
    .CLK(clknet_0_core_gated));
 OR2x2_ASAP7_75t_R _10_ (.A(_004_),
    .B(_005_),
    .Y(_001_));
 INVx1_ASAP7_75t_R _11_ (.A(_005_),
    .Y(_002_));
 DFFHQNx1_ASAP7_75t_R \u_fft20.present[0]$_DFF_P_  (.CLK(leaf_clock),
    .D(_003_),
    .QN(_004_));
 DFFHQNx1_ASAP7_75t_R \u_fft20.u_engine.recent_activity[0]$_DFF_P_  (.CLK(leaf_clock_1),
    .D(_002_),
    .QN(_005_));
 DFFHQNx1_ASAP7_75t_R \u_ring_node.status$_DFF_P_  (.CLK(clknet_0_core_gated),
    .D(_007_),
    .QN(_006_));
 DFFHQNx1_ASAP7_75t_R \band_data[0]$_DFF_P_  (.CLK(clknet_0_core_gated),
    .D(_006_),
    .QN(tx_valid));
 NAND2xp5_ASAP7_75t_L _12_ (.A(net1),
    .B(_004_),
    .Y(_008_));
 HB1xp67_ASAP7_75t_R hold1 (.A(_008_),
    .Y(_003_));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(net2),
    .Y(_007_));
 BUFx2_ASAP7_75t_R input1 (.A(rx_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(net1),
    .Y(net2));
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
