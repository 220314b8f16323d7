source flow/checks/read_layout.tcl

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

set measured [expr {$cell_area / ($core_area - $sram_area)}]
puts [format "utilization %.2f%% (cells %.0f um2, core %.0f um2, SRAM %.0f um2), target %.0f%%" \
    [expr {100 * $measured}] $cell_area $core_area $sram_area [expr {100 * $utilization}]]
# A level's miss may stand in signoff/pending under its utilization key.
# It is then reported as open, and a row whose target is met fails the
# check, since it must be removed.
set pending_row 0
if {[info exists utilization_key]} {
    if {[catch {open signoff/pending} handle]} {
        error "cannot read signoff/pending"
    }
    while {[gets $handle line] >= 0} {
        if {[lindex [split $line] 0] eq $utilization_key} {
            set pending_row 1
        }
    }
    close $handle
}

# A layout whose outline is fixed apart from its netlist (revision 3's, or
# the compact layout's under its die bar) must stay at or under the target.
if {[info exists ::env(CHECK_FIXED_OUTLINE)] && $::env(CHECK_FIXED_OUTLINE)} {
    if {$measured > $utilization && $pending_row} {
        puts "OPEN: utilization is over its target on the fixed outline ($utilization_key in signoff/pending)"
    } elseif {$measured > $utilization} {
        puts "FAIL: utilization is over its target on the fixed outline"
        exit 1
    } elseif {$pending_row} {
        puts "FAIL: $utilization_key stands in signoff/pending, but the target is met"
        exit 1
    }
} elseif {abs($measured - $utilization) > $utilization_tolerance} {
    puts "FAIL: utilization is off its target"
    exit 1
}
