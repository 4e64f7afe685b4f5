VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ffbr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 313752 246240 ) ;
ROW ROW_0 asap7sc7p5t 4320 110160 N DO 2714 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 110430 FS DO 2714 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_port_0 ffbr_port + FIXED ( 4320 146880 ) N ;
    - u_port_1 ffbr_port + FIXED ( 162876 146880 ) N ;
    - u_port_4 ffbr_port + FIXED ( 4320 2160 ) S ;
    - u_band_switch.g_output\[1\].u_buffer_b.u_ram fakeregfile_128x64 + FIXED ( 170000 105840 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 4320 110160 ) N ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 10000 110160 ) N ;
    - rebuffer5 BUFx4_ASAP7_75t_R + PLACED ( 10270 110160 ) N ;
    - u_band_switch.u_tracker.strobe$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 110430 ) FS ;
    - u_band_switch.u_map.entry\[0\]\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 11080 110430 ) FS ;
    - u_band_switch.u_map.entry\[0\]\[1\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 12160 110430 ) FS ;
    - u_band_switch.u_map.entry\[0\]\[2\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 13240 110430 ) FS ;
    - _200_ NAND2xp5_ASAP7_75t_R + PLACED ( 10648 110160 ) N ;
    - _201_ INVx1_ASAP7_75t_SL + PLACED ( 10864 110160 ) N ;
    - _202_ INVx1_ASAP7_75t_SL + PLACED ( 11026 110160 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 11188 110160 ) N ;
END COMPONENTS
END DESIGN
