source flow/setup.tcl
read_corner_stage 11_clock_tree
read_constraints
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# NOMINAL ARRIVAL
set nominal [mean [nominal_arrivals $north_clock_port $setup_corner]]
puts [format "nominal arrival of %s at %s: %.1f ps" $north_clock_port $setup_corner $nominal]

# TAPS
set taps {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} { dict set taps [[$inst getBBox] xCenter] $inst }
}
proc nearest_tap {x} {
    set best ""
    dict for {tap_x inst} $::taps {
        if {$best eq "" || abs($tap_x - $x) < abs($best - $x)} { set best $tap_x }
    }
    dict get $::taps $best
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Mean arrival and worst slew. The slew of a gated macro is taken at its gate, which the chain drives.
proc measure {iterms} {
    estimate_parasitics -placement
    set pins [lmap iterm $iterms { get_pins [pin_name $iterm] }]
    set sinks [lmap iterm $iterms { get_pins [pin_name [clock_sink $iterm]] }]
    list [mean [lmap pin $pins { clock_arrival $pin $::north_clock_port $::setup_corner }]] \
        [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin slew_max_rise }]]
}

# Better choice, slow edges refused
proc nearer {result best target} {
    lassign $result time slew
    if {$slew > $::schedule_slew} { return 0 }
    expr {$best eq "" || abs($target - $time) < abs($target - [lindex $best 0])}
}

# CONNECTING THE GROUPS
# Size one chain cell
proc size_cell {inst cells iterms target} {
    set best ""
    foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set result [measure $iterms]
        if {[nearer $result $best $target]} { set best [concat $result $cell] }
    }
    if {$best eq ""} { return "" }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    lrange $best 0 1
}
proc size_chain {inst cells iterms target} {
    set result [size_cell $inst $cells $iterms $target]
    if {$result eq ""} { error "no cell keeps the edges behind [$inst getName] under $::schedule_slew ps" }
    return $result
}

# Size the chain again, driver last
proc resize_chain {chain iterms target} {
    set result ""
    foreach inst $chain {
        set cells [expr {[string match *_driver [$inst getName]] ? $::schedule_drivers : $::schedule_cells}]
        set result [size_chain $inst $cells $iterms $target]
    }
    return $result
}

# A driver next to the pins is fed from a net of the tree. While the pins are early by more than the
# aim, a delay stage goes in ahead of the driver, and the whole chain is sized again. A stage that
# brings the pins no nearer the target is taken out, and the chain goes back to its earlier sizes.
proc connect_group {name iterms feed from target {judge 1}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set x [expr {round([mean [lmap iterm $iterms { [$iterm getBBox] xCenter }]])}]
    set y [expr {min(round([mean [lmap iterm $iterms { [$iterm getBBox] yCenter }]]), [$core yMax] - $row)}]
    lassign $from from_x from_y
    set source [$feed getName]

    set driver_net [clock_buffer ${name}_driver [lindex $::schedule_drivers 0] $x $y $feed]
    foreach iterm [lmap pin $iterms { clock_sink $pin }] {
        $iterm disconnect
        $iterm connect $driver_net
    }
    set driver [$block findInst ${name}_driver]
    set result [size_chain $driver $::schedule_drivers $iterms $target]
    set stages {}
    while {$target - [lindex $result 0] > $::schedule_aim} {
        set count [llength $stages]
        if {$count == $::schedule_stages} { error "$name stays [format %.1f [expr {$target - [lindex $result 0]}]] ps early after $count stages" }
        set sizes [lmap inst [concat $stages $driver] { [$inst getMaster] getName }]
        set share [expr {($count + 1.0) / ($::schedule_stages + 1)}]
        set stage_x [expr {round($from_x + $share * ($x - $from_x))}]
        set stage_y [expr {round($from_y + $share * ($y - $from_y))}]
        set net [clock_buffer ${name}_stage_$count [lindex $::schedule_cells 0] $stage_x $stage_y $feed]
        [$driver findITerm A] connect $net
        set stage [$block findInst ${name}_stage_$count]
        set trial [resize_chain [concat $stages $stage $driver] $iterms $target]
        if {abs($target - [lindex $trial 0]) >= abs($target - [lindex $result 0])} {
            [$driver findITerm A] connect $feed
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $net
            foreach inst [concat $stages $driver] cell $sizes { $inst swapMaster [[ord::get_db] findMaster $cell] }
            break
        }
        set result $trial
        set feed $net
        lappend stages $stage
    }
    set late [expr {[lindex [measure $iterms] 0] - $target}]
    if {$judge && abs($late) > $::schedule_tolerance / 2} { error "$name misses its target by [format %.1f $late] ps from $source" }
    return [concat $driver $stages]
}

# Macro pins were taken off the tree and are fed from the nearest tap. Registers are fed from the leaf
# net that they are on, or from their tap where the group has a leaf of its own. Either way a driver takes at most the load that keeps its edges sharp, and the
# pins are shared out among drivers row by row. A gated macro counts with its own pin's load, so that
# its gate gets a driver of its lane's pair.
proc clusters {iterms trunk own_leaf} {
    set by_source {}
    foreach iterm $iterms {
        if {$own_leaf || [[[$iterm getInst] getMaster] isBlock]} {
            set macro [[[$iterm getInst] getMaster] isBlock]
            if {$macro && [[clock_sink $iterm] getNet] ne "NULL"} { error "[pin_name $iterm] is still on the tree" }
            set tap [nearest_tap [[$iterm getBBox] xCenter]]
            set source [list [[$tap findITerm Y] getNet] [[$tap getBBox] xCenter] [[$tap getBBox] yMin]]
            if {$trunk && $::macro_trunk ne ""} {
                set nearest ""
                foreach {x branch} $::macro_branches {
                    if {$nearest eq "" || abs($x - [lindex $source 1]) < abs([lindex $nearest 0] - [lindex $source 1])} {
                        set nearest [list $x $branch]
                    }
                }
                lset source 0 [lindex $nearest 1]
            } elseif {$trunk} {
                lset source 0 [[$tap findITerm A] getNet]
            }
        } else {
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "[pin_name $iterm] is on no clock net" }
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} { set driver [$pin getInst] }
            }
            set source [list $net [[$driver getBBox] xCenter] [[$driver getBBox] yMin]]
        }
        dict lappend by_source $source $iterm
    }
    # A release may give the groups with a leaf of their own a smaller load a driver.
    set limit [expr {$own_leaf && [info exists ::schedule_leaf_load] ? $::schedule_leaf_load : $::schedule_load}]
    set found {}
    dict for {source members} $by_source {
        set keyed [lmap iterm $members { list [[$iterm getBBox] yCenter] [[$iterm getBBox] xCenter] $iterm }]
        set cluster {}
        set load 0.0
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            set iterm [lindex $item 2]
            set pin_load [get_property [get_property [get_pins [pin_name $iterm]] liberty_port] capacitance]
            if {[llength $cluster] && $load + $pin_load > $limit} {
                lappend found $source $cluster
                set cluster {}
                set load 0.0
            }
            lappend cluster $iterm
            set load [expr {$load + $pin_load}]
        }
        lappend found $source $cluster
    }
    return $found
}

# A release that merges the taps' root buffers brings its registers too close to the taps for the
# macros' early entries, so the trunk-fed groups start at a trunk buffer of their own beside the drop,
# or at one of its two branches.
set macro_trunk ""
set trunk_chains {}
if {[info exists macro_trunk_cell]} {
    set drop [$block findInst clock_trunk_drop]
    set box [$drop getBBox]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set macro_trunk [clock_buffer clock_trunk_macros $macro_trunk_cell [$box xCenter] [expr {[$box yMin] - $row}] \
        [[$drop findITerm A] getNet]]
    set_dont_touch clock_trunk_macros
    # Branches halfway to the outer taps keep the long wires to the buffers' clock pins off the trunk.
    set macro_branches [list [$box xCenter] $macro_trunk]
    foreach side {west east} {
        set outer [[$block findInst clock_tap_${side}_outer] getBBox]
        set x [expr {([$box xCenter] + [$outer xCenter]) / 2}]
        lappend macro_branches $x [clock_buffer clock_trunk_macros_$side $macro_trunk_cell $x [expr {[$box yMin] - $row}] $macro_trunk]
        set_dont_touch clock_trunk_macros_$side
    }
    estimate_parasitics -placement
    set nominal [mean [nominal_arrivals $north_clock_port $setup_corner]]
    puts [format "nominal arrival of %s at %s with the macros' trunk: %.1f ps" $north_clock_port $setup_corner $nominal]
}

foreach {group offset iterms} [schedule_pins] {
    set index 0
    # A group whose gates make it too late from its tap is fed from the trunk ahead of the tap. Registers
    # of a group that a release gives a leaf of its own are fed from their tap, like the macros.
    set trunk [expr {[info exists trunk_fed_groups] && $group in $trunk_fed_groups}]
    set own_leaf [expr {[info exists own_leaf_groups] && $group in $own_leaf_groups}]
    foreach {source members} [clusters $iterms $trunk $own_leaf] {
        lassign $source feed x y
        set on_trunk [expr {$trunk && $macro_trunk ne ""}]
        set cells [connect_group clock_${group}_$index $members $feed [list $x $y] [expr {$nominal + $offset}] [expr {!$on_trunk}]]
        foreach inst $cells {
            set_dont_touch [$inst getName]
            set_dont_touch [[[$inst findITerm Y] getNet] getName]
        }
        foreach gate [lmap iterm $members { macro_gate $iterm }] {
            if {$gate eq ""} continue
            set_dont_touch [$gate getName]
            set_dont_touch [[[$gate findITerm GCLK] getNet] getName]
        }
        puts [format "%s %d: %d pins from %s through %d cells" $group $index [llength $members] [$feed getName] [llength $cells]]
        if {$on_trunk} {
            lappend trunk_chains [concat [lrange $cells 1 end] [lindex $cells 0]] $members [expr {$nominal + $offset}]
        }
        incr index
    }
}

# Each chain on the macros' trunk slows it for those connected before, so all are sized once more.
if {$macro_trunk ne ""} {
    set sized {}
    foreach {chain members target} $trunk_chains {
        foreach inst $chain {
            unset_dont_touch [$inst getName]
            unset_dont_touch [[[$inst findITerm Y] getNet] getName]
        }
        lassign [resize_chain $chain $members $target] time
        # A delay stage that the first sizing needed may now make the chain late: the first goes.
        while {$time - $target > $schedule_aim && [llength $chain] > 1} {
            set stage [lindex $chain 0]
            set feed [[$stage findITerm A] getNet]
            set output [[$stage findITerm Y] getNet]
            set chain [lrange $chain 1 end]
            [[lindex $chain 0] findITerm A] connect $feed
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $output
            lassign [resize_chain $chain $members $target] time
        }
        foreach inst $chain {
            set_dont_touch [$inst getName]
            set_dont_touch [[[$inst findITerm Y] getNet] getName]
        }
        puts [format "%s sized again through %d cells: %+.1f ps from its target" [[lindex $chain end] getName] \
            [llength $chain] [expr {$time - $target}]]
        lappend sized $chain $members $target
    }
    set trunk_chains $sized
    foreach {chain members target} $trunk_chains {
        set late [expr {[lindex [measure $members] 0] - $target}]
        if {abs($late) > $schedule_tolerance / 2} {
            error "[[lindex $chain end] getName] misses its target by [format %.1f $late] ps from the macros' trunk"
        }
    }
}

# Tree buffers left without a load behind registers that moved to a leaf of their own
if {[info exists own_leaf_groups]} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$inst getMaster] getName] ni $tree_cells} continue
            set net [$output getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    puts "$removed tree buffers without a load removed"
}

detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
set lines [schedule_figures $setup_corner]
set report [open $pnr_dir/reports/clock_schedule.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $schedule_misses]} { error "groups [join $schedule_misses {, }] miss their offsets by more than $schedule_tolerance ps" }

write_stage 12_clock_schedule
