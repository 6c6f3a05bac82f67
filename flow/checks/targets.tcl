source flow/setup.tcl

# LIMITS
set limits [dict create \
    insertion_delay 350.0 \
    test_clock_insertion 350.0 \
    unscheduled_skew 80.0 \
    schedule_tolerance 15.0 \
    hold_buffer_area 10.0 \
    slvt_share 32.0 \
    utilization_below $utilization_below \
    utilization_above $utilization_above \
    nominal_mean none]
if {[info exists ::env(TARGET_LIMITS)] && $::env(TARGET_LIMITS) ne ""} {
    set overrides [open $::env(TARGET_LIMITS)]
    foreach line [split [read $overrides] "\n"] {
        if {[regexp {^\s*(#.*)?$} $line]} continue
        if {![regexp {^\s*(\w+)\s+(-?[0-9.]+)\s*$} $line -> name value] || ![dict exists $limits $name]} {
            error "cannot read limit '$line' in $::env(TARGET_LIMITS)"
        }
        dict set limits $name $value
    }
    close $overrides
}

# INPUTS
# The shift pass reads the shift constraints and measures tclk alone. A session with both modes would
# take each pin's latest arrival over both, so the two modes run as separate passes.
set mode [expr {[info exists ::env(TARGET_MODE)] ? $::env(TARGET_MODE) : $main_mode}]
if {$mode eq $main_mode} {
    set clock_ports $scan_clocks
} elseif {$mode eq $shift_mode} {
    set clock_ports [list $test_clock_port]
} else {
    error "unknown mode '$mode', neither $main_mode nor $shift_mode"
}
set layout $::env(TARGET_LAYOUT)
set start $::env(TARGET_START)
set schedule_file $::env(CLOCK_SCHEDULE)
set spef [expr {[info exists ::env(TARGET_SPEF)] ? $::env(TARGET_SPEF) : ""}]
foreach file [concat $layout $start $schedule_file $::env(SDC) $spef] {
    if {![file readable $file]} { error "missing input $file" }
}

set failures 0
proc target {name value limit pass} {
    if {!$pass} { incr ::failures }
    puts "TARGET $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]"
}

proc conclude {} {
    if {$::failures} { error "$::failures targets missed" }
    puts "all targets met"
}

proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# TIMING AT SS
read_libraries
read_db $layout
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {$spef ne ""} {
    read_spef $spef
    puts "NOTE parasitics from $spef"
} elseif {[grt::have_routes] && !([info exists ::env(TARGET_ESTIMATE)] && $::env(TARGET_ESTIMATE) eq "placement")} {
    estimate_parasitics -global_routing
    puts "NOTE parasitics estimated from the global route, since no SPEF was given"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "NOTE parasitics estimated from the placement, clock wires as in the flow, since no SPEF or global route was given"
}
puts "NOTE $mode mode from $::env(SDC), clock arrivals are the late arrivals of the rising edge at $setup_corner, with propagated clocks"

# CLOCK NETWORKS
# Each clock port is traced through the clock mux, buffers, inverters and clock gates to the register
# and macro clock pins. Cells with one input on the way count as the tree.
proc clock_network {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $port is missing" }
    set sinks {}
    set tree 0
    set front [list [$bterm getNet]]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
                if {[$master isBlock]} { lappend sinks $iterm; continue }
                if {$gate && $pin ne "CLK"} continue
                if {!$gate && [$master findMTerm CLK] ne "NULL"} {
                    if {$pin eq "CLK"} { lappend sinks $iterm }
                    continue
                }
                set inputs 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs }
                }
                if {$inputs == 1} { incr tree }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    list $sinks $tree
}

proc timing_pin {iterm} { get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Late arrival of the rising edge of a clock at a pin, in ps; empty where that clock does not arrive
# or another arrives too. The worst path takes any clock, so without the check a tree that carries the
# wrong clock would still be measured. The constraints name each clock after its port.
proc arrival {pin clock} {
    if {[lmap found [get_property $pin clocks] { get_name $found }] ne [list $clock]} { return "" }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    expr {[$path arrival] * 1e12}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# SKEW SCHEDULE
set schedule {}
set list [open $schedule_file]
if {[gets $list] ne "group\tpins\toffset_ps\treason"} { error "$schedule_file lacks its heading" }
while {[gets $list line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] group pattern offset
    if {![string is double -strict $offset]} { error "cannot read '$line' in $schedule_file" }
    dict set schedule $group [dict create offset $offset pins [get_pins -quiet $pattern]]
}
close $list
set scheduled {}
dict for {group entry} $schedule {
    foreach pin [dict get $entry pins] { dict set scheduled [get_full_name $pin] $group }
}

# CLOCK PINS ON NO TREE
# Register and macro clock pins that no clock port reaches have no arrival. Those of a schedule group
# fail the group, and any other fails the insertion delay of every clock.
set networks {}
set reached {}
foreach port $clock_ports {
    dict set networks $port [clock_network $port]
    foreach iterm [lindex [dict get $networks $port] 0] { dict set reached $iterm 1 }
}
# A spare flop has its clock pin tied to a constant by a tie cell. It is no sink of any tree.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^TIE} [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set macro_clocks {}
set stray {}
set tied_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {![dict exists $macro_clocks $master]} {
            dict set macro_clocks $master [lmap mterm [$master getMTerms] {
                set port [get_lib_pins -quiet "[$master getName]/[$mterm getName]"]
                if {$port eq "" || ![get_property $port is_clock]} continue
                $mterm getName
            }]
        }
        set pins [dict get $macro_clocks $master]
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        set pins CLK
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {[dict exists $reached $iterm]} continue
        if {[tied $iterm]} {
            lappend tied_clocks [get_full_name [timing_pin $iterm]]
        } else {
            lappend stray [get_full_name [timing_pin $iterm]]
        }
    }
}
if {[llength $tied_clocks]} {
    puts "NOTE [llength $tied_clocks] clock pins are tied to a constant and clock nothing, such as [lrange $tied_clocks 0 2]"
}
set unscheduled_stray {}
foreach name $stray {
    if {![dict exists $scheduled $name]} { lappend unscheduled_stray $name }
}
if {[llength $stray]} {
    puts "NOTE [llength $stray] clock pins are on no clock tree, [llength $unscheduled_stray] of them outside the schedule groups,\
        such as [lrange $stray 0 2]"
}

# INSERTION DELAY AND UNSCHEDULED SKEW
set domain_of {}
set nominal_mean {}
foreach port $clock_ports {
    lassign [dict get $networks $port] sinks tree
    set arrivals {}
    set nominal {}
    set unclocked 0
    foreach iterm $sinks {
        set pin [timing_pin $iterm]
        set name [get_full_name $pin]
        dict set domain_of $name $port
        set value [arrival $pin $port]
        if {$value eq ""} { incr unclocked; continue }
        dict set arrivals $name $value
        if {![[[$iterm getInst] getMaster] isBlock] && ![dict exists $scheduled $name]} { lappend nominal $value }
    }
    set has_tree [expr {$tree > 0}]
    if {!$has_tree} { puts "NOTE $port has no clock tree: [llength $sinks] clock pins hang on the mux and the clock gates" }
    if {$unclocked} { puts "NOTE $port reaches $unclocked clock pins where its clock does not arrive, or not alone" }

    set limit [dict get $limits [expr {$port eq $test_clock_port ? "test_clock_insertion" : "insertion_delay"}]]
    if {[dict size $arrivals]} {
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set pass [expr {$has_tree && !$unclocked && ![llength $unscheduled_stray] && $latest <= $limit}]
        target insertion_delay_$port [format %.1f $latest] $limit $pass
    } else {
        target insertion_delay_$port none $limit 0
    }

    set limit [dict get $limits unscheduled_skew]
    if {[llength $nominal]} {
        set spread [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}]
        target unscheduled_skew_$port [format %.1f $spread] $limit [expr {$has_tree && $spread <= $limit}]
        dict set nominal_mean $port [list [mean $nominal] $has_tree]
        # A release may bound the mean of its main clock, so that a tree cannot meet the insertion delay
        # by moving its late registers and leaving the mean where it was.
        set limit [dict get $limits nominal_mean]
        if {$port eq $north_clock_port && $limit ne "none"} {
            target nominal_mean_$port [format %.1f [mean $nominal]] $limit [expr {[mean $nominal] <= $limit}]
        }
        puts [format "NOTE %s: %d nominal registers, mean arrival %.1f ps, %d clock pins in all, %d tree cells" \
            $port [llength $nominal] [mean $nominal] [llength $sinks] $tree]
    } else {
        target unscheduled_skew_$port none $limit 0
    }
}

# SHIFT PASS ENDS
if {$mode eq $shift_mode} {
    conclude
    exit
}

# SCHEDULE GROUPS
# Each group's mean arrival is held against the mean of the nominal registers of its clock. Every pin
# is listed with its own offset, because a mean can meet its entry with one member far from it.
puts "NOTE SCHEDULE lines give group, pin, arrival and offset from the nominal mean of its clock, in ps"
set tolerance [dict get $limits schedule_tolerance]
dict for {group entry} $schedule {
    set offset [dict get $entry offset]
    set band [format "%g..%g" [expr {$offset - $tolerance}] [expr {$offset + $tolerance}]]
    set arrivals {}
    set ports {}
    set missing 0
    foreach pin [dict get $entry pins] {
        set name [get_full_name $pin]
        set value [expr {[dict exists $domain_of $name] ? [arrival $pin [dict get $domain_of $name]] : ""}]
        if {$value eq ""} { incr missing } else { lappend ports [dict get $domain_of $name] }
        dict set arrivals $name $value
    }
    set ports [lsort -unique $ports]
    set reference ""
    if {[llength $ports] == 1 && [dict exists $nominal_mean $ports]} {
        lassign [dict get $nominal_mean $ports] reference has_tree
    }

    set offsets {}
    dict for {name value} $arrivals {
        if {$value eq ""} {
            puts "SCHEDULE $group $name none none"
        } elseif {$reference eq ""} {
            puts [format "SCHEDULE %s %s %.1f none" $group $name $value]
        } else {
            lappend offsets [expr {$value - $reference}]
            puts [format "SCHEDULE %s %s %.1f %.1f" $group $name $value [lindex $offsets end]]
        }
    }

    if {![dict size $arrivals] || $missing || $reference eq ""} {
        set clocks [expr {[llength $ports] ? "on [join $ports { and }]" : "on no clock"}]
        puts "NOTE $group: [llength [dict get $entry pins]] pins $clocks, $missing of them without an arrival"
        target schedule_$group none $band 0
        continue
    }
    set measured [mean $offsets]
    set least [tcl::mathfunc::min {*}$offsets]
    set greatest [tcl::mathfunc::max {*}$offsets]
    puts [format "NOTE %s: %d pins on %s, offsets from %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
        $group [llength $offsets] $ports $least $greatest $measured [expr {$greatest - $least}]]
    target schedule_$group [format %.1f $measured] $band [expr {$has_tree && abs($measured - $offset) <= $tolerance}]
}

# HOLD BUFFERS
# The instance name is the rule, as the flow's report counts them.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[hold_buffer $inst]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} { error "no standard cells in $layout" }
set share [expr {100 * $hold_area / $cell_area}]
puts [format "NOTE %d hold buffers, %.1f of %.1f um2" $hold_count $hold_area $cell_area]
target hold_buffer_area [format %.2f $share] [dict get $limits hold_buffer_area] [expr {$share < [dict get $limits hold_buffer_area]}]

# SLVT SHARE
set share [expr {100.0 * $slvt / $cells}]
puts "NOTE $slvt of $cells standard cells are SLVT"
target slvt_share [format %.2f $share] [dict get $limits slvt_share] [expr {$share <= [dict get $limits slvt_share]}]

# STARTING UTILIZATION
# A session holds one design, so the layout is dropped before the scan-swap stage is read.
odb::dbChip_destroy [[ord::get_db] getChip]
read_db $start
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {![physical_only $master]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set low [expr {100 * $start_utilization - [dict get $limits utilization_below]}]
set high [expr {100 * $start_utilization + [dict get $limits utilization_above]}]
target start_utilization [format %.2f $utilization] [format "%g..%g" $low $high] [expr {$utilization >= $low && $utilization <= $high}]

conclude
