VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
COMPONENTS 12 ;
    - u_west fakeram7_256x32 + FIXED ( 1080 10800 ) N ;
    - u_east fakeram7_256x32 + FIXED ( 50560 10800 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 20000 60000 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 40000 60270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 30000 6750 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 25000 60000 ) N ;
    - u_sync.stage1_reg SDFHx1_ASAP7_75t_L + PLACED ( 35000 60000 ) N ;
    - u_arbiter_pick NAND2x1_ASAP7_75t_L + PLACED ( 30000 60540 ) N ;
    - spare_0 NOR2x1_ASAP7_75t_L + PLACED ( 31000 60540 ) N ;
    - spare_1 SDFHx1_ASAP7_75t_L + PLACED ( 32000 60540 ) N ;
    - spare_tie TIELOx1_ASAP7_75t_L + PLACED ( 33000 60540 ) N ;
    - stray INVx1_ASAP7_75t_L + PLACED ( 10500 20000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 35000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 40000 0 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -48 ) ( 12 0 )
        + PLACED ( 30000 120000 ) N ;
    - ring_in_frame + NET ring_in_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 60000 50000 ) N ;
    - ring_out_frame + NET ring_out_frame + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 60000 60000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 1080 8800 ) ( 11440 54800 ) ;
    - PLACEMENT RECT ( 48560 8800 ) ( 58920 54800 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 0 ) ( 58920 0 )
      NEW M5 120 + SHAPE STRIPE ( 30000 1080 ) ( 30000 118920 ) ;
END SPECIALNETS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( flop_0 CLK ) ( u_sync.stage1_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( u_sync.stage1_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( u_sync.stage1_reg SI ) ( u_arbiter_pick A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage1_reg QN ) + USE SIGNAL ;
    - ring_in_frame ( PIN ring_in_frame ) ( flop_0 D ) + USE SIGNAL ;
    - rec_valid ( PIN rec_valid ) ( u_arbiter_pick Y ) + USE SIGNAL ;
    - spare_tie_low ( spare_tie L ) ( spare_0 A ) ( spare_0 B ) ( spare_1 D ) ( spare_1 SI ) ( spare_1 SE ) ( spare_1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
