# A bad copy of a layout for the clock gate report: the registers of one
# leaf buffer below the first gate are moved onto the gate's own net.
source flow/settings.tcl
foreach file $slow_libs {
    read_liberty $file
}
source flow/checks/read_layout.tcl
set coarse_gates {u_enc_cg.u_icg u_out_cg.u_icg u_dec_cg.u_icg}

# The first buffer below a net that drives registers itself
proc leaf_buffer {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        set pin [$inst findITerm X]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set output [$pin getNet]
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                return $inst
            }
        }
        set deeper [leaf_buffer $output]
        if {$deeper ne ""} {
            return $deeper
        }
    }
    return ""
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[string map {\\ ""} [$inst getName]] in $coarse_gates} continue
    set gate_net [[$inst findITerm GCLK] getNet]
    set buffer [leaf_buffer $gate_net]
    if {$buffer eq ""} continue
    set moved 0
    foreach load [[[$buffer findITerm X] getNet] getITerms] {
        if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
        $load disconnect
        $load connect $gate_net
        incr moved
    }
    puts "moved $moved registers of [$buffer getName] onto [$gate_net getName] of [$inst getName]"
    write_def $::env(BARE_DEF)
    exit 0
}
puts "FAIL: no gate with a buffer that drives registers"
exit 1
