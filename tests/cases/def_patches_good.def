VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 4000 ;
NETS 2 ;
    - n\[0\] ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 300 200 ) VIA12
      NEW M3 ( 248157 26379 ) RECT ( -9 14 9 23 )
      NEW M2 TAPER ( 38529 86823 ) RECT ( -23 -9 0 9 )  ;
    - n1 ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 10 20 ) RECT ( -5 -5 5 5 ) ;
END NETS
END DESIGN
