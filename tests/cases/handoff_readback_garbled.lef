VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO passaic_mfr
  CLASS BLOCK ;
  SIZE 2101.92 BY 1508.22 ;
  PIN clk
    DIRECTON INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  805.82 0 806.02 0.72 ;
    END
  END clk
END passaic_mfr
END LIBRARY
