VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 60000 7560 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 22580 0 ) ( 22580 40000 )
      NEW Metal1 0 + SHAPE STRIPE ( 22580 7560 ) via1_2_4000_440_1_10_410_410 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 60000 3780 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 47580 0 ) ( 47580 40000 )
      NEW Metal1 0 + SHAPE STRIPE ( 47580 3780 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
END DESIGN
