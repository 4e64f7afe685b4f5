VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ffbr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 520 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_port_ctrl.u_core_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - clkbuf_0_core_gated BUFx4_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - u_fft20.u_output_gate.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 3672 1080 ) N ;
    - u_fft20.u_output_gate.u_icg_leaf_1 ICGx8DC_ASAP7_75t_SL + PLACED ( 4968 1080 ) N ;
    - _10_ OR2x2_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - _11_ INVx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_fft20.present\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 8856 1080 ) N ;
    - u_fft20.u_engine.recent_activity\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10152 1080 ) N ;
    - u_ring_node.status$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 11448 1080 ) N ;
    - band_data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 12744 1080 ) N ;
    - _12_ NAND2xp5_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 15336 1080 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 16632 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 17928 1080 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 19224 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 20520 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 21816 1080 ) N ;
END COMPONENTS
END DESIGN
