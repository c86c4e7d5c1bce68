# Scan netlist of dedisp_part for the tile table case: one flip-flop in each of
# the four chains, and none left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedisp_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1719360 582120 ) ;
COMPONENTS 5 ;
    - chain0_flop sg13g2_sdfrbpq_1 + PLACED ( 3840 3780 ) N ;
    - chain1_flop sg13g2_sdfrbpq_1 + PLACED ( 23840 3780 ) N ;
    - chain2_flop sg13g2_sdfrbpq_1 + PLACED ( 43840 3780 ) N ;
    - chain3_flop sg13g2_sdfrbpq_1 + PLACED ( 63840 3780 ) N ;
    - chain0_buffer sg13g2_buf_1 + PLACED ( 3840 7560 ) FS ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 200000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 220000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 204000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 224000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 208000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 228000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 212000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 232000 ) N ;
END PINS
NETS 9 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_buffer A ) + USE SIGNAL ;
    - scan_buffered ( chain0_buffer X ) ( chain0_flop SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_flop Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_flop Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_flop Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_flop Q ) + USE SIGNAL ;
END NETS
END DESIGN
