VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ffbr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 58650 N DO 1070 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_analysis_bank.u_delay_ram.u_ram fakeram7_128x64 + FIXED ( 3000 20000 ) N ;
    - u_synthesis_bank.u_delay_ram.u_ram fakeram7_128x64 + FIXED ( 42200 20000 ) N ;
    - u_coef_store.u_coef_ram.u_ram fakeregfile_64x64 + FIXED ( 25000 16000 ) N ;
    - near_memory INVx1_ASAP7_75t_R + PLACED ( 20000 25000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 10000 0 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 0 )
        + PLACED ( 50000 60000 ) S ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -500 -12 ) ( 0 12 )
        + PLACED ( 60000 30000 ) W ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -500 -12 ) ( 0 12 )
        + PLACED ( 60000 31000 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 1080 5000 ) ( 58920 5000 ) ;
END SPECIALNETS
END DESIGN
