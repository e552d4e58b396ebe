VERSION 5.8 ;
DESIGN cut_pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 5000 0 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 6000 0 ) N ;
END PINS
END DESIGN
