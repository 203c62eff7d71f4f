# A top-level supply landing on a free M6 track of a lane
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_top_lane_clean ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14000 14000 ) ;
COMPONENTS 1 ;
- u_lane0 dvu_lane + FIXED ( 2000 2280 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 32 + SHAPE STRIPE ( 4048 2360 ) ( 4048 2488 )
  NEW M6 0 + SHAPE STRIPE ( 4048 2424 ) VIA67
  NEW M7 0 + SHAPE STRIPE ( 4048 2424 ) VIA78
  NEW M8 1600 + SHAPE STRIPE ( 0 2424 ) ( 14000 2424 ) ;
END SPECIALNETS
END DESIGN
