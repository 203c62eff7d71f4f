# One violation of each manufacturability rule, for the rule script to catch
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_violations ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
- flop SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- gate NAND2x1_ASAP7_75t_L + PLACED ( 3510 1080 ) N ;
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
  + ROUTED M6 32 + SHAPE STRIPE ( 0 272 ) ( 20000 272 ) ;
END SPECIALNETS
NETS 4 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK
  + ROUTED M2 ( 10008 0 ) ( 10008 5500 ) ;
- clk_leaf ( root Y ) ( leaf CLK ) + USE CLOCK
  + ROUTED M2 ( 10100 5500 ) ( 10100 2800 ) ;
- data ( flop QN ) ( gate A )
  + ROUTED M6 ( 3000 80 ) ( 9000 80 ) ;
- patch ( flop SE ) ( gate B )
  + ROUTED M6 ( 5000 592 ) ( 6000 592 ) RECT ( -50 -80 50 -48 ) ;
END NETS
END DESIGN
