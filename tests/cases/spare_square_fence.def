# Spare-distance case in the derivative's outline: spare groups 0 to 2 stand in the west strip and at
# both ends of the logic band, and none at mid-height east of the stack, so the sequencer there and the
# search output flip-flop in its fence lie more than 400 um from every group.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedisp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2297760 2286900 ) ;
COMPONENTS 18 ;
    - u_part0 dedisp_part + FIXED ( 98400 1722000 ) N ;
    - u_part1 dedisp_part + FIXED ( 98400 1153740 ) N ;
    - u_part2 dedisp_part + FIXED ( 98400 585480 ) N ;
    - u_part3 dedisp_part + FIXED ( 98400 17220 ) N ;
    - u_tables.g_table\[0\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2168640 1674120 ) E ;
    - u_tables.g_table\[1\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2034720 1146180 ) E ;
    - u_tables.g_table\[2\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2034720 544320 ) E ;
    - u_tables.g_table\[3\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2168640 16380 ) E ;
    - spare_g0_inv sg13g2_inv_1 + PLACED ( 40320 1141560 ) N ;
    - spare_g0_flop sg13g2_dfrbp_1 + PLACED ( 42240 1141560 ) N ;
    - spare_g1_inv sg13g2_inv_1 + PLACED ( 1960320 1800120 ) N ;
    - spare_g1_flop sg13g2_dfrbp_1 + PLACED ( 1962240 1800120 ) N ;
    - spare_g2_inv sg13g2_inv_1 + PLACED ( 1960320 400680 ) N ;
    - spare_g2_flop sg13g2_dfrbp_1 + PLACED ( 1962240 400680 ) N ;
    - u_framer.stage sg13g2_dfrbp_1 + PLACED ( 48000 1149120 ) N ;
    - u_sequencer.state sg13g2_dfrbp_1 + PLACED ( 1980480 1149120 ) N ;
    - u_ahb.ready sg13g2_dfrbp_1 + PLACED ( 1990080 200340 ) N ;
    - u_adder.so_valid sg13g2_sdfrbpq_1 + PLACED ( 2250240 1141560 ) N ;
END COMPONENTS
END DESIGN
