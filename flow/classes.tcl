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
