VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
PINS 19 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -18000 -144 ) ( 18000 144 )
        + FIXED ( 20000 10000 ) N
      + PORT
        + LAYER M6 ( -18000 -144 ) ( 18000 144 )
        + FIXED ( 20000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -18000 -144 ) ( 18000 144 )
        + LAYER M6 ( -18000 4856 ) ( 18000 5144 )
        + FIXED ( 20000 10000 ) N ;
    - clock + NET clock + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + FIXED ( 0 20000 ) FW ;
    - data[0] + NET data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 5000 0 ) N ;
    - data[10] + NET data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 5288 0 ) N ;
    - data[1] + NET data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 5096 0 ) N ;
    - data[2] + NET data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 5192 0 ) N ;
    - feed + NET feed + DIRECTION FEEDTHRU + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 15000 ) N
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 15000 ) N ;
    - flag + NET flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 -84 ) ( 24 0 )
        + PLACED ( 31024 30000 ) FN ;
    - mode + NET mode + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 84 )
      + PLACED ( 40000 10000 ) FE ;
    - probe_a + NET probe_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 29958 ) N ;
    - probe_b + NET probe_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 29958 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 40000 9000 ) W ;
    - reset + NET reset + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 19000 ) N ;
    - ring_out + NET ring_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 39916 8000 ) E ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 25000 30000 ) FS ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 29958 ) N ;
    - rx_data[1] + NET rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20096 29958 ) N ;
    - strobe + NET strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 24 84 )
        + PLACED ( 12024 84 ) S ;
END PINS
END DESIGN
