# A partition of 20 by 12 um with the supply pins of the landings check: two columns at a pitch of 10.8 um,
# VDD on two rows and VSS on one, not symmetric in y so that a mirrored placement moves them.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO smj_pipe
  FOREIGN smj_pipe 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 12 ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 6.0 0.1 6.024 ;
    END
  END a_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  3.0 2.0 3.544 2.288 ;
    END
    PORT
      LAYER M6 ;
        RECT  13.8 2.0 14.344 2.288 ;
    END
    PORT
      LAYER M6 ;
        RECT  3.0 8.0 3.544 8.288 ;
    END
    PORT
      LAYER M6 ;
        RECT  13.8 8.0 14.344 8.288 ;
    END
    PORT
      LAYER M5 ;
        RECT  1.0 1.0 1.12 11.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  3.864 5.0 4.408 5.288 ;
    END
    PORT
      LAYER M6 ;
        RECT  14.664 5.0 15.208 5.288 ;
    END
  END VSS
  OBS
    LAYER M6 ;
      RECT  0 0 20 1.0 ;
  END
END smj_pipe

END LIBRARY
