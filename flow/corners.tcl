# LIBRARIES BY CORNER
# From the clock tree on, hold is repaired at the slow and the fast corner in
# one session, so both sets of views are read under their own corner.
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
foreach file $slow_libs {
    read_liberty -corner slow $file
}
foreach file $fast_libs {
    read_liberty -corner fast $file
}

# DESIGN
read_db $input_db
set ::clock_tree_built [expr {[info exists tree_built] && $tree_built}]
read_sdc $func_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $rc_file

set handle [open $dont_use_file]
set_dont_use [split [string trim [read $handle]] "\n"]
close $handle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
