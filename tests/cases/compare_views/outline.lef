VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 52 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1092 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  10.0 0 10.2 0.72 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 20.0 100 20.2 ;
    END
  END y
  OBS
    LAYER Metal1 ;
      RECT  0 0 100 50 ;
  END
END block
END LIBRARY
