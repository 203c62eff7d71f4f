VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - trunk ( a Y ) ( b A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M5 ( 1000 2000 ) ( * 2064 )
      NEW M6 ( 1000 2064 48 ) ( 5000 * 48 )
      NEW M7 ( 5000 2064 ) ( * 4000 )
      NEW M6 ( 5000 4000 ) ( 3000 * )
      NEW M5 ( 1000 2064 ) VIA56 ;
    - plain ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M6 ( 1000 2200 ) ( 5000 * ) ;
END NETS
END DESIGN
