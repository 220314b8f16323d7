# SDC OF THE GRADE
# The stage scripts name the released functional SDC. In a grade's session
# the grade's own is read in its place, every other file as named.
rename read_sdc released_read_sdc
proc read_sdc {args} {
    set file [lindex $args end]
    if {$file eq "constraints/func.sdc"} {
        set args [lreplace $args end end $::env(GRADE_SDC)]
        puts "reading $::env(GRADE_SDC) for $file"
    }
    uplevel 1 [list released_read_sdc {*}$args]
}

# INPUT DATABASE
# A stage that follows one of the grade's own stages reads that stage's
# database in place of the one its script names.
if {[info exists ::env(GRADE_INPUT_DB)] && $::env(GRADE_INPUT_DB) ne ""} {
    rename read_db released_read_db
    proc read_db {args} {
        set file [lindex $args end]
        set args [lreplace $args end end $::env(GRADE_INPUT_DB)]
        puts "reading $::env(GRADE_INPUT_DB) for $file"
        uplevel 1 [list released_read_db {*}$args]
    }
}

# HELD ROUTING
# In the spare stage the tie nets are routed with every other net held. On
# the low-power layout the router stopped there with 17 markers between the
# ties of one cluster and said that a further call may close the route, so
# a grade's held routing calls it again, from its own wires, up to three
# times while markers remain.
if {[file tail $::env(GRADE_STAGE)] eq "held_route.tcl"} {
    rename detailed_route released_detailed_route
    proc detailed_route {args} {
        uplevel 1 [list released_detailed_route {*}$args]
        for {set call 2} {$call <= 4 && [drt::detailed_route_num_drvs] > 0} {incr call} {
            puts "detailed route, call $call: [drt::detailed_route_num_drvs] markers left"
            uplevel 1 [list released_detailed_route {*}$args]
        }
    }
}

# CLOCK GATE HOOKS
# The low-power layout times its gates' enables before the tree and buffers
# the gated nets after it, in the released stage scripts' own sessions.
if {[info exists ::env(GRADE_GATES)] && $::env(GRADE_GATES) ne ""} {
    source $::env(GRADE_GATES)
}

source $::env(GRADE_STAGE)
