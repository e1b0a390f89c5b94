# Bad input for the feed point self-test of tests/column_b.mk: a die whose
# rails have straps on M8 only, so that no bump pad finds an M9 strap.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feed_points_no_m9 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1400 + SHAPE STRIPE ( 0 12500 ) ( 100000 12500 )
      NEW M8 1400 + SHAPE STRIPE ( 0 62500 ) ( 100000 62500 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1400 + SHAPE STRIPE ( 0 37500 ) ( 100000 37500 )
      NEW M8 1400 + SHAPE STRIPE ( 0 87500 ) ( 100000 87500 ) ;
END SPECIALNETS
END DESIGN
