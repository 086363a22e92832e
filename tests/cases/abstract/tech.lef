# Two routing layers and their vias, enough for the abstract pin tests
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ; # minimum
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
END M5

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.009 -0.017 0.009 0.017 ;
  LAYER M4 ;
    RECT -0.02 -0.012 0.02 0.012 ;
  LAYER V3 ;
    RECT -0.009 -0.012 0.009 0.012 ;
END VIA34

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.023 -0.012 0.023 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.023 0.012 0.023 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA45

END LIBRARY
