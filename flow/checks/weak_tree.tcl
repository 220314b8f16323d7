# A BAD COPY FOR THE CROSSTALK CHECK
# The reset tree net with the longest wire gets the weakest buffer as its
# driver, and the database is written to WEAK_DB. The crosstalk check must
# fail on that copy and name the net (make check-selftest).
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
set dbu [$block getDbUnitsPerMicron]
source flow/reset_nets.tcl

set longest ""
foreach entry [reset_tree_nets] {
    set net [lindex $entry 1]
    set driver [[$net getFirstOutput] getInst]
    if {![master_is [$driver getMaster] is_buffer]} continue
    set length [[$net getWire] getLength]
    if {$longest eq "" || $length > [lindex $longest 0]} {
        set longest [list $length $net $driver]
    }
}
lassign $longest length net driver
$driver setDoNotTouch 0
$driver swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
$driver setDoNotTouch 1
puts [format "weakened: %s, %.0f um, driver %s now %s" [$net getName] [expr {$length / double($dbu)}] \
    [$driver getName] [[$driver getMaster] getName]]
write_db $::env(WEAK_DB)
