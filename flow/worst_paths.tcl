source flow/settings.tcl
set timing_corner $::env(TIMING_CORNER)
set delay [expr {$timing_corner eq "slow" ? "max" : "min"}]
set count [expr {$timing_corner eq "slow" ? 10 : 5}]

# LAYOUT AND EXTRACTED WIRES
define_corners $timing_corner
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
foreach file [set ${timing_corner}_libs] {
    read_liberty -corner $timing_corner $file
}
read_def $build/final/$top.def
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set capacitance_scales [dict filter {slow 1.12 fast 0.88} key $timing_corner]
source flow/parasitics.tcl
read_extracted_parasitics $build/final/parasitics [list $timing_corner] $func_sdc
report_worst_slack -$delay -digits 3

# WORST ENDPOINTS
# Setup at the slow corner and hold at the fast one, in the functional mode.
# An endpoint's unit is its top-level instance, or the port.
set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
    set pin [get_property $path endpoint]
    lappend rows [list [get_property $path slack] [get_full_name $pin] [get_property $pin is_port]]
}
set seen [dict create]
set rank 0
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack endpoint is_port
    if {[dict exists $seen $endpoint]} continue
    dict set seen $endpoint 1
    if {$is_port} {
        set unit port
    } elseif {[regexp {^([^./]+)\.} $endpoint -> prefix]} {
        set unit $prefix
    } else {
        set unit top
    }
    incr rank
    puts [format "worst %s %s %2d %+.3f %-14s %s" $delay $timing_corner $rank $slack $unit $endpoint]
    if {$rank == $count} break
}
