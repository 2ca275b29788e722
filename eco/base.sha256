3aa08fccb3fdd6a3370673c4f34497edd32f708c5c6dc65a031c304708d07381  passaic_mfr.def
