VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;

COMPONENTS 2 ;
- u_hot sg13g2_inv_1 + PLACED ( 30000 0 ) N ;
- u_cold sg13g2_inv_1 + PLACED ( 20000 0 ) N ;
END COMPONENTS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 40000 0 ) ;
END SPECIALNETS

END DESIGN
