VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO chambal_rsb
  FOREIGN chambal_rsb 0 0 ;
  CLASS BLOCK ;
  SIZE 16.2 BY 10.8 ;
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 0 2.04 0.084 ;
    END
  END ring_clk
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.964 0.084 2.988 ;
    END
  END ring_in
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.116 2.964 16.2 2.988 ;
    END
  END ring_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.5 4.0 15.7 4.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.5 1.0 15.7 1.288 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 16.2 10.8 ;
    LAYER M6 ;
      RECT  0 0 16.2 10.8 ;
  END
END chambal_rsb

END LIBRARY
