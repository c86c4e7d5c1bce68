# Outlines of the derivative's partition and the table SRAM, as their own LEFs give them, for its crossing case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dedisp_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1831.68 BY 548.1 ;
END dedisp_part

MACRO RM_IHPSG13_1P_256x48_c2_bm_bist
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 596.48 BY 118.78 ;
END RM_IHPSG13_1P_256x48_c2_bm_bist

END LIBRARY
