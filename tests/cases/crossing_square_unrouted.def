# Macros and five nets of the derivative's routed top: the three nets that cross its mid-height line east of
# the stack keep only their connections, one west-strip net still crosses the line, and one east net keeps
# its wires south of it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedisp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2297760 2286900 ) ;
COMPONENTS 8 ;
    - u_part0 dedisp_part + FIXED ( 98400 1722000 ) N ;
    - u_part1 dedisp_part + FIXED ( 98400 1153740 ) N ;
    - u_part2 dedisp_part + FIXED ( 98400 585480 ) N ;
    - u_part3 dedisp_part + FIXED ( 98400 17220 ) N ;
    - u_tables.g_table\[0\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2168640 1674120 ) E ;
    - u_tables.g_table\[1\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2034720 1146180 ) E ;
    - u_tables.g_table\[2\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2034720 544320 ) E ;
    - u_tables.g_table\[3\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2168640 16380 ) E ;
END COMPONENTS
NETS 5 ;
    - _02091_ ( _04815_ A ) ( _04809_ Y ) + USE SIGNAL
      + ROUTED Metal3 ( 75360 1149540 ) ( * 1150800 )
      NEW Metal3 ( 67680 1150800 ) ( 75360 * )
      NEW Metal2 ( 75360 1140300 ) ( * 1149540 )
      NEW Metal2 ( 67680 1150800 ) ( * 1152060 )
      NEW Metal2 ( 67680 1150800 ) Via2_YX
      NEW Metal2 ( 75360 1149540 ) Via2_YX
      NEW Metal1 ( 67680 1152060 ) Via1_XY
      NEW Metal1 ( 75360 1140300 ) Via1_YY ;
    - _00003_ ( _03134_ A ) ( u_ahb.ahb_readyout$_DFFE_PN1P_ Q ) ( u_ahb.ahb_resp$_DFFE_PN0P_ SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 1970400 228900 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 1959360 228900 ) ( 1970400 * )
      NEW Metal2 ( 1959360 224280 ) ( * 228900 )
      NEW Metal2 ( 1958400 224280 ) ( * 224700 )
      NEW Metal2 ( 1958400 224280 ) ( 1959360 * )
      NEW Metal2 ( 1970400 228900 ) Via2_YX
      NEW Metal2 ( 1959360 228900 ) Via2_YX
      NEW Metal1 ( 1970400 228900 ) Via1_YY
      NEW Metal1 ( 1958400 224700 ) Via1_XY
      NEW Metal1 ( 1959360 224280 ) Via1_XY ;
    - _00993_ ( _05475_ B1 ) ( _03712_ B ) ( _03711_ X ) + USE SIGNAL ;
    - _01003_ ( _03722_ A ) ( _03721_ Y ) + USE SIGNAL ;
    - _01064_ ( _05484_ B ) ( _03782_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
