VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 42120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_seq\/u_ucode0\/u_macro fakeram7_256x32 + FIXED ( 30000 1080 ) S ;
    - u_seq\/u_ucode1\/u_macro fakeram7_256x32 + FIXED ( 50000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_clkrst\/u_sync_core\/stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_ed\/skid[0]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - mc_data[0] + NET mc_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 5004 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 3012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 3612 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 4212 ) N ;
END PINS
NETS 4 ;
    - rst_n ( PIN rst_n ) ( u_clkrst\/u_sync_core\/stage1$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ed\/skid[0]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_link ( u_ed\/skid[0]$_DFF_P_ QN ) ( u_clkrst\/u_sync_core\/stage1$_DFF_P_ SI ) ( PIN mc_data[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_clkrst\/u_sync_core\/stage1$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
