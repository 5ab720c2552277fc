VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO sdd_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sdd_engine 0 0 ;
  SIZE 40.000 BY 20.000 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.000 0.000 1.024 0.400 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.000 0.000 2.024 0.400 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 20.000 ;
  END
END sdd_engine
END LIBRARY
