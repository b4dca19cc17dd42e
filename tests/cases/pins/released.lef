VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO eoc_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.0 BY 50.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 49.8 0.0 50.0 0.72 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.213200 ;
    PORT
      LAYER Metal2 ;
        RECT 10.0 49.28 10.2 50.0 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 20.0 100.0 20.2 ;
    END
  END data[1]
  OBS
    LAYER Metal1 ;
      RECT 0.0 0.0 100.0 50.0 ;
  END
END eoc_case
END LIBRARY
