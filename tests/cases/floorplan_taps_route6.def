# Supply taps and edge buses of run route-6, typed in from its final DEF:
# the inner bus's taps cannot be reached from the die edge on TopMetal2.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2960160 1859760 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 6125 BY 1 STEP 480 0 ;
ROW ROW_485 CoreSite 10080 1844640 FS DO 6125 BY 1 STEP 480 0 ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 -5000 ) ( 10000 5000 )
        + FIXED ( 2216000 16340 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -5000 ) ( 10000 5000 )
        + FIXED ( 744000 16340 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -5000 ) ( 10000 5000 )
        + FIXED ( 2216000 1828420 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -5000 ) ( 10000 5000 )
        + FIXED ( 744000 1828420 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -10000 -5000 ) ( 10000 5000 )
        + FIXED ( 2216000 31340 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -5000 ) ( 10000 5000 )
        + FIXED ( 744000 31340 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -5000 ) ( 10000 5000 )
        + FIXED ( 2216000 1843420 ) N
      + PORT
        + LAYER TopMetal2 ( -10000 -5000 ) ( 10000 5000 )
        + FIXED ( 744000 1843420 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 34180 1828420 ) ( 2925980 1828420 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 34180 16340 ) ( 2925980 16340 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 17380 1843420 ) ( 2942780 1843420 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 17380 31340 ) ( 2942780 31340 )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
