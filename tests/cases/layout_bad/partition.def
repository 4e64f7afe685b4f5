VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ffbr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28080 28080 ) ;
ROW ROW_N asap7sc7p5t 1080 1080 N DO 480 BY 48 STEP 54 540 ;
ROW ROW_FS asap7sc7p5t 1080 1350 FS DO 480 BY 48 STEP 54 540 ;
COMPONENTS 13 ;
    - u_analysis_bank.u_delay_ram.u_ram fakeram7_128x64 + FIXED ( 1080 1080 ) FN ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 23760 ) N ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 20000 24300 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 20270 24300 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 20540 24300 ) N ;
    - rebuffer3 BUFx4_ASAP7_75t_R + PLACED ( 20000 24570 ) FS ;
    - u_fft20.hold\[0\]\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20378 24570 ) FS ;
    - _100_ NAND2xp5_ASAP7_75t_SL + PLACED ( 20000 24840 ) N ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 20216 24840 ) N ;
    - _102_ INVx1_ASAP7_75t_SL + PLACED ( 20378 24840 ) N ;
    - _103_ NAND2xp5_ASAP7_75t_SL + PLACED ( 20540 24840 ) N ;
    - _104_ INVx1_ASAP7_75t_R + PLACED ( 20756 24840 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 20918 24840 ) N ;
END COMPONENTS
END DESIGN
