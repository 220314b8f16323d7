# A bad copy of a layout for the clock gate report: the registers of the
# first buffer below the first gate are moved onto the gate's own net.
source flow/checks/read_layout.tcl
set coarse_gates {u_enc_cg.u_icg u_out_cg.u_icg u_dec_cg.u_icg}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[string map {\\ ""} [$inst getName]] in $coarse_gates} continue
    set gate_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set buffer [$iterm getInst]
        if {[[$buffer getMaster] isSequential]} continue
        set buffer_net [[$buffer findITerm X] getNet]
        set moved 0
        foreach load [$buffer_net getITerms] {
            if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
            $load disconnect
            $load connect $gate_net
            incr moved
        }
        if {$moved > 0} {
            puts "moved $moved registers of [$buffer getName] onto [$gate_net getName] of [$inst getName]"
            write_def $::env(BARE_DEF)
            exit 0
        }
    }
}
puts "FAIL: no gate with a buffer that drives registers"
exit 1
