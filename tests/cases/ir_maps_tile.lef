VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rfe_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN rfe_tile 0 0 ;
  SIZE 89.91 BY 89.91 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 4.176 88.83 4.464 ;
        RECT  1.08 86.256 88.83 86.544 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 2.016 88.83 2.304 ;
        RECT  1.08 84.096 88.83 84.384 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 89.91 89.91 ;
  END
END rfe_tile

END LIBRARY
