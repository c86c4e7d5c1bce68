# outline_band_jog.def moved 2197.76 um east into the derivative's die, so that its east pin meets the
# derivative's east edge: b_out runs north on Metal4 inside the east band, and c_int has a via inside
# the south band, east of the stack where the AHB pins are. a_in is left inside the die.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_band_square ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2297760 2286900 ) ;
VIAS 1 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal2 WIDTH 400 SPACING 560
      + LAYER Metal3 WIDTH 400 SPACING 440
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - u_in sg13g2_buf_1 + PLACED ( 2217440 37800 ) N ;
    - u_out sg13g2_buf_1 + PLACED ( 2277440 41580 ) N ;
    - u_reg sg13g2_dfrbp_1 + PLACED ( 2227520 15120 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal1 ( -50000 -220 ) ( 50000 220 )
        + FIXED ( 2247760 1000 ) N ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2198120 40000 ) N ;
    - b_out + NET b_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2297400 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2227760 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE STRIPE ( 2197760 1000 ) ( 2297760 1000 )
      NEW Metal2 0 + SHAPE STRIPE ( 2247760 1000 ) via1_2_2200_440_1_5_410_410
      + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - a_in ( PIN a_in ) ( u_in A ) + USE SIGNAL
      + ROUTED Metal3 ( 2198240 40000 ) ( 2217760 * )
      NEW Metal2 ( 2217760 40000 ) Via2_YX
      NEW Metal2 ( 2217760 40000 ) RECT ( -100 -565 100 -45 ) ;
    - b_out ( PIN b_out ) ( u_out X ) + USE SIGNAL
      + ROUTED Metal3 ( 2297280 30000 ) ( 2295760 * )
      NEW Metal3 ( 2295760 30000 ) Via3_XY
      NEW Metal4 ( 2295760 30000 ) ( * 45000 )
      NEW Metal3 ( 2295760 45000 ) Via3_XY
      NEW Metal3 ( 2277760 45000 ) ( 2295760 * ) ;
    - clk ( PIN clk ) ( u_reg CLK ) + USE CLOCK
      + ROUTED Metal2 ( 2227760 480 ) ( * 15500 )
      NEW Metal1 ( 2227760 15500 ) Via1_XY
      + NONDEFAULTRULE CTS_NDR_0 ;
    - c_int ( u_reg Q ) ( u_out A ) + USE SIGNAL
      + ROUTED Metal2 ( 2247760 3000 0 ) ( * 20000 )
      NEW Metal1 ( 2247760 3000 ) Via1_XY
      NEW Metal2 ( 2247760 20000 ) Via2_YX
      NEW Metal3 ( 2247760 20000 ) ( 2276760 * ) ;
END NETS
END DESIGN
