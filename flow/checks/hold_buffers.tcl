source flow/checks/read_layout.tcl

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [logic_cells] {
    set cell_area [expr {$cell_area + [area $inst]}]
    if {[string match $hold_buffer_pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + [area $inst]}]
        incr hold_count
    }
}
if {$cell_area == 0} {
    error "no standard cells in $::env(CHECK_DEF)"
}

set share [expr {$hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells, limit %.0f%%" \
    $hold_count $hold_area [expr {100 * $share}] $cell_area [expr {100 * $hold_buffer_share_max}]]
spare_report
if {$share > $hold_buffer_share_max} {
    puts "FAIL: hold buffers over their share"
    exit 1
}
