source flow/settings.tcl
set input_db $build/pdn/$top.odb
source flow/setup.tcl
if {$register_gates} {
    set_gate_latencies
}

# GLOBAL PLACEMENT
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_placement -timing_driven -density $place_density

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# SAVE
write_db $build/place/$top.odb
write_def $build/place/$top.def
