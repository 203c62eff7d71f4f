# parasitics of the routed database for the ECO stage
# Extraction changes the database it runs on (the router's patches are dropped), so it runs in a
# session of its own, and the ECO reads the routed database fresh with this SPEF.
source flow/lib/flow.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl

set_thread_count $thread_count
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
read_db build/$design/$eco_in.odb
file mkdir build/$design/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$design/eco/$eco_in.spef
