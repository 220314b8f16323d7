lassign $argv netlist_file stages_dir dont_use_file sdc_file

set_thread_count 4

# LIBRARIES
read_liberty $::env(SLOW_LIB)
foreach file $::env(SRAM_SLOW_LIBS) {
    read_liberty $file
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach file $::env(SRAM_LEFS) {
    read_lef $file
}

set handle [open $dont_use_file]
set excluded [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use $excluded

# REGISTERS
# Keep every register of the source under its own name, so that the register
# check of sign-off and the equivalence proof can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# A count by unit keeps the units' borders; the flow's netlist is flat.
if {[info exists ::env(KEEP_UNITS)]} {
    set_keep_hierarchy $::env(KEEP_UNITS)
}
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

# BUILD
synthesize -stages $stages_dir
write_netlist $netlist_file

# REPORTS
report_design_area
report_cell_usage
report_checks -path_count 10 -group_path_count 10
report_wns
report_tns
