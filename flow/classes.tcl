source flow/setup.tcl
source flow/endpoint_classes.tcl
set stage $::env(CLASSES_STAGE)
read_corner_stage $stage [list $setup_corner]
set ::clock_tree_built [expr {$stage ni {7_global_place 8_scan_stitch 9_detail_place}}]
read_constraints
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $clock_wire_layer
}

# PARASITICS
# Routed stages read a SPEF where one is given, else the global route or the placement is estimated. The
# tree stages route the clock nets globally, so their guides alone do not mark a routed stage.
regexp {^(\d+)_} $stage -> stage_number
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    read_spef $::env(CLASSES_SPEF)
} elseif {$stage_number >= 15} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
endpoint_classes $pnr_dir/reports/${stage}_classes.rpt

# THRESHOLD SHARES AND LEAKAGE
# Shares count the logic cells by threshold flavour, as the SLVT limit does. Leakage is the cells' own at
# the setup corner, the macros' left out.
set counts {}
set areas {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [$master getName] eq $tap_master} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0}]
    dict set areas $flavour [expr {[dict get $areas $flavour] + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}
with_output_to_variable power { report_power -digits 6 }
regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> total_leakage
regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $power -> macro_leakage
set lines {}
foreach flavour {R L SL} name {RVT LVT SLVT} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    set area [expr {[dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0}]
    lappend lines [format "%-5s %6d cells %5.1f%%, %7.1f um2" $name $count [expr {100.0 * $count / $cells}] $area]
}
lappend lines [format "cell leakage at %s: %.3f mW" $setup_corner [expr {1e3 * ($total_leakage - $macro_leakage)}]]
set report [open $pnr_dir/reports/${stage}_classes.rpt a]
puts $report "\nTHRESHOLDS\n[join $lines \n]"
close $report
puts [join $lines \n]
