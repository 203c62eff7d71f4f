# dvu_lane power grid: M1 and M2 rails, M5 straps as the lane's pins, nothing on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# SRAMs
# Their supply pins are M4 bars across the macro, which the M5 straps cross from above.
define_pdn_grid -name sram -macro -cells $macro_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen
