VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stash_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 150000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 540 STEP 54 270 ;
COMPONENTS 9 ;
    - u_part0 filter_part + FIXED ( 1080 60000 ) N + HALO 1000 1000 1000 1000 ;
    - u_part1 filter_part + FIXED ( 61080 60000 ) N + HALO 1000 1000 1000 1000 ;
    - u_part2 filter_part + FIXED ( 1080 101080 ) FN + HALO 1000 1000 1000 1000 ;
    - u_part3 filter_part + FIXED ( 61080 101080 ) N ;
    - u_line_buffer.gen_pair\[0\].u_low.u_macro fakeram7_64x256 + FIXED ( 60000 5000 ) S + HALO 2000 2000 2000 2000 ;
    - u_scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - u_plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 30000 ) N ;
    - u_close_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 59190 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_mesh + NET clk_mesh + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 36 )
        + PLACED ( 50000 0 ) N ;
    - br_hint_valid + NET br_hint_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 36 )
        + PLACED ( 100000 20000 ) W ;
    - mesh_stash_valid + NET mesh_stash_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 0 ) ( 12 36 )
        + PLACED ( 100000 10000 ) W ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 36 )
        + PLACED ( 50000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 150000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_scan_flop SI ) + USE SIGNAL ;
    - chain_end ( u_scan_flop QN ) ( u_plain_flop D ) + USE SIGNAL ;
    - clk_mesh ( PIN clk_mesh ) ( u_scan_flop CLK ) ( u_plain_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
