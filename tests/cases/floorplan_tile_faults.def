# The top's routed DEF cut down to what the tile floorplan check reads, with
# the scan nets rewired and one fault for each check:
#   ch_data[0] on the north edge, so_credit and so_valid above mid-height,
#   pin spare in no group and on TopMetal1, table SRAM 1 turned W (pins east,
#   out of line with the column),
#   u_part0 raised 30 um (50.16 um channel), stray_buffer in the channel below
#   u_part1, a HALO the reader does not take, ch_valid routed up to TopMetal1,
#   ch_sof unrouted, a VSS strap short of the east edge, scan_out[18] cut off,
#   and one scan flip-flop of the partition in no chain.
# CI runs it in step floorplan-tile-faults and expects floorplan_tile_faults.txt.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedisp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2259840 2691360 ) ;
ROW ROW_321_1 CoreSite 10080 1224720 FS DO 199 BY 1 STEP 480 0 ;
ROW ROW_321_2 CoreSite 1834560 1224720 FS DO 865 BY 1 STEP 480 0 ;
VIAS 3 ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
    - via6_7_2200_6000_3_1_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 650 500 500 590  + ROWCOL 3 1  ;
END VIAS
COMPONENTS 14 ;
    - u_part0 dedisp_part + FIXED ( 110400 1988040 ) N ;
    - u_part1 dedisp_part + FIXED ( 110400 1355760 ) N ;
    - u_part2 dedisp_part + FIXED ( 110400 753480 ) N ;
    - u_part3 dedisp_part + FIXED ( 110400 151200 ) N ;
    - u_tables.g_table\[0\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2130720 2073540 ) E ;
    - u_tables.g_table\[1\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2130720 1470840 ) W ;
    - u_tables.g_table\[2\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2130720 624120 ) E ;
    - u_tables.g_table\[3\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2130720 21420 ) E ;
    - rebuffer547 sg13g2_buf_1 + PLACED ( 101280 1991220 ) N ;
    - scan_first sg13g2_sdfrbpq_1 + PLACED ( 1839840 1470420 ) N ;
    - scan_second sg13g2_sdfrbpq_1 + PLACED ( 1853280 1047060 ) N ;
    - scan_fabric sg13g2_sdfrbpq_1 + PLACED ( 1990080 268380 ) N ;
    - stray_buffer sg13g2_buf_1 + PLACED ( 1000320 1340100 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 10080 11340 ) N + HALO 1000 1000 1000 1000 ;
END COMPONENTS
PINS 57 ;
    - ch_data[0] + NET ch_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 600000 2691000 ) N ;
    - ch_data[17] + NET ch_data[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1286040 ) N ;
    - ch_sof + NET ch_sof + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1375920 ) N ;
    - ch_valid + NET ch_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 1394400 ) N ;
    - so_credit + NET so_credit + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2259480 1400160 ) N ;
    - so_valid + NET so_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2259480 1404360 ) N ;
    - so_sum[0] + NET so_sum[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 2259480 1349040 ) N ;
    - ahb_sel + NET ahb_sel + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2047680 360 ) N ;
    - ahb_addr[0] + NET ahb_addr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2044800 360 ) N ;
    - ahb_rdata[0] + NET ahb_rdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2030400 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 70080 360 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2059200 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 104640 360 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2025600 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 69120 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 77760 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 103680 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 96960 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 96000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 95040 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 94080 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 93120 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 92160 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 91200 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 90240 360 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 89280 360 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 102720 360 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 101760 360 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 100800 360 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 99840 360 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 98880 360 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 97920 360 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 15360 360 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 16320 360 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2097600 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 88320 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 79680 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 78720 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 71040 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 72000 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 72960 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 73920 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 74880 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 75840 360 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 76800 360 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 87360 360 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 86400 360 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 85440 360 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 84480 360 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 83520 360 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 82560 360 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 81600 360 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 80640 360 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1887360 360 ) N ;
    - spare + NET spare + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal1 ( -900 -900 ) ( 900 900 ) + PLACED ( 1200000 2690460 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal2 ( -1000 -3000 ) ( 1000 3000 ) + FIXED ( 2258840 2638440 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER TopMetal2 ( -1000 -3000 ) ( 1000 3000 ) + FIXED ( 2258840 2676240 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1834560 2676240 ) ( 2125920 2676240 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 2225220 25680 ) ( 2225220 613640 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 2225220 597240 ) via6_7_2200_6000_3_1_1960_1960
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2638440 ) ( 2259840 2638440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2562840 ) ( 2259840 2562840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2487240 ) ( 2259840 2487240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2411640 ) ( 2259840 2411640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2336040 ) ( 2259840 2336040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2260440 ) ( 2259840 2260440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2184840 ) ( 2259840 2184840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2109240 ) ( 2259840 2109240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2033640 ) ( 2259840 2033640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1958040 ) ( 2259840 1958040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1882440 ) ( 2259840 1882440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1806840 ) ( 2259840 1806840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1731240 ) ( 2259840 1731240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1655640 ) ( 2259840 1655640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1580040 ) ( 2259840 1580040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1504440 ) ( 2259840 1504440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1428840 ) ( 2259840 1428840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1353240 ) ( 2259840 1353240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1277640 ) ( 2259840 1277640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1202040 ) ( 2259840 1202040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1126440 ) ( 2259840 1126440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1050840 ) ( 2259840 1050840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 975240 ) ( 2259840 975240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 899640 ) ( 2259840 899640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 824040 ) ( 2259840 824040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 748440 ) ( 2259840 748440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 672840 ) ( 2259840 672840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 597240 ) ( 2259840 597240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 521640 ) ( 2259840 521640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 446040 ) ( 2259840 446040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 370440 ) ( 2259840 370440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 294840 ) ( 2259840 294840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 219240 ) ( 2259840 219240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 143640 ) ( 2259840 143640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 68040 ) ( 2259840 68040 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1834560 2680020 ) ( 2125920 2680020 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 2237820 27240 ) ( 2237820 608020 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 2237820 559440 ) via6_7_2200_6000_3_1_1960_1960
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2676240 ) ( 2259840 2676240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2600640 ) ( 2259840 2600640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2525040 ) ( 2259840 2525040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2449440 ) ( 2259840 2449440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2373840 ) ( 2259840 2373840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2298240 ) ( 1829760 2298240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2222640 ) ( 2259840 2222640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2147040 ) ( 2259840 2147040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 2071440 ) ( 2259840 2071440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1995840 ) ( 2259840 1995840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1920240 ) ( 2259840 1920240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1844640 ) ( 2259840 1844640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1769040 ) ( 2259840 1769040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1693440 ) ( 2259840 1693440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1617840 ) ( 2259840 1617840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1542240 ) ( 2259840 1542240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1466640 ) ( 2259840 1466640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1391040 ) ( 2259840 1391040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1315440 ) ( 2259840 1315440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1239840 ) ( 2259840 1239840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1164240 ) ( 2259840 1164240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1088640 ) ( 2259840 1088640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 1013040 ) ( 2259840 1013040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 937440 ) ( 2259840 937440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 861840 ) ( 2259840 861840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 786240 ) ( 2259840 786240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 710640 ) ( 2259840 710640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 635040 ) ( 2259840 635040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 559440 ) ( 2259840 559440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 483840 ) ( 2259840 483840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 408240 ) ( 2259840 408240 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 332640 ) ( 2259840 332640 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 257040 ) ( 2259840 257040 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 181440 ) ( 2259840 181440 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 105840 ) ( 2259840 105840 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 30240 ) ( 2259840 30240 ) ;
END SPECIALNETS
NETS 42 ;
    - scan_in[0] ( PIN scan_in[0] ) ( rebuffer547 A ) + USE SIGNAL + ROUTED Metal2 ( 15360 360 ) ( 15360 2360 ) ;
    - net547 ( rebuffer547 X ) ( u_part0 scan_in[0] ) + USE SIGNAL + ROUTED Metal2 ( 101280 1991220 ) ( 101280 1993220 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_part0 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 17760 360 ) ( 17760 2360 ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_part0 scan_in[1] ) + USE SIGNAL + ROUTED Metal2 ( 20160 360 ) ( 20160 2360 ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_part0 scan_out[1] ) + USE SIGNAL + ROUTED Metal2 ( 22560 360 ) ( 22560 2360 ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_part0 scan_in[2] ) + USE SIGNAL + ROUTED Metal2 ( 24960 360 ) ( 24960 2360 ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_part0 scan_out[2] ) + USE SIGNAL + ROUTED Metal2 ( 27360 360 ) ( 27360 2360 ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_part0 scan_in[3] ) + USE SIGNAL + ROUTED Metal2 ( 29760 360 ) ( 29760 2360 ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_part0 scan_out[3] ) + USE SIGNAL + ROUTED Metal2 ( 32160 360 ) ( 32160 2360 ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_part1 scan_in[0] ) + USE SIGNAL + ROUTED Metal2 ( 34560 360 ) ( 34560 2360 ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_part1 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 36960 360 ) ( 36960 2360 ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_part1 scan_in[1] ) + USE SIGNAL + ROUTED Metal2 ( 39360 360 ) ( 39360 2360 ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_part1 scan_out[1] ) + USE SIGNAL + ROUTED Metal2 ( 41760 360 ) ( 41760 2360 ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_part1 scan_in[2] ) + USE SIGNAL + ROUTED Metal2 ( 44160 360 ) ( 44160 2360 ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_part1 scan_out[2] ) + USE SIGNAL + ROUTED Metal2 ( 46560 360 ) ( 46560 2360 ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_part1 scan_in[3] ) + USE SIGNAL + ROUTED Metal2 ( 48960 360 ) ( 48960 2360 ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_part1 scan_out[3] ) + USE SIGNAL + ROUTED Metal2 ( 51360 360 ) ( 51360 2360 ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_part2 scan_in[0] ) + USE SIGNAL + ROUTED Metal2 ( 53760 360 ) ( 53760 2360 ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_part2 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 56160 360 ) ( 56160 2360 ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_part2 scan_in[1] ) + USE SIGNAL + ROUTED Metal2 ( 58560 360 ) ( 58560 2360 ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_part2 scan_out[1] ) + USE SIGNAL + ROUTED Metal2 ( 60960 360 ) ( 60960 2360 ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_part2 scan_in[2] ) + USE SIGNAL + ROUTED Metal2 ( 63360 360 ) ( 63360 2360 ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_part2 scan_out[2] ) + USE SIGNAL + ROUTED Metal2 ( 65760 360 ) ( 65760 2360 ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_part2 scan_in[3] ) + USE SIGNAL + ROUTED Metal2 ( 68160 360 ) ( 68160 2360 ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_part2 scan_out[3] ) + USE SIGNAL + ROUTED Metal2 ( 70560 360 ) ( 70560 2360 ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_part3 scan_in[0] ) + USE SIGNAL + ROUTED Metal2 ( 72960 360 ) ( 72960 2360 ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_part3 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 75360 360 ) ( 75360 2360 ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_part3 scan_in[1] ) + USE SIGNAL + ROUTED Metal2 ( 77760 360 ) ( 77760 2360 ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_part3 scan_out[1] ) + USE SIGNAL + ROUTED Metal2 ( 80160 360 ) ( 80160 2360 ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_part3 scan_in[2] ) + USE SIGNAL + ROUTED Metal2 ( 82560 360 ) ( 82560 2360 ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_part3 scan_out[2] ) + USE SIGNAL + ROUTED Metal2 ( 84960 360 ) ( 84960 2360 ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_part3 scan_in[3] ) + USE SIGNAL + ROUTED Metal2 ( 87360 360 ) ( 87360 2360 ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_part3 scan_out[3] ) + USE SIGNAL + ROUTED Metal2 ( 89760 360 ) ( 89760 2360 ) ;
    - scan_in[16] ( PIN scan_in[16] ) ( scan_first SCD ) + USE SIGNAL + ROUTED Metal2 ( 1000000 360 ) ( 1000000 2360 ) ;
    - scan_out[16] ( PIN scan_out[16] ) ( scan_first Q ) + USE SIGNAL + ROUTED Metal2 ( 1004800 360 ) ( 1004800 2360 ) ;
    - scan_in[17] ( PIN scan_in[17] ) ( scan_second SCD ) + USE SIGNAL + ROUTED Metal2 ( 1009600 360 ) ( 1009600 2360 ) ;
    - scan_out[17] ( PIN scan_out[17] ) ( scan_second Q ) + USE SIGNAL + ROUTED Metal2 ( 1014400 360 ) ( 1014400 2360 ) ;
    - scan_in[18] ( PIN scan_in[18] ) ( scan_fabric SCD ) + USE SIGNAL + ROUTED Metal2 ( 2097600 360 ) ( 2097600 2360 ) ;
    - scan_out[18] ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_break ( scan_fabric Q ) ( stray_buffer A ) + USE SIGNAL + ROUTED Metal2 ( 1990080 268380 ) ( 1990080 270380 ) ;
    - ch_sof ( PIN ch_sof ) ( u_part0 smp_data[0] ) + USE SIGNAL ;
    - ch_valid ( PIN ch_valid ) ( u_part0 smp_data[1] ) + USE SIGNAL + ROUTED Metal3 ( 360 1394400 ) ( 100000 * ) Via3_YX
      NEW Metal4 ( 100000 1394400 ) via4_5_2200_440_1_5_410_410
      NEW Metal5 ( 100000 1394400 ) via5_6_2200_440_1_2_840_840
      NEW TopMetal1 ( 100000 1394400 ) ( * 1400000 ) ;
END NETS
END DESIGN
