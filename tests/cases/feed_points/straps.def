VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feed_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 400000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 390000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 150000 10000 ) ( 150000 390000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 100000 10000 ) ( 100000 390000 ) ;
END SPECIALNETS
END DESIGN
