# REPAIR'S CROSSTALK COUNT AND EXTRACTION IN A SESSION
# Sourced by flow/reset_nets.tcl in a layout session. The place-and-route
# tool's slew and load repair counts the nets ahead of set or reset pins, or
# into macros, that switching neighbours could flip (message RSZ-9970),
# leaving held nets out; its warning RSZ-9971 names only the worst held one.
# A trial (begin_trial, end_trial -undo) takes the repair back, wiring and
# parasitics included.

# Count of such nets with the marks as they stand
proc crosstalk_count {} {
    # The repair's closing line shows that it ran to the end. On the grade's
    # electrical stage the captured report lacked it in two of three runs on
    # the same database, so a trial without it is run once more before the
    # count gives up.
    for {set attempt 1} {1} {incr attempt} {
        begin_trial
        set failed [catch {with_output_to_variable report {repair_design}} message]
        end_trial -undo
        if {$failed} {
            error "slew and load repair failed in a trial: $message"
        }
        if {[regexp {repair_design: wall} $report]} {
            break
        }
        set last [lindex [split [string trim $report] "\n"] end]
        if {$attempt == 2} {
            error "slew and load repair gave no closing line in two trials (last line: $last)"
        }
        puts "crosstalk count: no closing line in a trial (last line: $last), running it again"
    }
    if {[regexp {RSZ-9970\] Found (\d+) net\(s\) ahead of set or reset pins} $report -> count]} {
        return $count
    }
    if {[regexp {RSZ-9970} $report]} {
        error "unread crosstalk count: [lindex [regexp -inline {[^\n]*RSZ-9970[^\n]*} $report] 0]"
    }
    return 0
}

# Extraction of the routed wires for timing in the session, with the
# platform's rules
proc extract_in_session {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
