# dvu_lane detailed route
source flow/lib/flow.tcl
source flow/dvu_lane/setup.tcl
source build/rules/rules.tcl

# At eight threads and with -save_guide_updates, detailed routing of run lane-7 stopped after its
# fifth iteration with DRT-0206 (three SRAM read-data nets left unvisited). It runs on ten threads.
set_thread_count 10
read_db build/$design/5_1_grt.odb
apply_rules $design $signal_layers
set report_dir build/$design/reports

detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1

save_stage $design 5_route
