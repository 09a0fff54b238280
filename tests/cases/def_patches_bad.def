VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 4000 ;
NETS 1 ;
    - n1 ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 10 20 ) ( 10 80 )
      NEW M2 RECT ( -5 -5 5 5 ) ;
END NETS
END DESIGN
