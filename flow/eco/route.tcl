source flow/setup.tcl
read_corner_stage $::env(ECO_INPUT)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $pnr_dir/reports
set_routing_layers -signal $signal_layers -clock $trunk_layers

# CHANGED NETS
# The edits were made in earlier sessions, so the incremental router learns of each listed net by one of
# its pins leaving and joining it again. Their old wires are removed, and new nets have none.
set changed {}
foreach list [split $::env(ECO_NETS)] {
    set file [open $list]
    foreach name [split [read -nonewline $file] \n] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL"} { dict set changed $net 1 }
    }
    close $file
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set changed $net 1
    }
}

global_route -start_incremental
foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne "" && ![$net isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "[dict size $changed] nets routed again"
global_route -end_incremental -verbose

# ROUTES
# A pin that left its net and joined it again has lost its access points, so they are found again first.
set blockages [block_macro_pin_vias]
pin_access
detailed_route -output_drc $reports/eco_route_drc.rpt -skip_antennas -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

set file [open $reports/eco_nets_routed.txt w]
puts $file [join [lsort [lmap net [dict keys $changed] { $net getName }]] \n]
close $file

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_figures eco_route
write_stage $::env(ECO_OUTPUT)
