# ============================================================================
# upf_check.tcl    Power intent against the final top database
# ============================================================================

source scripts/handoff/report.tcl

set database $::env(HANDOFF_DB)
set upf      $::env(HANDOFF_UPF)
require $database $upf
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
# The UPF is evaluated in an interpreter of its own, in which every UPF
# command only records its arguments. A command the check does not know
# stops it.

set upf_commands {upf_version set_design_top set_scope create_supply_port create_supply_net
                  connect_supply_net create_supply_set create_power_domain add_port_state
                  create_pst add_pst_state set_level_shifter set_isolation}
set intent {}
proc record {command args} {
    lappend ::intent [list $command $args]
}

set reader [interp create -safe]
foreach command $upf_commands {
    interp alias $reader $command {} record $command
}
set handle [open $upf]
set text [read $handle]
close $handle
$reader eval $text
interp delete $reader

# option ARGUMENTS NAME: the value after -NAME, or {} without it
proc option {arguments name} {
    set index [lsearch -exact $arguments -$name]
    if {$index < 0} {
        return {}
    }
    return [lindex $arguments $index+1]
}

proc commands {name} {
    lmap entry $::intent {expr {[lindex $entry 0] eq $name ? [lindex $entry 1] : [continue]}}
}

# Supply sets as {power NET ground NET}
set supply_sets {}
foreach arguments [commands create_supply_set] {
    set functions {}
    foreach {flag value} [lrange $arguments 1 end] {
        if {$flag eq "-function"} {
            lappend functions [lindex $value 0] [lindex $value 1]
        }
    }
    dict set supply_sets [lindex $arguments 0] $functions
}

# Port states; a supply is switched when it has an off state.
set voltages {}
foreach arguments [commands add_port_state] {
    set port [lindex $arguments 0]
    foreach {flag state} [lrange $arguments 1 end] {
        dict lappend voltages $port [lindex $state 1]
    }
}
dict for {port states} $voltages {
    note [format "supply %-8s states %s" $port [join $states {, }]]
}

# ----------------------------------------------------------------------------
# Database names
# ----------------------------------------------------------------------------
# The UPF names cells by their RTL hierarchy (a/b[0]/c), the flat database
# as one escaped name (a.b\[0\].c).

set renamed 0
proc find_instance {name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $name $escaped] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    foreach candidate [list [string map {/ .} $name] [string map {/ .} $escaped]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            incr ::renamed
            return $inst
        }
    }
    return NULL
}

proc supply_nets {inst} {
    set nets {power - ground -}
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind in {POWER GROUND}} {
            set net [$term getNet]
            dict set nets [string tolower $kind] [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
    }
    return $nets
}

proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

# ----------------------------------------------------------------------------
# Domains and rails
# ----------------------------------------------------------------------------

set element_names {}
foreach arguments [commands create_power_domain] {
    foreach name [option $arguments elements] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend element_names [$inst getName]
        }
    }
}

set switched_elements {}
foreach arguments [commands create_power_domain] {
    set domain  [lindex $arguments 0]
    set primary [lindex [option $arguments supply] 1]
    if {![dict exists $supply_sets $primary]} {
        fault "$domain: supply set '$primary' is not defined"
        continue
    }
    set power  [dict get $supply_sets $primary power]
    set ground [dict get $supply_sets $primary ground]
    set states [expr {[dict exists $voltages $power] ? [dict get $voltages $power] : {}}]
    set kind   [expr {"off" in $states ? "switched" : "always on"}]
    note "domain $domain on $power ($kind) and $ground"
    foreach name [option $arguments elements] {
        set inst [find_instance $name]
        if {$inst eq "NULL"} {
            fault "$domain: element $name is not in the database"
            continue
        }
        if {$kind eq "switched"} {
            lappend switched_elements $inst
        }
        set nets [supply_nets $inst]
        if {$nets ne [list power $power ground $ground]} {
            fault "$domain: $name is on [join [dict values $nets] { and }], not $power and $ground"
        }
    }
    if {"-include_scope" in $arguments} {
        set wrong 0
        set count 0
        foreach inst [$block getInsts] {
            if {[$inst getName] in $element_names} {
                continue
            }
            set nets [supply_nets $inst]
            if {$nets eq {power - ground -}} {
                continue
            }
            incr count
            if {[dict get $nets power] ne $power || [dict get $nets ground] ne $ground} {
                if {[incr wrong] <= 10} {
                    fault "$domain: [$inst getName] is on [join [dict values $nets] { and }]"
                }
            }
        }
        note "domain $domain holds $count further cells, $wrong of them on another rail"
    }
}

# ----------------------------------------------------------------------------
# Level shifters
# ----------------------------------------------------------------------------

foreach arguments [commands set_level_shifter] {
    if {"-no_shift" ni $arguments} {
        continue
    }
    set on {}
    dict for {port states} $voltages {
        foreach state $states {
            if {$state ne "off" && $state != 0} {
                lappend on $state
            }
        }
    }
    if {[llength [lsort -unique -real $on]] > 1} {
        fault "[lindex $arguments 0] places no level shifter, but the rails are at [join [lsort -unique $on] {, }] V"
    } else {
        note "[lindex $arguments 0]: no level shifter, every rail at [lindex $on 0] V when on"
    }
}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# trace_back NET: the net reached through buffers towards the driver, and
# the number of buffers passed
proc trace_back {net} {
    set buffers 0
    while {1} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            return [list $net $buffers]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list $net $buffers]
        }
        set net [[$inst findITerm A] getNet]
        incr buffers
    }
}

# far_loads NET: the input pins that NET reaches through buffers
proc far_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[far_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $term
        }
    }
    return $loads
}

# Partition outputs by isolation strategy
set covered {}
set clamped {}
set clamps_by_part {}
set buffered 0
set buffer_cells 0
set clamp_top 0
set band_top [tcl::mathfunc::min {*}[lmap inst $switched_elements {lindex [box_um $inst] 1}]]

foreach arguments [commands set_isolation] {
    set strategy [lindex $arguments 0]
    if {"-no_isolation" in $arguments} {
        note "$strategy: [option $arguments applies_to] of [option $arguments domain] without isolation"
        continue
    }
    set supply [option $arguments isolation_supply]
    set power  [dict get $supply_sets $supply power]
    set signal [option $arguments isolation_signal]
    set sense  [option $arguments isolation_sense]
    set clamp  [option $arguments clamp_value]
    if {[$block findNet $signal] eq "NULL"} {
        fault "$strategy: isolation signal $signal is not a net of the database"
    }
    foreach element [option $arguments elements] {
        lappend covered $element
    }

    set pairs [option $arguments instance]
    set count 0
    foreach pair $pairs {
        lassign $pair cell_name pin_name
        set cell [find_instance $cell_name]
        set part [find_instance [file dirname $pin_name]]
        if {$cell eq "NULL" || $part eq "NULL"} {
            fault "$strategy: $cell_name or $pin_name is not in the database"
            continue
        }
        set term [$part findITerm [file tail $pin_name]]
        if {$term eq "NULL" || ![$term isOutputSignal]} {
            fault "$strategy: $pin_name is not an output of [$part getName]"
            continue
        }
        incr count

        # Cell, rail and place
        set master [[$cell getMaster] getName]
        if {!($clamp eq "0" && $sense eq "low" && [string match AND* $master])} {
            fault "$strategy: $cell_name is a $master, which does not clamp $clamp with an enable active $sense"
        }
        if {[dict get [supply_nets $cell] power] ne $power} {
            fault "$strategy: $cell_name is not on $power"
        }
        lassign [box_um $cell] x0 y0 x1 y1
        if {$y1 > $band_top} {
            fault "$strategy: $cell_name reaches above the band into the partitions"
        }
        dict lappend clamps_by_part [$part getName] $x0 $x1
        set clamp_top [expr {max($clamp_top, $y1)}]

        # Data and enable inputs
        set data_net [$term getNet]
        set found_data 0
        set found_enable 0
        foreach input [$cell getITerms] {
            if {![$input isInputSignal]} {
                continue
            }
            lassign [trace_back [$input getNet]] source buffers
            if {$source eq $data_net} {
                set found_data 1
                if {$buffers} {
                    incr buffered
                    incr buffer_cells $buffers
                }
            } elseif {[$source getName] eq $signal} {
                set found_enable 1
            }
        }
        if {!$found_data || !$found_enable} {
            fault "$strategy: $cell_name is not between $pin_name and $signal"
        }

        # Other loads of the switched net
        foreach load [far_loads $data_net] {
            if {[$load getInst] ne $cell} {
                fault "$strategy: $pin_name also drives [[$load getInst] getName]"
            }
        }
        lappend clamped "[$part getName]/[file tail $pin_name]"
    }
    note "$strategy: $count clamps on $power, enable $signal active $sense, clamp value $clamp"
}

# Every switched output has a strategy.
set outputs 0
foreach inst $switched_elements {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        incr outputs
        set port [[$term getMTerm] getName]
        regsub {\[\d+\]$} $port {} bus
        if {"[$inst getName]/$bus" ni $covered && "[$inst getName]/$port" ni $covered} {
            fault "[$inst getName]/$port has no isolation strategy"
        } elseif {"[$inst getName]/$port" ni $clamped} {
            fault "[$inst getName]/$port has no clamp named in the UPF"
        }
    }
}
note "$outputs outputs of the switched domain"

if {$renamed} {
    note "GAP   $renamed UPF names resolve only with / read as . (flat database names)"
}
if {$buffered} {
    fault "$buffered switched outputs reach their clamp through $buffer_cells buffers on the always-on rail"
}

note [format "the clamps end at y = %.3f um, the partitions start at y = %.3f um" $clamp_top $band_top]

# Clamp spread under the partitions, for the record
dict for {name xs} $clamps_by_part {
    lassign [box_um [$block findInst $name]] x0 y0 x1 y1
    note [format "%s spans x %.1f to %.1f um, its clamps x %.1f to %.1f um" $name $x0 $x1 \
              [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

write_report $::env(HANDOFF_REPORT) upf
