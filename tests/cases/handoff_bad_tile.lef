# Bad hand-off abstract: VSS on TopMetal1 only, so_valid on the south edge, no TopMetal2 obstruction,
# and ch_spare, which the tile's Liberty lacks
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dedisp_tile
  FOREIGN dedisp_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 300 ;
  PIN ch_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 150.0 0.72 150.2 ;
    END
  END ch_valid
  PIN ch_spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 160.0 0.72 160.2 ;
    END
  END ch_spare
  PIN so_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  120.0 0 120.2 0.72 ;
    END
  END so_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.0 0 20.2 0.72 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 65.04 200 71.04 ;
        RECT  0 140.64 200 146.64 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 0 12.2 300 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 200 300 ;
    LAYER Metal2 ;
     RECT  0 0 200 300 ;
    LAYER Metal3 ;
     RECT  0 0 200 300 ;
    LAYER Metal4 ;
     RECT  0 0 200 300 ;
    LAYER Metal5 ;
     RECT  0 0 200 300 ;
    LAYER TopMetal1 ;
     RECT  0 0 200 300 ;
  END
END dedisp_tile
END LIBRARY
