VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN passaic_mfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2101920 1508220 ) ;
BLOCKAGES 2 ;
    - LAYER Metal1 RECT ( 770768 774521 ) ( 910768 884521 ) ;
    - PLACEMENT RECT ( 770768 774521 ) ( 910768 884521 ) ;
END BLOCKAGES
END DESIGN
