# One padded flop, a clock trunk on M5 and an M6 wire beside a reserved track: no violation
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_clean ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
- flop SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- gate NAND2x1_ASAP7_75t_L + PLACED ( 3564 1080 ) N ;
- root BUFx4_ASAP7_75t_L + PLACED ( 9990 5400 ) N ;
- leaf DFFHQNx1_ASAP7_75t_L + PLACED ( 9990 2700 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 100 )
  + PLACED ( 10008 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M5 120 + SHAPE STRIPE ( 5400 1080 ) ( 5400 8640 ) ;
END SPECIALNETS
NETS 4 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK
  + ROUTED M5 ( 10008 0 ) ( 10008 5500 ) ;
- clk_leaf ( root Y ) ( leaf CLK ) + USE CLOCK
  + ROUTED M2 ( 10100 5500 ) ( 10100 2800 ) ;
- data ( flop QN ) ( gate A )
  + ROUTED M6 ( 3000 80 ) ( 9000 80 ) ;
- patch ( flop SE ) ( gate B )
  + ROUTED M6 ( 5000 592 ) ( 6000 592 ) RECT ( -50 -16 50 16 ) ;
END NETS
END DESIGN
