# A BAD COPY FOR THE CLOCK ARRIVAL CHECK
# Every trunk buffer of the clock trees (a clock buffer that drives other
# clock buffers or gates rather than registers) is rebuilt of the weakest
# buffer, and the database is written to WEAK_DB. The clock arrival check
# must fail on that copy (make check-selftest-compact).
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
foreach file $slow_libs {
    read_liberty $file
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set weakest [[ord::get_db] findMaster sg13g2_buf_1]

proc drives_registers {inst} {
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            return 1
        }
    }
    return 0
}

set weakened 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[drives_registers $inst]} continue
    $inst setDoNotTouch 0
    $inst swapMaster $weakest
    incr weakened
}
if {$weakened == 0} {
    error "no trunk buffer found"
}
puts "weakened: $weakened trunk buffers now [$weakest getName]"
write_db $::env(WEAK_DB)
