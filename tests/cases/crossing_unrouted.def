# Macros and six nets of the routed top: the four nets that cross y = 1300 um east of the partitions keep only their
# connections, one west-strip net still crosses the line, and one east net keeps its wires south of it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedisp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2051520 2509920 ) ;
COMPONENTS 8 ;
    - u_part0 dedisp_part + FIXED ( 98400 1867320 ) N ;
    - u_part1 dedisp_part + FIXED ( 98400 1265040 ) N ;
    - u_part2 dedisp_part + FIXED ( 98400 662760 ) N ;
    - u_part3 dedisp_part + FIXED ( 98400 60480 ) N ;
    - u_tables.g_table\[0\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1922400 1897140 ) E ;
    - u_tables.g_table\[1\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1922400 1294860 ) E ;
    - u_tables.g_table\[2\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1922400 618660 ) E ;
    - u_tables.g_table\[3\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1922400 16380 ) E ;
END COMPONENTS
NETS 6 ;
    - _00632_ ( u_framer.g_beat\[8\].u_gate.u_cell GATE ) ( _03315_ Y ) + USE SIGNAL
      + ROUTED Metal5 ( 85970 1269240 ) ( 92610 * )
      NEW Metal5 ( 87630 1112580 ) ( 92610 * )
      NEW Metal4 ( 92610 1112580 ) ( * 1269240 )
      NEW Metal4 ( 87630 1087800 ) ( * 1112580 )
      NEW Metal4 ( 85970 1269240 ) ( * 1315020 )
      NEW Metal3 ( 84000 1333500 ) ( 86880 * )
      NEW Metal3 ( 85970 1315020 ) ( 86880 * )
      NEW Metal3 ( 82560 1087800 ) ( 87630 * )
      NEW Metal3 ( 76800 1065540 ) ( 82560 * )
      NEW Metal2 ( 86880 1315020 ) ( * 1333500 )
      NEW Metal2 ( 84000 1333500 ) ( * 1347360 )
      NEW Metal2 ( 82560 1065540 ) ( * 1087800 )
      NEW Metal2 ( 76800 1053780 ) ( * 1065540 )
      NEW Metal2 ( 84000 1347360 ) ( 84005 * )
      NEW Metal2 ( 76800 1053780 ) ( 76815 * )
      NEW Metal4 ( 92610 1269240 ) Via4_YX
      NEW Metal4 ( 85970 1269240 ) Via4_YX
      NEW Metal4 ( 92610 1112580 ) Via4_YX
      NEW Metal4 ( 87630 1112580 ) Via4_YX
      NEW Metal3 ( 85970 1315020 ) Via3_XY
      NEW Metal3 ( 87630 1087800 ) Via3_XY
      NEW Metal2 ( 86880 1333500 ) Via2_YX
      NEW Metal2 ( 84000 1333500 ) Via2_YX
      NEW Metal2 ( 86880 1315020 ) Via2_YX
      NEW Metal2 ( 82560 1087800 ) Via2_YX
      NEW Metal2 ( 82560 1065540 ) Via2_YX
      NEW Metal2 ( 76800 1065540 ) Via2_YX
      NEW Metal1 ( 84005 1347360 ) Via1_XY
      NEW Metal1 ( 76815 1053780 ) Via1_YY ;
    - _00003_ ( _03079_ A ) ( u_ahb.ahb_readyout$_DFFE_PN1P_ Q ) ( u_ahb.ahb_resp$_DFFE_PN0P_ SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 1846560 312060 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 1848480 312060 ) ( 1863360 * )
      NEW Metal3 ( 1846560 312060 ) ( 1848480 * )
      NEW Metal2 ( 1863360 312060 ) ( * 312480 )
      NEW Metal2 ( 1848480 312060 ) ( * 315000 )
      NEW Metal2 ( 1863360 312060 ) Via2_YX
      NEW Metal2 ( 1848480 312060 ) Via2_YX
      NEW Metal2 ( 1846560 312060 ) Via2_YX
      NEW Metal1 ( 1848480 315000 ) Via1_YY
      NEW Metal1 ( 1863360 312480 ) Via1_XY
      NEW Metal1 ( 1846560 312060 ) Via1_XY ;
    - _00284_ ( u_part2 psum_data[6] ) ( hold3778 A ) ( partition_diode_315 A ) + USE SIGNAL ;
    - _00285_ ( u_part2 psum_data[7] ) ( hold3786 A ) ( partition_diode_316 A ) + USE SIGNAL ;
    - _00287_ ( u_part2 psum_data[9] ) ( hold3783 A ) ( partition_diode_318 A ) + USE SIGNAL ;
    - _00296_ ( u_part2 psum_data[18] ) ( hold3782 A ) ( partition_diode_288 A ) + USE SIGNAL ;
END NETS
END DESIGN
