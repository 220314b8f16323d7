source flow/settings.tcl
set input_db $build/cts/$top.odb
set tree_built 1
source flow/corners.tcl
unset_case_analysis [get_ports $scan_enable]

# GLOBAL ROUTE
# Metal1 carries the cells' pins and rails, so signals route on Metal2 to
# Metal5. Metal2 and Metal3 lose most capacity to pin access, and keeping them
# emptier cut the detailed route's time on this kit.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR ON GLOBAL ROUTES
# Sign-off times the slow corner with 1.12 times the nominal wire capacitance
# that the flow extracts, so slew and load limits keep a margin above that.
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
detailed_placement
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build/route/${top}_global.odb
write_def $build/route/${top}_global.def

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt -verbose 1
check_antennas
check_wiring

# SAVE
write_db $build/route/$top.odb
write_def $build/route/$top.def
