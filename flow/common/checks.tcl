# ============================================================================
# checks.tcl    Stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name in the SDC that matches nothing is an error here, not a warning.
# The queries are held strict only while the SDC is read, because the tools'
# own procedures also query with patterns that may match nothing.
proc read_sdc_strict {file} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::loose_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                utl::error FLW 110 "COMMAND $args matches nothing."
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message options]
    foreach command $commands {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        return -options $options $message
    }
}

# The flow reads the functional SDC with the test ports free. Case analysis
# would leave scan_en and test_mode unbuffered (repair_design skips constant
# nets) and the shift paths without hold repair. Sign-off holds them again.
#
# A level may ask for more hold margin on some input ports than the repair
# gives every path (INPUT_HOLD_MARGIN in ps, INPUT_HOLD_PORTS as port
# patterns). Their minimum input delays are then read that much lower, in the
# flow only. The SDC must give each minimum delay of those ports as
# '-min VALUE PORTS'.
proc read_flow_sdc {file} {
    set margin [expr {[info exists ::env(INPUT_HOLD_MARGIN)] ? $::env(INPUT_HOLD_MARGIN) : 0}]
    if {$margin != 0} {
        set ::flow_hold_ports {}
        foreach pattern $::env(INPUT_HOLD_PORTS) {
            set found [get_ports -quiet $pattern]
            if {![llength $found]} {
                utl::error FLW 114 "INPUT_HOLD_PORTS: $pattern matches no port."
            }
            foreach port $found {
                lappend ::flow_hold_ports [get_full_name $port]
            }
        }
        set ::flow_hold_margin $margin
        set ::flow_hold_lowered [dict create]
        rename ::set_input_delay ::flow_set_input_delay
        proc ::set_input_delay {args} {
            set index [lsearch -exact $args -min]
            if {$index < 0} {
                return [::flow_set_input_delay {*}$args]
            }
            set inside {}
            set outside {}
            foreach port [lindex $args end] {
                if {[get_full_name $port] in $::flow_hold_ports} {
                    lappend inside $port
                } else {
                    lappend outside $port
                }
            }
            if {[llength $outside] || ![llength $inside]} {
                ::flow_set_input_delay {*}[lrange $args 0 end-1] $outside
            }
            if {[llength $inside]} {
                set value [lindex $args [expr {$index + 1}]]
                if {![string is double -strict $value]} {
                    utl::error FLW 111 "set_input_delay $args: no value after -min."
                }
                lset args [expr {$index + 1}] [expr {$value - $::flow_hold_margin}]
                ::flow_set_input_delay {*}[lrange $args 0 end-1] $inside
                foreach port $inside {
                    dict set ::flow_hold_lowered [get_full_name $port] 1
                }
            }
        }
    }
    set failed [catch {read_sdc_strict $file} message options]
    if {$margin != 0} {
        rename ::set_input_delay {}
        rename ::flow_set_input_delay ::set_input_delay
        set lowered [dict size $::flow_hold_lowered]
        if {!$failed && $lowered != [llength $::flow_hold_ports]} {
            set failed 1
            set message "INPUT_HOLD_MARGIN lowered the minimum input delay of $lowered of the\
                [llength $::flow_hold_ports] ports of INPUT_HOLD_PORTS."
            set options {-code error}
        }
        if {!$failed} {
            utl::info FLW 113 "Minimum input delay $margin ps lower on $lowered ports."
        }
    }
    if {$failed} {
        return -options $options $message
    }
    foreach port {scan_en test_mode} {
        set found [get_ports -quiet $port]
        if {[llength $found]} {
            unset_case_analysis $found
        }
    }
    # The top's functional SDC holds the partitions' scan outputs at 0, which
    # follows from scan_en at 0. Held so in the flow, the 16 scan_out ports
    # of the top got no port buffer (buffer_ports passes over an output with
    # a constant driver), and sign-off's electrical check failed them in the
    # release run of fa448e8.
    set found [get_pins -quiet {u_part*/scan_out[*]}]
    if {[llength $found]} {
        unset_case_analysis $found
    }
}

# check_setup reports but always returns 0, so its report is read instead.
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -no_input_delay -loops -generated_clocks
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
        puts $report
        utl::error FLW 111 "check_setup is not clean."
    }
    utl::info FLW 112 "check_setup is clean."
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Placed and fixed, inside the core, on the manufacturing grid, apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set grid  [expr {max(1, [$tech getManufacturingGrid])}]
    set core  [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            utl::warn FLW 120 "$name is not fixed ([$inst getPlacementStatus])."
            incr faults
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            utl::warn FLW 121 "$name lies outside the core."
            incr faults
        }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid || $oy % $grid} {
            utl::warn FLW 122 "$name is off the manufacturing grid."
            incr faults
        }
        foreach {other ob} $boxes {
            lassign $ob a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                utl::warn FLW 123 "$name overlaps $other."
                incr faults
            }
        }
        lappend boxes $name [list $x0 $y0 $x1 $y1]
    }
    if {$faults} {
        utl::error FLW 124 "$faults macro faults."
    }
    utl::info FLW 125 "[expr {[llength $boxes] / 2}] macros are legal."
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin is on a net of its kind.
proc check_supply_pins {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set kind [[$term getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                utl::warn FLW 130 "[$inst getName]/[[$term getMTerm] getName] is not on a $kind net."
                incr faults
            }
        }
    }
    if {$faults} {
        utl::error FLW 132 "$faults supply pins are not connected."
    }
    utl::info FLW 133 "Every supply pin is connected."
}

# Each grid reaches every placed cell and macro.
proc check_grids {nets} {
    set faults 0
    foreach name $nets {
        if {[catch {check_power_grid -net $name} message]} {
            utl::warn FLW 131 "$name: $message"
            incr faults
        }
    }
    if {$faults} {
        utl::error FLW 134 "$faults supply grids are not connected."
    }
    utl::info FLW 135 "Grids $nets reach every instance."
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------

# Timing with the tree built, for the stages after the tree, in the
# functional SDC or in the SDC of another mode.
proc open_tree_timing {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FUNC)
    }
    set ::clock_tree_built 1
    read_flow_sdc $sdc
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Worst paths of a stage into STAGE_setup.txt and STAGE_hold.txt, and the
# totals into the log.
proc report_stage {stage {paths 20}} {
    set reports $::env(LEVEL_DIR)/reports
    report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 \
        -digits 1 > $reports/${stage}_hold.txt
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_design_area
}

# The router leaves its last violations in its report; no report is none.
proc router_violations {report} {
    set violations 0
    if {[file exists $report]} {
        set handle [open $report]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    return $violations
}
