VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO counter
  FOREIGN counter 0 0 ;
  CLASS BLOCK ;
  SIZE 4.32 BY 2.16 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.056 0.2 1.08 ;
    END
  END clk_core
  PIN count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.12 0.528 4.32 0.552 ;
    END
  END count[0]
  PIN count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.12 0.816 4.32 0.84 ;
    END
  END count[1]
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.12 1.104 4.32 1.128 ;
    END
  END done
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.768 0.2 0.792 ;
    END
  END enable
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  1.044 0 1.062 0.2 ;
    END
  END rst_core_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.2 1.8 4.12 1.896 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.2 0.3 4.12 0.396 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 4.32 2.16 ;
  END
END counter

END LIBRARY
