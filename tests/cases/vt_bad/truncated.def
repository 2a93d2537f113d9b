# ===========================================================================
# truncated.def : components section cut short
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN filter_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_buffer_r BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_inverter_l INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
