source flow/settings.tcl
set input_db $build/$scan_from/$top.odb
source flow/setup.tcl
source flow/scan_cells.tcl

# SWAP FLOPS FOR SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name, so that the
# register names of synthesis carry through to sign-off.
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr swapped
}
puts "$swapped flops swapped for scan flops"

# SAVE
write_db $build/scan/$top.odb
write_def $build/scan/$top.def
