# Clear twin of spare_distance_corner.def: group 3 is added near the east end, so every cell
# lies within 40 um of a group.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_distance_clear ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 30240 ) ;
ROW ROW_0 CoreSite 0 0 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 250 BY 1 STEP 480 0 ;
COMPONENTS 46 ;
    - u_logic_0 sg13g2_inv_1 + PLACED ( 3840 0 ) N ;
    - u_logic_1 sg13g2_nand2_1 + PLACED ( 19200 0 ) N ;
    - u_logic_2 sg13g2_buf_1 + PLACED ( 34080 0 ) N ;
    - u_logic_3 sg13g2_o21ai_1 + PLACED ( 48960 0 ) N ;
    - u_logic_4 sg13g2_xor2_1 + PLACED ( 63840 0 ) N ;
    - u_logic_5 sg13g2_dfrbp_1 + PLACED ( 79200 0 ) N ;
    - u_logic_6 sg13g2_inv_1 + PLACED ( 94080 0 ) N ;
    - u_logic_7 sg13g2_nand2_1 + PLACED ( 108960 0 ) N ;
    - u_logic_8 sg13g2_buf_1 + PLACED ( 3840 7560 ) N ;
    - u_logic_9 sg13g2_o21ai_1 + PLACED ( 19200 7560 ) N ;
    - u_logic_10 sg13g2_xor2_1 + PLACED ( 34080 7560 ) N ;
    - u_logic_11 sg13g2_dfrbp_1 + PLACED ( 48960 7560 ) N ;
    - u_logic_12 sg13g2_inv_1 + PLACED ( 63840 7560 ) N ;
    - u_logic_13 sg13g2_nand2_1 + PLACED ( 79200 7560 ) N ;
    - u_logic_14 sg13g2_buf_1 + PLACED ( 94080 7560 ) N ;
    - u_logic_15 sg13g2_o21ai_1 + PLACED ( 108960 7560 ) N ;
    - u_logic_16 sg13g2_xor2_1 + PLACED ( 3840 15120 ) N ;
    - u_logic_17 sg13g2_dfrbp_1 + PLACED ( 19200 15120 ) N ;
    - u_logic_18 sg13g2_inv_1 + PLACED ( 34080 15120 ) N ;
    - u_logic_19 sg13g2_nand2_1 + PLACED ( 48960 15120 ) N ;
    - u_logic_20 sg13g2_buf_1 + PLACED ( 63840 15120 ) N ;
    - u_logic_21 sg13g2_o21ai_1 + PLACED ( 79200 15120 ) N ;
    - u_logic_22 sg13g2_xor2_1 + PLACED ( 94080 15120 ) N ;
    - u_logic_23 sg13g2_dfrbp_1 + PLACED ( 108960 15120 ) N ;
    - u_logic_24 sg13g2_inv_1 + PLACED ( 3840 22680 ) N ;
    - u_logic_25 sg13g2_nand2_1 + PLACED ( 19200 22680 ) N ;
    - u_logic_26 sg13g2_buf_1 + PLACED ( 34080 22680 ) N ;
    - u_logic_27 sg13g2_o21ai_1 + PLACED ( 48960 22680 ) N ;
    - u_logic_28 sg13g2_xor2_1 + PLACED ( 63840 22680 ) N ;
    - u_logic_29 sg13g2_dfrbp_1 + PLACED ( 79200 22680 ) N ;
    - u_logic_30 sg13g2_inv_1 + PLACED ( 94080 22680 ) N ;
    - u_logic_31 sg13g2_nand2_1 + PLACED ( 108960 22680 ) N ;
    - spare_g1_0 sg13g2_inv_1 + PLACED ( 18240 11340 ) FS ;
    - spare_g1_1 sg13g2_nand2_1 + PLACED ( 19680 11340 ) FS ;
    - spare_g1_2 sg13g2_dfrbp_1 + PLACED ( 21120 11340 ) FS ;
    - spare_g1_tie_lo sg13g2_tielo + PLACED ( 35520 11340 ) FS ;
    - spare_g2_0 sg13g2_inv_1 + PLACED ( 58080 11340 ) FS ;
    - spare_g2_1 sg13g2_nand2_1 + PLACED ( 59520 11340 ) FS ;
    - spare_g2_2 sg13g2_dfrbp_1 + PLACED ( 61440 11340 ) FS ;
    - spare_g2_tie_lo sg13g2_tielo + PLACED ( 75360 11340 ) FS ;
    - spare_g3_0 sg13g2_inv_1 + PLACED ( 97920 11340 ) FS ;
    - spare_g3_1 sg13g2_nand2_1 + PLACED ( 99360 11340 ) FS ;
    - spare_g3_2 sg13g2_dfrbp_1 + PLACED ( 101280 11340 ) FS ;
    - spare_g3_tie_lo sg13g2_tielo + PLACED ( 115200 11340 ) FS ;
    - fill_corner_ne sg13g2_fill_2 + PLACED ( 119040 26460 ) FS ;
    - decap_corner_se sg13g2_decap_4 + PLACED ( 118080 3780 ) FS ;
END COMPONENTS
END DESIGN
