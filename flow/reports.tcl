source flow/setup.tcl
source flow/endpoint_classes.tcl
read_stage 9_detail_place
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $pnr_dir/reports

# TIMING AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay max -format end -group_path_count 20 -sort_by_slack > $reports/worst_endpoints.rpt
endpoint_classes $reports/endpoint_classes.rpt
with_output_to_variable wns { report_worst_slack -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }

# AREA
set cells 0
set cell_area 0.0
set flops 0
set taps 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_master} {
        incr taps
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[$master findMTerm SI] ne "NULL"} { incr flops }
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# SCAN CHAINS
set lengths {}
set chain_list [open $pnr_dir/scan_chains.tsv]
gets $chain_list
while {[gets $chain_list line] >= 0} {
    lassign [split $line \t] chain position instance clock
    dict incr lengths "$chain $clock"
}
close $chain_list

# SUMMARY
set limits [string trim $limits]
set lines [list \
    [format "die          %.3f x %.3f um" [um [$die dx]] [um [$die dy]]] \
    [format "core         %.3f x %.3f um" [um [$core dx]] [um [$core dy]]] \
    [format "cells        %d, %.1f um2 (%d scan flops; %d taps apart)" $cells $cell_area $flops $taps] \
    [format "macros       %.1f um2" $macro_area] \
    [format "utilization  %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    [format "setup        %s at %s, %.0f%% OCV, ideal clocks" [string trim $wns] $setup_corner [expr {100 * ($ocv_late - 1)}]] \
    [format "             %s" [string trim $tns]] \
    [format "limits       %s" [expr {$limits eq "" ? "no slew, capacitance or fanout violations" : $limits}]] \
    "scan chains  chain, clock, flops"]
dict for {chain count} $lengths { lappend lines "             $chain $count" }
set summary [open $reports/placement.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
