source flow/checks/read_layout.tcl

# UTILIZATION
set cell_area 0.0
foreach inst [logic_cells] {
    set cell_area [expr {$cell_area + [area $inst]}]
}
set sram_area 0.0
foreach inst [macros] {
    set sram_area [expr {$sram_area + [area $inst]}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$cell_area == 0 || $sram_area == 0} {
    error "no standard cells or no SRAMs in $::env(CHECK_DEF)"
}
puts [format "routed utilization %.2f%% (cells %.0f um2 without fill, core %.0f um2, SRAM %.0f um2)" \
    [expr {100 * $cell_area / ($core_area - $sram_area)}] $cell_area $core_area $sram_area]
spare_report

# FILLED ROWS
# Every site of every row holds a cell or a fill cell, so that wells and rails
# run without a gap.
set row_area 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + [$row getSiteCount] * [$site getWidth] * [$site getHeight] / double($dbu * $dbu)}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]]} {
        set placed_area [expr {$placed_area + [area $inst]}]
    }
}
set empty [expr {$row_area - $placed_area}]
puts [format "rows %.0f um2, cells and fill %.0f um2, empty %.1f um2" $row_area $placed_area $empty]
if {$empty > 0.001 * $row_area} {
    puts "FAIL: rows are not filled"
    exit 1
}
