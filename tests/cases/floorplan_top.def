VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 424320 265680 ) ;
COMPONENTS 4 ;
    - u_front clt_front + FIXED ( 6480 103680 ) N ;
    - chain0_head SDFHx1_ASAP7_75t_R + PLACED ( 70200 110430 ) N ;
    - chain0_tail SDFHx1_ASAP7_75t_R + PLACED ( 70200 110700 ) FS ;
    - chain0_end AND2x2_ASAP7_75t_R + PLACED ( 74520 110700 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 150252 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 424278 143772 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 104460 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 110864 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_front clk ) ( chain0_head CLK ) ( chain0_tail CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_front scan_en ) ( chain0_head SE ) ( chain0_tail SE ) ( chain0_end B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_front scan_in[0] ) + USE SIGNAL ;
    - front_scan_out_0 ( u_front scan_out[0] ) ( chain0_head SI ) + USE SIGNAL ;
    - chain0_head_scan ( chain0_head QN ) ( chain0_tail SI ) + USE SIGNAL ;
    - chain0_tail_scan ( chain0_tail QN ) ( chain0_end A ) + USE SIGNAL ;
    - scan_out[0] ( chain0_end Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
