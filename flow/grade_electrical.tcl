source flow/settings.tcl
set input_db $build/eco/$top.odb
set tree_built 1
source flow/corners.tcl
unset_case_analysis [get_ports $scan_enable]

# LIMITS ON EXTRACTED WIRES
# Routing can take a net far round a macro column, past the load that the
# repair at global routing saw. The slew, capacitance and fanout misses left
# on the extracted wires of the ECO stage are repaired here, with the
# margins of the routing stage, and only the nets whose pins changed are
# routed again.
read_extracted_parasitics $build/eco/parasitics $session_corners $func_sdc
unset_case_analysis [get_ports $scan_enable]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]]
}

global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 15
detailed_placement
check_placement

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]} {
        lassign [dict get $placed_before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name before} $placed_before {
    if {[$block findInst $name] ne "NULL"} continue
    foreach net_name [lindex $before 2] {
        if {$net_name ne "" && [$block findNet $net_name] ne "NULL"} {
            dict set touched $net_name 1
        }
    }
}
puts "[dict size $touched] nets touched by the repair"
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[dict size $touched] > 0} {
    detailed_route -output_drc $build/electrical/drc.rpt -verbose 1
}
check_antennas
check_wiring

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SAVE
write_db $build/electrical/$top.odb
write_def $build/electrical/$top.def
