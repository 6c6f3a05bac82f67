source flow/setup.tcl
set database $::env(HOLD_DB)
if {![file isfile $database]} { error "no database $database" }
set table_file $::env(HOLD_OUT)

# Names as the timer prints them
proc plain_name {name} { string map {\\ ""} $name }
proc pin_name {iterm} { plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# NETLIST WALKS
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [$iterm getNet] } }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return NULL
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

# Start of the buffer chain, as {port name} or {pin iterm}
proc chain_start {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [list port [plain_name [[lindex [$net getBTerms] 0] getName]]] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        if {![is_buffer [$driver getInst]]} { return [list pin $driver] }
        set net [input_net [$driver getInst]]
    }
    return [list none ""]
}

# Pins and ports past the end of the chain, as {kind name iterm}
proc chain_ends {inst} {
    set ends {}
    set nets [list [output_net $inst]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list output [plain_name [$bterm getName]] NULL] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend nets [output_net $load]
                continue
            }
            set master [$load getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                set kind macro
            } elseif {$pin eq "SI" && [$master findMTerm SE] ne "NULL"} {
                set kind scan
            } elseif {[is_register $load] && $pin eq "D"} {
                set kind register
            } else {
                set kind logic
            }
            lappend ends [list $kind [pin_name $iterm] $iterm]
        }
    }
    return $ends
}

# A register is gated where a clock gate drives its clock pin through buffers alone.
proc gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} { return 1 }
        if {![is_buffer $cell]} break
        set net [input_net $cell]
    }
    return 0
}

# Kind of a timing path's start or end
proc point_kind {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regexp {^([^\[]+)} $name -> bus
        return "port $bus"
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return "SRAM macro" }
    if {[$master findMTerm GCLK] ne "NULL"} { return "clock gate" }
    if {[is_register $inst]} { return register }
    return "cell [$master getName]"
}

if {![info exists ::env(HOLD_PORTS)]} {
    # HOLD CELLS OF ONE DATABASE
    # The timer runs at the hold corner on placement estimates, also for routed databases, since it only
    # names the start and end of the worst path through a cell.
    read_corner_libraries [list $hold_corner]
    read_db $database
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_mode_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set demapper_ports [concat $ingress_data_port $ingress_control_ports]
    set rows {}
    foreach inst [$block getInsts] {
        if {![hold_buffer $inst]} continue
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        lassign [chain_start $inst] start_kind start
        if {$start_kind eq "pin"} {
            set launch [$start getInst]
            set start [pin_name $start]
        } else {
            set launch ""
        }
        set ends [chain_ends $inst]
        set end_kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
        set launch_name -
        set capture_name -
        set note -

        # Class by the chain first
        regexp {^([^\[]+)} $start -> start_bus
        if {$start_kind eq "port" && $start_bus in $demapper_ports} {
            set class "demapper input"
        } elseif {"scan" in $end_kinds} {
            set class "scan hop"
        } elseif {"macro" in $end_kinds} {
            set class "macro pin"
        } elseif {"output" in $end_kinds} {
            set class output
        } else {
            if {$launch ne "" && ![is_register $launch]} { set launch "" }
            set capture ""
            if {$end_kinds eq "register" && [llength $ends] == 1} { set capture [[lindex $ends 0 2] getInst] }

            # Worst hold path through the cell, where the chain starts or ends in logic. Crossings between
            # the functional clocks are timed in the shift mode alone, where one clock drives both sides.
            if {$launch eq "" || $capture eq ""} {
                set launch ""
                set capture ""
                foreach scene [list $hold_corner {*}[shift_scenes]] mode {functional shift} {
                    set paths [find_timing_paths -through [get_pins [plain_name [$inst getName]]/Y] -path_delay min \
                        -scenes $scene -group_path_count 1 -sort_by_slack]
                    if {[llength $paths]} break
                }
                if {[llength $paths]} {
                    set path [lindex $paths 0]
                    set start_pin [get_property $path startpoint]
                    set end_pin [get_property $path endpoint]
                    set note "[point_kind $start_pin] to [point_kind $end_pin] in the $mode mode"
                    if {[string match "register to register *" $note]} {
                        set launch [[sta::sta_to_db_pin $start_pin] getInst]
                        set capture [[sta::sta_to_db_pin $end_pin] getInst]
                    } else {
                        set launch_name [get_full_name $start_pin]
                        set capture_name [get_full_name $end_pin]
                    }
                } else {
                    set note "no timed hold path, chain ends at [join $end_kinds {, }]"
                }
            }
            if {$launch ne "" && $capture ne ""} {
                set launch_name [plain_name [$launch getName]]
                set capture_name [plain_name [$capture getName]]
                set class "[expr {[gated $launch] ? "gated" : "ungated"}] to [expr {[gated $capture] ? "gated" : "ungated"}]"
            } else {
                set class other
            }
        }
        if {$start eq ""} { set start - }
        set end_names [lmap end $ends { lindex $end 1 }]
        if {![llength $end_names]} { set end_names - }
        lappend rows [join [list [plain_name [$inst getName]] [$master getName] [format %.5f $area] $start \
            [join $end_names " "] $class $launch_name $capture_name $note] \t]
    }

    # TABLE
    set table [open $table_file w]
    puts $table [join {cell master area_um2 start ends class launch capture note} \t]
    foreach row $rows { puts $table $row }
    close $table
    puts "[llength $rows] hold cells of $database in $table_file"
    puts [join [cell_figures] \n]
} else {
    # DEMAPPER HOLD PATHS AT ONE CORNER
    # The port budgets are read again on the extracted wires, as the routed hold passes do, so that the
    # reference register is picked on this corner's wires alone.
    set corner $::env(HOLD_CORNER)
    set spef $::env(HOLD_SPEF)
    if {![file isfile $spef]} { error "no parasitics $spef" }
    read_corner_libraries [list $corner]
    read_db $database
    set ::clock_tree_built 1
    read_mode_constraints
    set_propagated_clock [all_clocks]
    read_spef $spef
    reread_port_budgets

    proc field {text pattern what port} {
        if {![regexp -line -- $pattern $text -> value]} { error "$port at $::corner: no $what in the hold report" }
        return $value
    }
    proc agree {parsed timer what port} {
        if {abs($parsed - $timer) > 0.002} { error "$port at $::corner: report gives $what $parsed, the path $timer" }
    }

    set number {(-?\d+\.\d+)}
    set header [list Port Endpoint Corner "Reference register" "Reference arrival (early)" "Data at pin" \
        "Capture clock (late)" Uncertainty "Library hold" Required Slack "Hold cells" "Their delay"]
    set lines [list "| [join $header { | }] |" "|[string repeat ---| [llength $header]]"]
    set rows {}
    foreach port $::env(HOLD_PORTS) {
        set paths [find_timing_paths -from [get_ports $port] -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} { error "no hold path from $port at $corner" }
        set path [lindex $paths 0]
        set endpoint [get_property $path endpoint]
        with_output_to_variable text {
            report_checks -from [get_ports $port] -to $endpoint -path_delay min -scenes $corner \
                -format full_clock_expanded -digits 3
        }

        # Launch side
        set end_name [field $text {^Endpoint: (\S+)} endpoint $port]
        if {[file dirname [get_full_name $endpoint]] ne $end_name} { error "$port at $corner: report ends at $end_name" }
        if {![regexp -line -- "^ +$number +$number \[v^\] (\\S+)/\\S+ \\(\\S+\\)\n +$number +$number \[v^\] input external delay" \
                $text -> - - reference delay time]} {
            error "$port at $corner: no reference register ahead of the input delay in the hold report"
        }
        set reference_arrival [expr {$time - $delay}]
        set arrival [field $text "^ +$number +data arrival time" "data arrival" $port]

        # Capture side
        if {![regexp -line -- "^ +$number +$number \[v^\] (\\S+)/\\S+ \\(\\S+\\)\n +$number +$number +clock uncertainty" \
                $text -> - capture capture_cell uncertainty -]} {
            error "$port at $corner: no capture clock pin ahead of the uncertainty in the hold report"
        }
        if {$capture_cell ne $end_name} { error "$port at $corner: capture clock reaches $capture_cell, not $end_name" }
        set pessimism [field $text "^ +$number +$number +clock reconvergence pessimism" "reconvergence pessimism" $port]
        set hold [field $text "^ +$number +$number +library hold time" "library hold" $port]
        set required [field $text "^ +$number +data required time" "required time" $port]
        set slack [field $text "^ +$number +slack \\(" slack $port]

        # Hold cells on the data path
        set cells {}
        set masters {}
        set cells_delay 0.0
        foreach {- delay - cell master} [regexp -all -inline -line -- "^ +$number +$number \[v^\] (\\S+)/Y \\((\\w+?)_ASAP7\\S*\\)" $text] {
            if {![regexp "^(hold|$hold_prefix)\\d+\$" $cell]} continue
            lappend cells $cell
            lappend masters $master
            set cells_delay [expr {$cells_delay + $delay}]
        }

        set held [llength $cells]
        if {$held} { append held " ([join [lsort -unique $masters] {, }])" }

        # Cross-checks against the path object
        agree $arrival [get_property $path arrival] "data arrival" $port
        agree $required [get_property $path required] "required time" $port
        agree $slack [get_property $path slack] slack $port
        agree $required [expr {$capture + $uncertainty + $pessimism + $hold}] "capture clock, uncertainty, pessimism and hold adding to" $port

        set row [list $port $end_name $corner $reference [format %.1f $reference_arrival] [format %.1f $arrival] \
            [format %.1f $capture] [format %.1f $uncertainty] [format %.1f $hold] [format %.1f $required] \
            [format %.1f $slack] $held [format %.1f $cells_delay]]
        lappend lines "| [join $row { | }] |"
        lappend rows [join [concat $row [list [join $cells " "]]] \t]
    }
    puts [join $lines \n]
    set table [open $table_file w]
    puts $table [join [concat $header [list "Hold cell names"]] \t]
    foreach row $rows { puts $table $row }
    close $table
}
