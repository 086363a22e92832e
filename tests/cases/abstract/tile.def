VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 10000 ) ;
VIAS 2 ;
    - via34_rect + RECT M3 ( -9 -40 ) ( 9 40 ) + RECT V3 ( -9 -12 ) ( 9 12 ) + RECT M4 ( -46 -12 ) ( 46 12 ) ;
    - via45_gen + VIARULE M5_M4 + CUTSIZE 24 24 + LAYERS M4 V4 M5 + CUTSPACING 24 24 + ENCLOSURE 10 0 0 14 + ROWCOL 2 1 ;
END VIAS
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M5 WIDTH 40 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 1 ;
    - u1 BUFx2 + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 9 ;
    - north_short + NET north_short + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2016 9958 ) N ;
    - north_long + NET north_long + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 9958 ) N ;
    - north_open + NET north_open + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4512 9958 ) N ;
    - west_pin + NET west_pin + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3012 ) N ;
    - south_ndr + NET clock_in + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -20 -42 ) ( 20 42 )
        + FIXED ( 4000 42 ) N ;
    - east_pin + NET east_pin + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 11958 2012 ) N ;
    - notch_west + NET notch_west + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -600 -12 ) ( 600 12 )
        + FIXED ( 5400 6012 ) N ;
    - notch_south + NET notch_south + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -600 ) ( 12 600 )
        + FIXED ( 7012 4400 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -5000 ) ( 60 5000 )
        + FIXED ( 9060 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 9060 0 ) ( 9060 10000 )
      NEW M4 0 + SHAPE STRIPE ( 9060 500 ) via45_gen
      NEW M4 0 + SHAPE STRIPE ( 9060 2500 ) via45_gen ;
END SPECIALNETS
NETS 10 ;
    - north_short ( PIN north_short ) ( u1 Y ) + USE SIGNAL
      + ROUTED M5 ( 2016 9916 ) ( * 9988 )
      NEW M4 ( 2016 9916 ) ( 2400 * )
      NEW M4 ( 2016 9916 ) VIA45 ;
    - north_long ( PIN north_long ) ( u1 A ) + USE SIGNAL
      + ROUTED M5 ( 3000 7000 ) ( * 9988 ) ;
    - north_open ( PIN north_open ) + USE SIGNAL ;
    - neighbour5 ( u1 A ) + USE SIGNAL
      + ROUTED M5 ( 1944 9512 ) ( * 9988 ) ;
    - west_pin ( PIN west_pin ) ( u1 A ) + USE SIGNAL
      + ROUTED M4 ( 12 3012 ) ( 1125 * )
      NEW M3 ( 1125 3012 ) VIA34 E
      NEW M3 ( 1125 3012 ) ( * 2500 ) ;
    - neighbour ( u1 A ) + USE SIGNAL
      + ROUTED M4 ( 100 2940 ) ( 1188 * ) ;
    - clock_in ( PIN south_ndr ) ( u1 A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M5 ( 4000 20 ) ( * 600 )
      NEW M5 TAPER ( 4000 600 ) ( * 900 )
      NEW M4 ( 4000 600 ) via45_gen ;
    - east_pin ( PIN east_pin ) ( u1 Y ) + USE SIGNAL
      + ROUTED M4 ( 11988 2012 ) ( 11500 * )
      NEW M4 ( 11500 2012 ) RECT ( -60 -12 -40 12 )
      NEW M3 ( 11500 2012 ) via34_rect ;
    - notch_west ( PIN notch_west ) ( u1 Y ) + USE SIGNAL
      + ROUTED M4 ( 5000 6012 ) ( 5988 * ) ;
    - notch_south ( PIN notch_south ) ( u1 A ) + USE SIGNAL ;
END NETS
END DESIGN
