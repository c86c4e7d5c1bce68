# Outline of dedisp_part for the tile floorplan case, as the partition's abstract gives it
VERSION 5.8 ;
MACRO dedisp_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1719.36 BY 582.12 ;
END dedisp_part
END LIBRARY
