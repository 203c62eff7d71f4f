VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - plain ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M6 ( 1000 2200 ) ( 5000 * ) ;
END NETS
END DESIGN
