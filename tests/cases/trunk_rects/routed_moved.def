VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - plain ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M6 ( 1000 2200 ) ( 5000 * ) ;
    - trunk ( b A ) ( a Y ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M5 ( 1000 2000 ) ( * 2064 )
      NEW M6 ( 1000 2128 48 ) ( 5000 * 48 )
      NEW M6 ( 1000 2128 ) RECT ( -48 -48 4048 48 )
      NEW M7 ( 5000 2064 ) ( * 4000 )
      NEW M6 ( 5000 4000 ) ( 3000 * )
      NEW M5 TAPER ( 1000 2064 ) VIA56
      NEW M6 TAPER ( 5000 4000 ) RECT ( -2048 -48 48 48 )  ;
END NETS
END DESIGN
