VERSION 5.8 ;
DESIGN ffbr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_port_0 ffbr_port + FIXED ( 1000 1000 ) N ;
    - in_buffer BUFx2_ASAP7_75t_R + PLACED ( 15000 15000 ) N ;
    - logic_gate NAND2xp5_ASAP7_75t_R + PLACED ( 16000 15000 ) N ;
    - side_load INVx1_ASAP7_75t_R + PLACED ( 17000 15000 ) N ;
END COMPONENTS
PINS 5 ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL ;
    - frame_strobe + NET frame_strobe + DIRECTION INPUT + USE SIGNAL ;
    - tx_valid_0 + NET tx_valid_0 + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_data_0[0] + NET tx_data_0[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[99] + NET scan_out[99] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - ring_in_valid ( PIN ring_in_valid ) ( in_buffer A ) + USE SIGNAL ;
    - frame_strobe ( PIN frame_strobe ) ( logic_gate A ) + USE SIGNAL ;
    - tx_valid_0 ( PIN tx_valid_0 ) ( u_port_0 tx_valid ) + USE SIGNAL ;
    - tx_data_0[0] ( PIN tx_data_0[0] ) ( u_port_0 tx_data[0] ) ( side_load A ) + USE SIGNAL ;
    - scan_out[99] ( PIN scan_out[99] ) + USE SIGNAL ;
END NETS
END DESIGN
