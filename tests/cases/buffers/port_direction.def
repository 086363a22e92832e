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
    - din + NET din + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - scan_en ( PIN scan_en ) ( scan_en_tree1 A ) ( rebuffer2 A ) + USE SIGNAL ;
    - se_a ( scan_en_tree1 Y ) ( ff0 SE ) ( ff1 SE ) + USE SIGNAL ;
    - se_b ( rebuffer2 Y ) ( ff2 SE ) + USE SIGNAL ;
    - din ( PIN din ) ( input5 A ) + USE SIGNAL ;
    - din_buf ( input5 Y ) ( hold4 A ) + USE SIGNAL ;
    - d0 ( hold4 Y ) ( ff0 D ) + USE SIGNAL ;
    - q0 ( ff0 QN ) ( ff1 SI ) ( g0 A ) + USE SIGNAL ;
    - q1 ( ff1 QN ) ( ff2 SI ) ( g0 B ) + USE SIGNAL ;
    - g ( g0 Y ) ( load_slew3 A ) + USE SIGNAL ;
    - g_far ( load_slew3 Y ) ( u_blk a ) + USE SIGNAL ;
    - dout ( u_blk z ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
