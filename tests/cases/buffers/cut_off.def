VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - ff0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - ff1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - ff2 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - g0 NAND2x1_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
    - scan_en_tree1 BUFx2_ASAP7_75t_L + PLACED ( 2000 3000 ) N ;
    - rebuffer2 INVx1_ASAP7_75t_L + PLACED ( 2000 5000 ) N ;
    - load_slew3 BUFx2_ASAP7_75t_L + PLACED ( 2000 7000 ) N ;
    - hold4 HB1xp67_ASAP7_75t_L + PLACED ( 4000 3000 ) N ;
    - input5 BUFx2_ASAP7_75t_L + PLACED ( 100 9000 ) N ;
    - u_blk blk + PLACED ( 10000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
