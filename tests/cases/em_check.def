VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_check_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
    - via1_2_6000_440_1_14_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 14  ;
END VIAS
COMPONENTS 1 ;
    - u_clock_leaf sg13g2_inv_16 + PLACED ( 10000 3780 ) FS ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 20000 17000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal2 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 30000 17000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 )
      NEW Metal2 6000 + SHAPE STRIPE ( 20000 0 ) ( 20000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 3780 ) via1_2_6000_440_1_14_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 40000 7560 )
      NEW Metal2 6000 + SHAPE STRIPE ( 30000 0 ) ( 30000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 7560 ) via1_2_6000_440_1_14_410_410 ;
END SPECIALNETS
END DESIGN
