source flow/settings.tcl
set input_db $build/final/$top.odb
set tree_built 1
set corner $::env(TIMING_CORNER)
set session_corners [list $corner]
set session_sdc $func_sdc
source flow/corners.tcl
read_extracted_parasitics $build/final/parasitics $session_corners $session_sdc
source flow/sram_clock_offset.tcl

# PORT PATHS
# The worst path of each port group in the functional mode, setup at the slow
# corner and hold at the fast one, with the logic cells on it. Buffers and
# inverters are not counted as logic.
set groups {
    host_tdata {host_tdata[*]}
    host_tkeep {host_tkeep[1] host_tkeep[2] host_tkeep[3]}
    host_tlast host_tlast
    host_tvalid host_tvalid
    host_tready host_tready
    rdbk_tdata {rdbk_tdata[*]}
    rdbk_tkeep {rdbk_tkeep[*]}
    rdbk_tlast rdbk_tlast
    rdbk_tvalid rdbk_tvalid
    rdbk_tready rdbk_tready
    comp_out {comp_tdata[*] comp_tlast comp_tvalid}
    comp_tready comp_tready
    apb_control {apb_paddr[*] apb_psel apb_penable apb_pwrite}
    apb_pwdata {apb_pwdata[*]}
    apb_out {apb_prdata[*] apb_pready apb_pslverr apb_irq}
    scan_in {scan_in[*]}
    scan_out {scan_out[*]}
    resets {rst_n presetn}
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    set direction [get_property [lindex $ports 0] direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        puts [format "port %-12s %-4s no path" $group $delay]
        continue
    }
    set path [lindex $paths 0]
    set logic 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[get_property $pin direction] eq "output" && ![regexp {_(buf|inv|antenna)} $cell]
                && ![string match sg13g2_*df* $cell]} {
            incr logic
        }
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "port %-12s %-4s slack %7.3f logic %d to %s" $group $delay [get_property $path slack] $logic $endpoint]
}
