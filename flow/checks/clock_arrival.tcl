# Anything that cannot be read ends the check as a failure.
proc give_up {text} {
    puts "FAIL: $text"
    exit 1
}
# Without CHECK_SPEF_DIR the wires are estimated from placement, as in a
# trial that stops at the clock tree.
foreach name {CHECK_DB CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set extracted [expr {[info exists ::env(CHECK_SPEF_DIR)] && $::env(CHECK_SPEF_DIR) ne ""}]
if {$extracted && ![file isfile $::env(CHECK_SPEF_DIR)/$::env(CHECK_CORNER).spef]} {
    give_up "$::env(CHECK_SPEF_DIR) holds no $::env(CHECK_CORNER).spef"
}
if {[catch {source flow/settings.tcl} message]} {
    give_up "cannot read the settings: $message"
}
if {![info exists clock_arrival_goals] || [llength $clock_arrival_goals] == 0} {
    give_up "the level sets no clock arrival goals"
}

# A goal missed after three attempts stands in signoff/pending under
# clock_arrival_CLOCK. Such a miss is reported as open, and a row whose goal
# is met fails the check, since it must be removed.
if {[catch {open signoff/pending} handle]} {
    give_up "cannot read signoff/pending"
}
set pending {}
while {[gets $handle line] >= 0} {
    if {[regexp {^(clock_arrival_\S+)\s} $line -> key]} {
        lappend pending $key
    }
}
close $handle

# One corner a session, as sign-off times them
set input_db $::env(CHECK_DB)
set tree_built 1
set corner $::env(CHECK_CORNER)
set session_corners [list $corner]
if {[catch {source flow/corners.tcl} message]} {
    give_up "cannot read $input_db: $message"
}
if {$extracted} {
    read_extracted_parasitics $::env(CHECK_SPEF_DIR) $session_corners $func_sdc
} else {
    estimate_parasitics -placement
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}

# PORT REGISTERS
# The registers that a stream or APB port reaches, or that drive one,
# through logic only
set interfaces {clk {host_* rdbk_* comp_*} pclk {apb_*}}
proc clock_edges {pin clock} {
    with_output_to_variable report [list report_arrival -digits 4 $pin]
    if {[scan [lindex [split $report \n] 0] "($clock ^) r %f:%f" early late] != 2} {
        give_up "no arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}

set failures 0
foreach {clock patterns} $interfaces {
    set clock_pins [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $sram_masters} continue
        dict set clock_pins [get_full_name $cell] $pin
    }
    set registers [dict create]
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $clock_pins $name]} {
                dict set registers $name [dict get $clock_pins $name]
            }
        }
    }
    if {[dict size $registers] == 0} {
        give_up "no port register of $clock found"
    }

    set arrivals {}
    dict for {name pin} $registers {
        lassign [clock_edges $pin $clock] early late
        lappend arrivals [list $name $early $late]
    }
    set earliest [lindex [lsort -real -index 1 $arrivals] 0]
    set latest [lindex [lsort -real -index 2 $arrivals] end]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 2 }]] / [llength $arrivals]}]
    puts [format "%s %s %d port registers: early arrival from %.3f ns (%s), late arrival up to %.3f ns (%s), mean late %.3f ns" \
        $corner $clock [llength $arrivals] [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 2] [lindex $latest 0] $mean]

    # The goals bound the late arrival at the slow corner.
    if {$corner eq "slow"} {
        if {![dict exists $clock_arrival_goals $clock]} {
            give_up "no arrival goal for $clock"
        }
        set goal [dict get $clock_arrival_goals $clock]
        set listed [expr {"clock_arrival_$clock" in $pending}]
        set text [format "%s reaches %s at %.3f ns, over the goal of %.1f ns" $clock [lindex $latest 0] [lindex $latest 2] $goal]
        if {[lindex $latest 2] > $goal && $listed} {
            puts "OPEN: $text (signoff/pending)"
        } elseif {[lindex $latest 2] > $goal} {
            puts "FAIL: $text"
            incr failures
        } elseif {$listed} {
            puts [format "FAIL: %s meets its goal at %.3f ns, but clock_arrival_%s is still in signoff/pending" $clock [lindex $latest 2] $clock]
            incr failures
        }
    }
}

# CLOCK SKEW
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

if {$failures} {
    exit 1
}
puts "PASS: $corner arrivals read"
