# Outlines of the partition and the table SRAM, as their own LEFs give them, for the crossing count's case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dedisp_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1719.36 BY 582.12 ;
END dedisp_part

MACRO RM_IHPSG13_1P_256x48_c2_bm_bist
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 596.48 BY 118.78 ;
END RM_IHPSG13_1P_256x48_c2_bm_bist

END LIBRARY
