# Six pins of a 200 x 100 um block: scan_in[0] lies 5 um inside the south
# edge, and spare_in has no clock in the integration constraints.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 50000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 53360 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 56720 ) N ;
    - out_valid[0] + NET out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 199500 50000 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 100000 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 96640 5500 ) N ;
END PINS
END DESIGN
