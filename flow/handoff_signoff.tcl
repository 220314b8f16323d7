package require json
lassign $argv report_file def_file output_dir

set handle [open $report_file]
set report [json::json2dict [read $handle]]
close $handle

# RUN
set lines [list "sign-off run of [dict get $report name]: [dict get $report verdict]"]
# The report names each input by its path in the checkout, as make passes it.
set key $def_file
if {[dict exists $report inputs $key]} {
    set layout [lindex [exec sha256sum $def_file] 0]
    if {$layout eq [dict get $report inputs $key]} {
        lappend lines "layout: the run read the final DEF of these views"
    } else {
        lappend lines "layout: the run read a different final DEF from the one these views come from"
    }
} else {
    lappend lines "layout: the run read no final DEF"
}
if {[llength [dict get $report not_run]]} {
    lappend lines "not run: [join [dict get $report not_run] {, }]"
}
dict for {name value} [dict get $report figures] {
    lappend lines "figure $name = $value"
}
set handle [open $output_dir/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 1] \n]

# CHECKS
# One file a check: its verdict, the items that did not pass and its notes.
dict for {check result} [dict get $report checks] {
    set items [dict get $result items]
    set passed [llength [lsearch -all -index 1 [lmap item $items { list [dict get $item name] [dict get $item status] }] pass]]
    set lines [list [format "%s: %s, %d of %d items passed, %.0f s" \
        $check [dict get $result status] $passed [llength $items] [dict get $result seconds]]]
    foreach item $items {
        if {[dict get $item status] ne "pass"} {
            lappend lines "  [dict get $item status] [dict get $item name]: [dict get $item text]"
        }
    }
    if {[dict exists $result notes]} {
        foreach note [dict get $result notes] {
            lappend lines "  note: $note"
        }
    }
    if {[dict exists $result figures]} {
        dict for {name figure} [dict get $result figures] {
            lappend lines "  figure $name = [dict get $figure value]"
        }
    }
    set handle [open $output_dir/$check.txt w]
    puts $handle [join $lines \n]
    close $handle
    puts [lindex $lines 0]
}
