# fails: lies on no edge
# live_tvalid is drawn 2 um inside the north edge, where no SoC route can reach it.
VERSION 5.8 ;
MACRO sce
  CLASS BLOCK ;
  SIZE 400 BY 252.99 ;
  PIN live_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.016 250.75 44.040 250.99 ;
    END
  END live_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0 10 400 26 ;
    END
  END VDD
END sce
END LIBRARY
