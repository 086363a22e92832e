VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_tile
  FOREIGN case_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 12 BY 10 ;
  PIN north_short
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.004 9.916 2.028 10 ;
    END
  END north_short
  PIN north_long
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.988 9.916 3.012 10 ;
    END
  END north_long
  PIN north_open
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.5 9.916 4.524 10 ;
    END
  END north_open
  PIN west_pin
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3 0.084 3.024 ;
    END
  END west_pin
  PIN south_ndr
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  3.98 0 4.02 0.084 ;
    END
  END south_ndr
  PIN east_pin
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.916 2 12 2.024 ;
    END
  END east_pin
  PIN notch_west
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  4.8 6 6 6.024 ;
    END
  END notch_west
  PIN notch_south
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7 3.8 7.024 5 ;
    END
  END notch_south
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  9 0 9.12 10 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT  0 3 1.137 3.024 ;
      RECT  1.113 2.992 1.137 3.032 ;
      RECT  0.088 2.928 1.2 2.952 ;
      RECT  11.44 2 12 2.024 ;
      RECT  1.993 9.904 2.412 9.928 ;
      RECT  3.978 0.564 4.022 0.636 ;
    LAYER M5 ;
      RECT  2.004 9.893 2.028 10 ;
      RECT  2.988 8.8 3.012 10 ;
      RECT  1.932 9.5 1.956 10 ;
      RECT  3.98 0 4.02 0.62 ;
      RECT  3.988 0.55 4.012 0.912 ;
  END
END case_tile

END LIBRARY
