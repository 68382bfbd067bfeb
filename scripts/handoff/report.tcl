# ============================================================================
# report.tcl    Inputs, findings and verdict of a hand-off check
# ============================================================================

# Every input must exist and hold data.
proc require {args} {
    foreach file $args {
        if {$file eq "" || ![file isfile $file] || [file size $file] == 0} {
            error "missing input '$file'"
        }
    }
}

set report_lines  {}
set report_faults 0

proc note {text} {
    lappend ::report_lines $text
    puts $text
}

proc fault {text} {
    incr ::report_faults
    note "FAIL  $text"
}

# The last line is the verdict that make handoff collects.
proc write_report {file check} {
    if {$::report_faults} {
        note "$check: FAIL ($::report_faults faults)"
    } else {
        note "$check: PASS"
    }
    set handle [open $file w]
    puts $handle [join $::report_lines \n]
    close $handle
}
