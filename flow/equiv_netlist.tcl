source flow/settings.tcl
if {[file extension $::env(EQUIV_SOURCE)] eq ".odb"} {
    set input_db $::env(EQUIV_SOURCE)
} else {
    set input_netlist $::env(EQUIV_SOURCE)
}
source flow/setup.tcl

# Scan outputs are not compared, so they leave the netlist.
foreach bterm [$block getBTerms] {
    if {[string match $scan_port_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
