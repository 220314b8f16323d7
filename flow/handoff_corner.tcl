source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set views $build/handoff

# LIBRARIES
# The kit characterizes the SRAMs' fast corner at -55 C, against -40 C for the
# cells, and that is the nearest view it has.
set sram_corner [string map {m40C m55C} $corner]
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# DESIGN
read_db $build/final/$top.odb

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$corner/nominal.spef

# The kit's extraction rules are nominal only. The slow corner takes 1.12
# times the extracted capacitance and the fast corner 0.88 times, the spread
# of the kit's other rule sets, as sign-off does. Only the unit changes.
set capacitance_unit [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} $corner]
set nominal [open $views/$corner/nominal.spef]
set scaled [open $views/${top}_$corner.spef w]
while {[gets $nominal line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
        puts $scaled "*C_UNIT $capacitance_unit PF"
        break
    }
    puts $scaled $line
}
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $views/$corner/nominal.spef
read_spef $views/${top}_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $views/undriven/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
