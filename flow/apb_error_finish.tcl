source flow/settings.tcl

# LIBRARIES AND THE SPLICED LAYOUT
set session_corners {slow fast}
define_corners {*}$session_corners
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
foreach corner $session_corners {
    foreach file [set ${corner}_libs] {
        read_liberty -corner $corner $file
    }
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# The spare gates and tie cells get back the dont_touch that a DEF does not
# carry. The spare flops stay free, as in the spare layout.
set protected 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        $inst setDoNotTouch 1
        incr protected
    }
}
puts "$protected spare gates and tie cells under dont_touch"

# METAL FILL ON METAL1 TO METAL3
# The patch stage took this fill off. The rules are those of the finish
# stage for these layers, and the fill above them was never touched.
density_fill -rules flow/metal_fill_lower.json

# PATCH NETS
proc read_names {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}
set patch_nets [read_names $build/eco/patch_nets.txt]
foreach line [read_names $build/eco/branches.txt] {
    if {[llength $line] == 2} {
        lappend patch_nets [lindex $line 1]
    }
}

# WIRING AND ANTENNAS
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "$wiring_faults wiring faults"
}
set antenna_nets 0
foreach name $patch_nets {
    incr antenna_nets [check_antennas -net $name]
}
puts "[llength $patch_nets] patch nets checked for antennas, $antenna_nets break a rule"
if {$antenna_nets > 0} {
    error "$antenna_nets patch nets break an antenna rule"
}

# DESIGN RULES
# The branches were routed beside their own nets' held wiring, and the fill
# went back around the new wires, so the whole layout is checked against the
# router's rules once more.
drt::check_drc -output_file $build/eco/finish_drc.rpt
set handle [open $build/eco/finish_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
if {$violations > 0} {
    error "$violations design rule violations, report in $build/eco/finish_drc.rpt"
}

# SAVE
file mkdir $build/final
write_def $build/final/$top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final/$top.v

# HELD LAYERS
# Cells, wiring and fill on Via3 and above are compared with the spare
# layout's final DEF, shape by shape.
if {[catch {exec python3 flow/checks/held_layers.py $tech_lef $::env(SPARE_DEF) $build/final/$top.def} report]} {
    puts $report
    error "the layout differs from the spare layout on Via3 or above"
}
puts $report
write_db $build/final/$top.odb

# TIMING AFTER THE PATCH
# One extraction at nominal capacitance for both corners, as in the patch
# stage before the change
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/after.spef
foreach corner $session_corners {
    read_spef -corner $corner $build/eco/after.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min_max -group_path_count 1 -format end -digits 3
foreach name {eco_apb_unlisted eco_apb_answer_error} {
    report_checks -path_delay max -through [get_nets $name] -digits 3
    report_checks -path_delay min -through [get_nets $name] -format end -digits 3
}
foreach inst [$block getInsts] {
    if {[string match {u_control.u_apb_regs.apb_prdata\\\[0\\\]$*} [$inst getName]]} {
        set data [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
        report_checks -path_delay max -to $data -digits 3
        report_checks -path_delay min -to $data -format end -digits 3
    }
}
