DESIGN passaic_mfr ;
