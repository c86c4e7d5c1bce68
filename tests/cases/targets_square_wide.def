# A derivative tile layout that the targets check must refuse in the slot: the
# channel from P1 to P2 is 40.32 um and the die is 2340.00 um wide, past the
# 2300 um slot. The output flip-flops stand within 100 um of their east pins.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedisp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2340000 2286900 ) ;
COMPONENTS 7 ;
    - u_part0 dedisp_part + FIXED ( 98400 1722000 ) N ;
    - u_part1 dedisp_part + FIXED ( 98400 1153740 ) N ;
    - u_part2 dedisp_part + FIXED ( 98400 565320 ) N ;
    - u_part3 dedisp_part + FIXED ( 98400 17220 ) N ;
    - u_adder.so_valid sg13g2_sdfrbpq_1 + PLACED ( 2300000 1139040 ) N ;
    - u_adder.so_sum\[0\] sg13g2_sdfrbpq_1 + PLACED ( 2280000 1150380 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 2320000 1150380 ) N ;
END COMPONENTS
PINS 2 ;
    - so_valid + NET so_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2339640 1143360 ) N ;
    - so_sum[0] + NET so_sum[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2339640 1153440 ) N ;
END PINS
NETS 3 ;
    - so_valid ( PIN so_valid ) ( u_adder.so_valid Q ) + USE SIGNAL ;
    - so_sum_flop ( u_adder.so_sum\[0\] Q ) ( hold1 A ) + USE SIGNAL ;
    - so_sum[0] ( PIN so_sum[0] ) ( hold1 X ) + USE SIGNAL ;
END NETS
END DESIGN
