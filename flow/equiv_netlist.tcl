source flow/settings.tcl
set input_db $build/stitch/$top.odb
source flow/setup.tcl

# Scan outputs are not compared, so they leave the netlist.
foreach bterm [$block getBTerms] {
    if {[string match $scan_port_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_DIR)/in/netlist.v
