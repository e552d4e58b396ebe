VERSION 5.8 ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - c INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - d TAPCELL_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
