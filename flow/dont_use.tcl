lassign $argv liberty_file output_file

# READ THE LIBERTY
set cells [dict create]
set depth 0
set cell ""
set pin ""
set in_rise 0
set handle [open $liberty_file]
while {[gets $handle line] >= 0} {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        dict set cells $cell [dict create inputs {} outputs {} latch 0 gate 0 state 0 rise {}]
    } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
    } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*latch\s*\(} $line]} {
        dict set cells $cell latch 1
    } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*(ff|statetable)\s*\(} $line]} {
        dict set cells $cell state 1
    } elseif {$cell ne "" && [regexp {clock_gating_integrated_cell} $line]} {
        dict set cells $cell gate 1
    } elseif {$pin ne "" && $depth == 3 && [regexp {direction\s*:\s*"?(input|output)"?} $line -> direction]} {
        dict set cells $cell ${direction}s [list {*}[dict get $cells $cell ${direction}s] $pin]
    } elseif {$pin ne "" && $depth == 3 && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        dict set cells $cell function $function
    } elseif {$pin ne "" && [regexp {^\s*cell_rise\s*\(} $line]} {
        set in_rise 1
    } elseif {$in_rise && [regexp {^\s*values\s*\(} $line]} {
        set in_rise 2
    }
    if {$in_rise == 2 && [regexp {"\s*([0-9.eE+-]+)\s*[,"]} $line -> value]} {
        if {[dict get $cells $cell rise] eq ""} {
            dict set cells $cell rise $value
        }
        set in_rise 0
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth <= 2} {
        set pin ""
    }
    if {$depth <= 1} {
        set cell ""
    }
}
close $handle

# TRUTH TABLES
proc truth_table {function inputs} {
    set expression [string map {* && + || ! !} $function]
    foreach input [lsort -decreasing $inputs] {
        regsub -all "\\m${input}\\M" $expression "\$v($input)" expression
    }
    set table {}
    set count [llength $inputs]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        for {set bit 0} {$bit < $count} {incr bit} {
            set v([lindex $inputs $bit]) [expr {($row >> $bit) & 1}]
        }
        lappend table [expr "!!($expression)"]
    }
    return $table
}

# Unate in every input, in one direction for the whole cell.
proc monotone {table count} {
    set rising 1
    set falling 1
    for {set row 0} {$row < (1 << $count)} {incr row} {
        for {set bit 0} {$bit < $count} {incr bit} {
            if {$row & (1 << $bit)} continue
            set low [lindex $table $row]
            set high [lindex $table [expr {$row | (1 << $bit)}]]
            if {$high < $low} { set rising 0 }
            if {$high > $low} { set falling 0 }
        }
    }
    expr {$rising || $falling}
}

# CLASSIFY
set fastest_buffer ""
dict for {name cell} $cells {
    set inputs [dict get $cell inputs]
    if {[llength $inputs] == 1 && [dict exists $cell function]
            && [dict get $cell function] eq [lindex $inputs 0] && [dict get $cell rise] ne ""} {
        set rise [dict get $cell rise]
        if {$fastest_buffer eq "" || $rise < $fastest_buffer} {
            set fastest_buffer $rise
        }
    }
}

set excluded {}
dict for {name cell} $cells {
    set inputs [dict get $cell inputs]
    set count [llength $inputs]
    set reason ""
    if {[dict get $cell latch] && ![dict get $cell gate]} {
        set reason "plain latch"
    } elseif {![dict get $cell state] && [dict exists $cell function]
            && [llength [dict get $cell outputs]] == 1 && $count > 0} {
        set function [dict get $cell function]
        set table [truth_table $function $inputs]
        set ones [llength [lsearch -all $table 1]]
        set rows [llength $table]
        if {$count == 1 && $function eq [lindex $inputs 0]
                && [dict get $cell rise] > 2.0 * $fastest_buffer} {
            # A buffer more than twice as slow as the fastest one is a delay cell
            set reason "delay cell"
        } elseif {$count == 4 && $ones == $rows - 1 && [lindex $table end] == 0} {
            set reason "four-input NAND"
        } elseif {$count == 4 && $ones == 1 && [lindex $table 0] == 1} {
            set reason "four-input NOR"
        } elseif {$count >= 5 && [monotone $table $count]
                && $ones != 1 && $ones != $rows - 1} {
            set reason "AND-OR or OR-AND of $count inputs"
        }
    }
    if {$reason ne ""} {
        lappend excluded [list $name $reason]
    }
}

# WRITE THE LIST
file mkdir [file dirname $output_file]
set handle [open $output_file w]
foreach entry [lsort -index 0 $excluded] {
    puts $handle [lindex $entry 0]
    puts "[lindex $entry 0]: [lindex $entry 1]"
}
close $handle
