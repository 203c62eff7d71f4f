# Lane floorplan with known faults, for scripts/check_floorplan.py
# g_bank[1] is not mirrored, g_bank[5] stands off the east edge, a tap sits in a macro halo,
# det_valid is on the south edge, there are no supply pins, chain 0 changes clock on its way
# and chains 1 to 4 are missing. Two rows mark the core, and the utilization is far too low.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dvu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 78948 170640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1422 BY 1 STEP 54 0 ;
ROW ROW_623 asap7sc7p5t 1080 169290 N DO 1422 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) FN + HALO 2160 2160 2160 2160 ;
    - g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 43080 ) N + HALO 2160 2160 2160 2160 ;
    - g_bank\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 85080 ) FN + HALO 2160 2160 2160 2160 ;
    - g_bank\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 127080 ) FN + HALO 2160 2160 2160 2160 ;
    - g_bank\[4\].u_sram.u_macro fakeram_256x64 + FIXED ( 61148 1080 ) N + HALO 2160 2160 2160 2160 ;
    - g_bank\[5\].u_sram.u_macro fakeram_256x64 + FIXED ( 60648 43080 ) N + HALO 2160 2160 2160 2160 ;
    - g_bank\[6\].u_sram.u_macro fakeram_256x64 + FIXED ( 61148 85080 ) N + HALO 2160 2160 2160 2160 ;
    - g_bank\[7\].u_sram.u_macro fakeram_256x64 + FIXED ( 61148 127080 ) N + HALO 2160 2160 2160 2160 ;
    - tap_in_halo TAPCELL_ASAP7_75t_L + PLACED ( 18036 10260 ) N ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 30024 1080 ) FS ;
    - chain_second SDFHx1_ASAP7_75t_L + PLACED ( 31050 1080 ) FS ;
    - chain_third SDFHx1_ASAP7_75t_L + PLACED ( 32076 1080 ) FS ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 39012 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 40020 170640 ) S ;
    - det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 41028 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 30012 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 30204 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 30396 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 30588 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 30780 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 32076 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 32268 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 32460 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 32652 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 32844 0 ) N ;
    - ring_in[0] + NET ring_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 41028 170640 ) S ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_second CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( chain_third CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - first_to_second ( chain_first QN ) ( chain_second SI ) + USE SIGNAL ;
    - second_to_third ( chain_second QN ) ( chain_third SI ) + USE SIGNAL ;
    - scan_out[0] ( chain_third QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - det_valid ( PIN det_valid ) + USE SIGNAL ;
END NETS
END DESIGN
