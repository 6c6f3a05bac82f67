source flow/setup.tcl
set started [clock milliseconds]
read_corner_stage $::env(RECOVERY_INPUT) [list $setup_corner]
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED WIRES AT SS
# A twin of another threshold has the same footprint and pins, so the wires and their parasitics stay
# as they are through every swap.
extract_parasitics -ext_model_file [extraction_rules] -for_timing
reread_port_budgets

# CLOCK NETWORK
# Traced from the clock ports through every cell up to the register and macro clock pins, and through
# clock gates by their CLK pin alone, as the target measurements trace the trees.
set clock_cells {}
set front [lmap port [list $north_clock_port $host_clock_port $test_clock_port] { [$block findBTerm $port] getNet }]
set seen {}
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
            if {[$master isBlock]} continue
            if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {!$gate && [$master findMTerm CLK] ne "NULL"} continue
            dict set clock_cells $inst 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
    }
    set front $next
}

# CANDIDATES
# Cells off the trace are still left alone where they are clock gates, carry a clock name (the relays
# that drive the mux selects, the host chain, the schedule chains) or are marked dont-touch.
proc flavour {master} {
    if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} { return "" }
    return $flavour
}
proc twin {master flavour} {
    regsub {_ASAP7_75t_\w+$} [$master getName] _ASAP7_75t_$flavour name
    [ord::get_db] findMaster $name
}
proc timing_pins {inst} {
    set name [$inst getName]
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        sta::find_pin $name/[[$iterm getMTerm] getName]
    }
}

set refused {}
set candidates {}
set candidate_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [$master getName] eq $tap_master} continue
    set from [flavour $master]
    if {$from ni $vt_recovery_flavours} continue
    if {[dict exists $clock_cells $inst]} {
        set reason "clock network, traced"
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        set reason "clock gate off the trace"
    } elseif {[string match clock_* [$inst getName]]} {
        set reason "clock cell by name, off the trace"
    } elseif {[$inst isDoNotTouch]} {
        set reason "dont-touch"
    } elseif {[twin $master R] eq "NULL"} {
        set reason "no RVT twin"
    } else {
        lappend candidates $inst
        dict set candidate_pins $inst [timing_pins $inst]
        continue
    }
    dict lappend refused $reason $inst
}

# TIMING CHECKS
proc instance_slack {inst} {
    expr {1e12 * [tcl::mathfunc::min {*}[lmap pin [dict get $::candidate_pins $inst] { $pin slack max }]]}
}

proc scene_slack {scene side} { expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]} }

proc limit_violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# A swap may take a scene's worst setup slack down to the margin, or to where it started if lower.
# Endpoints already under the margin may not lose any of their slack.
set floors {}
foreach scene [scene_names] {
    dict set floors $scene [expr {min($vt_recovery_margin, [scene_slack $scene max])}]
}
set under_margin {}
foreach end [find_timing_paths -path_delay max -slack_max $vt_recovery_margin -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    dict set under_margin $pin [expr {1e12 * [$pin slack max]}]
}
set start_violations [limit_violations]

# The first failed check, or empty where all hold.
proc failed_check {} {
    dict for {scene floor} $::floors {
        if {[scene_slack $scene max] < $floor} { return "setup slack of $scene" }
    }
    dict for {pin slack} $::under_margin {
        if {1e12 * [$pin slack max] < $slack - 1e-3} { return "endpoint already under the margin" }
    }
    foreach kind {"max slew" "max capacitance"} now [limit_violations] start $::start_violations {
        if {$now > $start} { return $kind }
    }
    return ""
}

# BATCHES
# Candidates go largest slack first, names breaking ties. A batch is swapped at once and timed, and its
# cells that fall under the margin go back. Where a check still fails, the whole batch goes back. Cells
# sent back are tried again one at a time, and a cell that fails by itself is refused.
proc ranked {queue} {
    set slacks [lmap inst $queue { list $inst [$inst getName] [instance_slack $inst] }]
    lmap entry [lsort -real -decreasing -index 2 [lsort -index 1 $slacks]] { lindex $entry 0 }
}

proc recover {queue to} {
    set size $::vt_recovery_batch
    set swapped {}
    set failed {}
    while {[llength $queue]} {
        set retry {}
        set pending [ranked $queue]
        set tried [llength $pending]
        while {[llength $pending]} {
            # The cells of one path share its slack and sit side by side in the ranking, and together they
            # can take far more than the path has. A batch takes one cell of each slack, and the rest wait
            # for the next. Every slack is read before the first swap, since a read after a swap times the
            # design again.
            set batch {}
            set waiting {}
            set slacks {}
            foreach inst $pending {
                if {[llength $batch] == $size} {
                    lappend waiting $inst
                    continue
                }
                set slack [instance_slack $inst]
                if {$slack > 1e6} {
                    dict set failed $inst "untimed in both modes, so slew is not judged"
                } elseif {$slack < $::vt_recovery_margin} {
                    dict set failed $inst "setup slack under the margin, not tried"
                } elseif {[dict exists $slacks [format %.2f $slack]]} {
                    lappend waiting $inst
                } else {
                    dict set slacks [format %.2f $slack] 1
                    lappend batch $inst
                }
            }
            set pending $waiting
            if {![llength $batch]} continue

            foreach inst $batch {
                dict set from $inst [$inst getMaster]
                $inst swapMaster [twin [$inst getMaster] $to]
            }
            set back [lmap inst $batch { if {[instance_slack $inst] >= $::vt_recovery_margin} continue; set inst }]
            foreach inst $back { $inst swapMaster [dict get $from $inst] }
            set check [expr {[llength $back] < [llength $batch] ? [failed_check] : ""}]
            if {$check ne ""} {
                foreach inst $batch { if {$inst ni $back} { $inst swapMaster [dict get $from $inst]; lappend back $inst } }
            }
            foreach inst $batch {
                if {$inst ni $back} {
                    dict set swapped $inst [[dict get $from $inst] getName]
                } elseif {$size > 1} {
                    lappend retry $inst
                } else {
                    dict set failed $inst [expr {$check eq "" ? "setup slack under the margin once swapped" : $check}]
                }
            }
        }
        puts [format "batches of %d to %s: %d cells tried, %d swapped so far, %d to try again, %.0f s" $size $to \
            $tried [dict size $swapped] [llength $retry] [expr {([clock milliseconds] - $::started) / 1e3}]]
        set queue $retry
        set size 1
    }
    list $swapped $failed
}

# BEFORE
proc cell_leakage {} {
    with_output_to_variable power { report_power -scene [lindex $::session_corners 0] -digits 6 }
    regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> total
    regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $power -> macros
    expr {1e3 * ($total - $macros)}
}

proc flavour_counts {} {
    set counts {}
    foreach line [cell_figures] {
        if {[regexp {^\s+(\w+)\s+(\d+) cells,\s+([\d.]+)%} $line -> flavour count share]} { dict set counts $flavour [list $count $share] }
    }
    return $counts
}

set leakage_before [cell_leakage]
set counts_before [flavour_counts]
set setup_before [dict create {*}[concat {*}[lmap scene [scene_names] { list $scene [scene_slack $scene max] }]]]
puts [format "before: %s, cell leakage %.3f mW at %s, %d candidates" [timing_figures] $leakage_before $setup_corner [llength $candidates]]

# SWAPS TO RVT
lassign [recover $candidates R] swapped failed

# FALLBACK FLAVOURS
# An SLVT cell that RVT refuses for timing or limits may still take LVT.
foreach {from to} $vt_recovery_fallback {
    set queue {}
    dict for {inst reason} $failed {
        if {[flavour [$inst getMaster]] eq $from && ![string match untimed* $reason]} { lappend queue $inst }
    }
    lassign [recover $queue $to] fallback_swapped fallback_failed
    set swapped [dict merge $swapped $fallback_swapped]
    foreach inst [dict keys $fallback_swapped] { dict unset failed $inst }
    set failed [dict merge $failed $fallback_failed]
}
dict for {inst reason} $failed { dict lappend refused $reason $inst }

# REPORT
set leakage_after [cell_leakage]
set violations_after [limit_violations]
set counts_after [flavour_counts]
set names {R RVT L LVT SL SLVT}
set lines [list [format "threshold voltage recovery of %s at %s, setup margin %.1f ps, %.0f s" \
    $::env(RECOVERY_INPUT) $setup_corner $vt_recovery_margin [expr {([clock milliseconds] - $started) / 1e3}]]]
lappend lines "" "swapped cells"
set moves {}
dict for {inst from} $swapped { dict incr moves "[dict get $names [flavour [[ord::get_db] findMaster $from]]] to [dict get $names [flavour [$inst getMaster]]]" }
foreach move [lsort [dict keys $moves]] { lappend lines [format "  %-14s %6d" $move [dict get $moves $move]] }
lappend lines "" "refused cells, by flavour kept"
foreach reason [lsort [dict keys $refused]] {
    set kept {}
    foreach inst [dict get $refused $reason] { dict incr kept [dict get $names [flavour [$inst getMaster]]] }
    lappend lines [format "  %-46s %6d  (%s)" $reason [llength [dict get $refused $reason]] \
        [join [lmap flavour [lsort [dict keys $kept]] { string cat $flavour " " [dict get $kept $flavour] }] {, }]]
}
lappend lines "" [format "%-28s %16s %16s" "" before after]
foreach flavour {SL L R} {
    lassign [dict get $counts_before $flavour] count_before share_before
    lassign [dict get $counts_after $flavour] count_after share_after
    lappend lines [format "  %-26s %7d %7.1f%% %7d %7.1f%%" [dict get $names $flavour] $count_before $share_before $count_after $share_after]
}
lappend lines [format "  %-26s %16.3f %16.3f" "cell leakage at $setup_corner, mW" $leakage_before $leakage_after]
lappend lines "  (report_power at $setup_corner, total less macros)"
foreach kind {"max slew" "max capacitance"} before $start_violations after $violations_after {
    lappend lines [format "  %-26s %16d %16d" "$kind violations" $before $after]
}
foreach scene [scene_names] {
    lappend lines [format "  %-26s %16.1f %16.1f" "worst setup of $scene, ps" [dict get $setup_before $scene] [scene_slack $scene max]]
}
foreach scene [scene_names] {
    lappend lines [format "  %-26s %16s %16.1f" "worst hold of $scene, ps" "" [scene_slack $scene min]]
}
set report [open $pnr_dir/reports/vt_recovery.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_figures recovery
write_stage $::env(RECOVERY_OUTPUT)
