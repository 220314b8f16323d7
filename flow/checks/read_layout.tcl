source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lefs {
    read_lef $file
}
if {![file exists $::env(CHECK_DEF)]} {
    error "$::env(CHECK_DEF) is missing"
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
    global dbu
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Standard cells that do logic, without fill and decap
proc logic_cells {} {
    global block sram_masters
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $sram_masters || [$master getType] ne "CORE"} continue
        if {[regexp {_(fill|decap)_} [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc macros {} {
    global block sram_masters
    lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in $sram_masters ? $inst : [continue]}
    }
}
