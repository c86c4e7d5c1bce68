# Outline of dedisp_part in the square-slot derivative, as its abstract gives it, for the derivative's cases
VERSION 5.8 ;
MACRO dedisp_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1831.68 BY 548.1 ;
END dedisp_part
END LIBRARY
