source flow/setup.tcl

# One corner a session, because with both corners loaded the fast view takes the slow clock-to-output
# and would hide hold misses at the top. The shift model is a cell of its own, since the functional one
# has no arcs from tclk.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set view [expr {$mode eq $main_mode ? $corner : "${mode}_$corner"}]
file mkdir $views

# LIBRARIES AND LAYOUT
set libs [dict get [list $setup_corner $cell_libs $hold_corner $fast_cell_libs] $corner]
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_db $pnr_dir/final/defrag.odb

# CONSTRAINTS
# The model is written from a copy of the mode's constraints without the driving cell, which the
# model would otherwise count into every arc from an input.
set copies [file join $views constraints_$view]
file delete -force $copies
file mkdir $copies
foreach sdc [glob flow/constraints/*.sdc] {
    set file [open $sdc]
    set text [read $file]
    close $file
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    set file [open [file join $copies [file tail $sdc]] w]
    puts -nonewline $file $text
    close $file
}
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance { set_layer_rc -layer $layer -resistance $resistance }
set ::clock_tree_built 1
read_sdc [file join $copies defrag_$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $pnr_dir/final/defrag.spef

# TIMING MODEL
write_timing_model -library_name defrag_$view -cell_name $top_module [file join $views defrag_$view.lib]
report_checks -path_delay min_max -format end -digits 1 > [file join $views defrag_$view.timing.rpt]

# ABSTRACT
if {$view eq $setup_corner} {
    write_abstract_lef -bloat_occupied_layers [file join $views defrag.lef]
}
