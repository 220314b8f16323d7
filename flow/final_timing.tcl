source flow/settings.tcl
set input_db $build/final/$top.odb
set tree_built 1
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set session_corners [list $corner]
set session_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]
source flow/corners.tcl

# TIMING ON EXTRACTED WIRES
read_extracted_parasitics $build/final/parasitics $session_corners $session_sdc
if {$mode eq "func"} {
    source flow/sram_clock_offset.tcl
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay min_max -group_path_count 1 -format end -digits 3
report_clock_latency -digits 3
report_checks -path_delay max -digits 3 -group_path_count 10 -format end
report_checks -path_delay max -digits 3 -fields {cap slew}
report_checks -path_delay min -digits 3 -fields {cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
