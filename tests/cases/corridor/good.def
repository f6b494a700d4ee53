VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chambal_rsb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
TRACKS Y 16 DO 1562 STEP 64 LAYER M6 ;
VIAS 0 ;
END VIAS
PINS 1 ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 0 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 972 69732 ) ( 69928 69732 )
      NEW M6 288 + SHAPE STRIPE ( 90072 69732 ) ( 99000 69732 ) ;
END SPECIALNETS
NETS 1 ;
    - out ( PIN out )
      + ROUTED M6 ( 0 50000 ) ( 60000 50000 ) VIA56
      NEW M6 ( 60000 50000 ) ( 60000 60000 ) ;
END NETS
END DESIGN
