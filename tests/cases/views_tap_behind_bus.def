# Supply taps of a 200 x 100 um block. The north taps reach the die edge,
# the VDD taps through gaps in the outer VSS bus. The south VSS taps lie on
# the inner bus behind the VDD bus, as in run route-6, so the abstract's
# check must reject them.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 10000 )
        + FIXED ( 40000 0 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 10000 )
        + FIXED ( 140000 0 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 25000 )
        + FIXED ( 80000 75000 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 25000 )
        + FIXED ( 170000 75000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 10000 )
        + FIXED ( 80000 15000 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 10000 )
        + FIXED ( 170000 15000 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 10000 )
        + FIXED ( 40000 90000 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 0 ) ( 10000 10000 )
        + FIXED ( 130000 90000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 500 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 5000 ) ( 200000 5000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 80000 ) ( 200000 80000 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 20000 ) ( 200000 20000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 95000 ) ( 65000 95000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 95000 95000 ) ( 155000 95000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 185000 95000 ) ( 200000 95000 )
      + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
END NETS
END DESIGN
