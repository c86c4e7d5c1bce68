# The derivative's routed top cut down to what the tile floorplan check reads,
# made from floorplan_tile_tables.def by moving its macros, cells, pins and
# straps to the derivative's outline. It is clean but for three faults: P1 is
# 20.16 um north of its place, so the channel from P0 to P1 is 0 um and from P1
# to P2 40.32 um, table 2 stands 5.28 um east of the inner column, and
# scan_second stands in the gap between the columns beside tables 2 and 3.
# so_valid faces table 1 of the inner column, which is no fault. The partition
# comes from floorplan_tile_tables_partition.def.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedisp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2297760 2286900 ) ;
ROW ROW_320_1 CoreSite 10080 1109220 N DO 182 BY 1 STEP 480 0 ;
ROW ROW_320_2 CoreSite 1938240 1109220 N DO 728 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_part0 dedisp_part + FIXED ( 98400 1722000 ) N ;
    - u_part1 dedisp_part + FIXED ( 98400 1173900 ) N ;
    - u_part2 dedisp_part + FIXED ( 98400 585480 ) N ;
    - u_part3 dedisp_part + FIXED ( 98400 17220 ) N ;
    - u_tables.g_table\[0\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2168640 1674120 ) E ;
    - u_tables.g_table\[1\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2034720 1146180 ) E ;
    - u_tables.g_table\[2\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2040000 544320 ) E ;
    - u_tables.g_table\[3\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2168640 16380 ) E ;
    - rebuffer547 sg13g2_buf_1 + PLACED ( 91200 1725780 ) N ;
    - scan_first sg13g2_sdfrbpq_1 + PLACED ( 1952160 1358700 ) N ;
    - scan_second sg13g2_sdfrbpq_1 + PLACED ( 2158080 567000 ) N ;
    - scan_fabric sg13g2_sdfrbpq_1 + PLACED ( 1972320 268380 ) N ;
END COMPONENTS
PINS 58 ;
    - ch_data[0] + NET ch_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1121400 ) N ;
    - ch_data[1] + NET ch_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1202880 ) N ;
    - ch_data[17] + NET ch_data[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1083600 ) N ;
    - ch_sof + NET ch_sof + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1086960 ) N ;
    - ch_valid + NET ch_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1088640 ) N ;
    - so_credit + NET so_credit + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2297400 1109640 ) N ;
    - so_valid + NET so_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2297400 1223640 ) N ;
    - so_sum[0] + NET so_sum[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2297400 1141560 ) N ;
    - so_sum[11] + NET so_sum[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2297400 1176840 ) N ;
    - ahb_sel + NET ahb_sel + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1960320 360 ) N ;
    - ahb_addr[0] + NET ahb_addr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1950720 360 ) N ;
    - ahb_rdata[0] + NET ahb_rdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 1972800 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 54720 360 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1979520 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 96960 360 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1970880 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 54720 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 80640 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 96960 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 93120 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 93120 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 92160 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 92160 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 91200 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 91200 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 90240 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 90240 360 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 89280 360 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 96000 360 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 96000 360 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 95040 360 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 95040 360 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 94080 360 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 94080 360 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 15360 360 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 15360 360 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 2024640 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 89280 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 84480 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 84480 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 83520 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 83520 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 82560 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 82560 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 81600 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 81600 360 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 80640 360 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 88320 360 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 88320 360 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 87360 360 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 87360 360 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 86400 360 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 86400 360 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 85440 360 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 85440 360 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 2022720 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal2 ( -1000 -3000 ) ( 1000 3000 ) + FIXED ( 2296760 2264220 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER TopMetal2 ( -1000 -3000 ) ( 1000 3000 ) + FIXED ( 2296760 2226420 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 2264220 ) ( 2297760 2264220 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2188620 ) ( 2297760 2188620 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2113020 ) ( 2297760 2113020 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2037420 ) ( 2297760 2037420 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 2226420 ) ( 2297760 2226420 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2150820 ) ( 2297760 2150820 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2075220 ) ( 2297760 2075220 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1999620 ) ( 2297760 1999620 ) ;
END SPECIALNETS
NETS 41 ;
    - scan_in[0] ( PIN scan_in[0] ) ( rebuffer547 A ) + USE SIGNAL + ROUTED Metal2 ( 96960 360 ) ( 96960 2360 ) ;
    - net547 ( rebuffer547 X ) ( u_part0 scan_in[0] ) + USE SIGNAL + ROUTED Metal2 ( 92160 1725780 ) ( 92160 1727780 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_part0 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 89280 360 ) ( 89280 2360 ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_part0 scan_in[1] ) + USE SIGNAL + ROUTED Metal3 ( 93120 360 ) ( 193120 360 ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_part0 scan_out[1] ) + USE SIGNAL + ROUTED Metal3 ( 84480 360 ) ( 184480 360 ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_part0 scan_in[2] ) + USE SIGNAL + ROUTED Metal2 ( 93120 360 ) ( 93120 2360 ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_part0 scan_out[2] ) + USE SIGNAL + ROUTED Metal2 ( 84480 360 ) ( 84480 2360 ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_part0 scan_in[3] ) + USE SIGNAL + ROUTED Metal3 ( 92160 360 ) ( 192160 360 ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_part0 scan_out[3] ) + USE SIGNAL + ROUTED Metal3 ( 83520 360 ) ( 183520 360 ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_part1 scan_in[0] ) + USE SIGNAL + ROUTED Metal2 ( 92160 360 ) ( 92160 2360 ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_part1 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 83520 360 ) ( 83520 2360 ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_part1 scan_in[1] ) + USE SIGNAL + ROUTED Metal3 ( 91200 360 ) ( 191200 360 ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_part1 scan_out[1] ) + USE SIGNAL + ROUTED Metal3 ( 82560 360 ) ( 182560 360 ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_part1 scan_in[2] ) + USE SIGNAL + ROUTED Metal2 ( 91200 360 ) ( 91200 2360 ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_part1 scan_out[2] ) + USE SIGNAL + ROUTED Metal2 ( 82560 360 ) ( 82560 2360 ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_part1 scan_in[3] ) + USE SIGNAL + ROUTED Metal3 ( 90240 360 ) ( 190240 360 ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_part1 scan_out[3] ) + USE SIGNAL + ROUTED Metal3 ( 81600 360 ) ( 181600 360 ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_part2 scan_in[0] ) + USE SIGNAL + ROUTED Metal2 ( 90240 360 ) ( 90240 2360 ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_part2 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 81600 360 ) ( 81600 2360 ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_part2 scan_in[1] ) + USE SIGNAL + ROUTED Metal3 ( 89280 360 ) ( 189280 360 ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_part2 scan_out[1] ) + USE SIGNAL + ROUTED Metal3 ( 80640 360 ) ( 180640 360 ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_part2 scan_in[2] ) + USE SIGNAL + ROUTED Metal3 ( 96000 360 ) ( 196000 360 ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_part2 scan_out[2] ) + USE SIGNAL + ROUTED Metal3 ( 88320 360 ) ( 188320 360 ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_part2 scan_in[3] ) + USE SIGNAL + ROUTED Metal2 ( 96000 360 ) ( 96000 2360 ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_part2 scan_out[3] ) + USE SIGNAL + ROUTED Metal2 ( 88320 360 ) ( 88320 2360 ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_part3 scan_in[0] ) + USE SIGNAL + ROUTED Metal3 ( 95040 360 ) ( 195040 360 ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_part3 scan_out[0] ) + USE SIGNAL + ROUTED Metal3 ( 87360 360 ) ( 187360 360 ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_part3 scan_in[1] ) + USE SIGNAL + ROUTED Metal2 ( 95040 360 ) ( 95040 2360 ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_part3 scan_out[1] ) + USE SIGNAL + ROUTED Metal2 ( 87360 360 ) ( 87360 2360 ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_part3 scan_in[2] ) + USE SIGNAL + ROUTED Metal3 ( 94080 360 ) ( 194080 360 ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_part3 scan_out[2] ) + USE SIGNAL + ROUTED Metal3 ( 86400 360 ) ( 186400 360 ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_part3 scan_in[3] ) + USE SIGNAL + ROUTED Metal2 ( 94080 360 ) ( 94080 2360 ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_part3 scan_out[3] ) + USE SIGNAL + ROUTED Metal2 ( 86400 360 ) ( 86400 2360 ) ;
    - scan_in[16] ( PIN scan_in[16] ) ( scan_first SCD ) + USE SIGNAL + ROUTED Metal2 ( 15360 360 ) ( 15360 2360 ) ;
    - scan_out[16] ( PIN scan_out[16] ) ( scan_first Q ) + USE SIGNAL + ROUTED Metal3 ( 85440 360 ) ( 185440 360 ) ;
    - scan_in[17] ( PIN scan_in[17] ) ( scan_second SCD ) + USE SIGNAL + ROUTED Metal3 ( 15360 360 ) ( 115360 360 ) ;
    - scan_out[17] ( PIN scan_out[17] ) ( scan_second Q ) + USE SIGNAL + ROUTED Metal2 ( 85440 360 ) ( 85440 2360 ) ;
    - scan_in[18] ( PIN scan_in[18] ) ( scan_fabric SCD ) + USE SIGNAL + ROUTED Metal3 ( 2024640 360 ) ( 2124640 360 ) ;
    - scan_out[18] ( PIN scan_out[18] ) ( scan_fabric Q ) + USE SIGNAL + ROUTED Metal3 ( 2022720 360 ) ( 2122720 360 ) ;
    - ch_sof ( PIN ch_sof ) ( u_part0 smp_data[0] ) + USE SIGNAL + ROUTED Metal3 ( 360 1086960 ) ( 100360 1086960 ) ;
    - ch_valid ( PIN ch_valid ) ( u_part0 smp_data[1] ) + USE SIGNAL + ROUTED Metal3 ( 360 1088640 ) ( 100360 1088640 ) ;
END NETS
END DESIGN
