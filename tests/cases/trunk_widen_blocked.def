VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER Metal1 WIDTH 160 SPACING 180
  + LAYER Metal2 WIDTH 400 SPACING 420
  + LAYER Metal3 WIDTH 400 SPACING 420
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
  + LAYER TopMetal1 WIDTH 3280 SPACING 3280
  + LAYER TopMetal2 WIDTH 2000 SPACING 2000 ;
END NONDEFAULTRULES

COMPONENTS 2 ;
- clock_root sg13g2_buf_16 + PLACED ( 20160 49140 ) N ;
- clock_tree_root sg13g2_buf_16 + PLACED ( 150240 49140 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER Metal3 ( -150 -150 ) ( 150 150 )
    + PLACED ( 150 50400 ) N ;
END PINS

NETS 3 ;
- clk ( PIN clk ) ( clock_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED Metal3 ( 150 50400 ) ( 21000 * ) ;
- clock_trunk ( clock_root X ) ( clock_tree_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED Metal5 ( 30000 50400 ) ( 90000 * )
    NEW Metal5 TAPER ( 90000 50400 ) ( 151000 * ) ;
- other_signal + USE SIGNAL
  + ROUTED Metal5 ( 100000 51000 ) ( 140000 * ) ;
END NETS

END DESIGN
