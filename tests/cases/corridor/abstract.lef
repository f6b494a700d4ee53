VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO chambal_rsb
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.000 BY 100.000 ;
  OBS
    LAYER M6 ;
      RECT 0.000 0.000 100.000 68.000 ;
      RECT 0.000 88.000 100.000 100.000 ;
      RECT 0.000 79.024 70.000 88.000 ;
      RECT 0.000 68.000 70.000 76.976 ;
      RECT 90.000 68.000 100.000 88.000 ;
  END
END chambal_rsb
END LIBRARY
