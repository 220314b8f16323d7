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

# Spare cells and their ties go by name, and are counted apart from the
# function's cells.
set spare_pattern spare_*

proc standard_cells {} {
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

# Standard cells that do logic, without fill, decap and spares
proc logic_cells {} {
    global spare_pattern
    lmap inst [standard_cells] { expr {[string match $spare_pattern [$inst getName]] ? [continue] : $inst} }
}

proc spare_cells {} {
    global spare_pattern
    lmap inst [standard_cells] { expr {[string match $spare_pattern [$inst getName]] ? $inst : [continue]} }
}

proc spare_report {} {
    set spares [spare_cells]
    set spare_area 0.0
    foreach inst $spares {
        set spare_area [expr {$spare_area + [area $inst]}]
    }
    puts [format "spare cells: %d cells, %.0f um2, not counted above" [llength $spares] $spare_area]
}

proc macros {} {
    global block sram_masters
    lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in $sram_masters ? $inst : [continue]}
    }
}
