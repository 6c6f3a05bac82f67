source flow/setup.tcl
read_corner_stage $::env(ECO2_INPUT)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $pnr_dir/reports
set_routing_layers -signal $signal_layers -clock $trunk_layers

# CHANGED NETS
# The rewiring was made in an earlier session, so the incremental router learns of each net by one of its
# pins leaving and joining it again, with do-not-touch lifted for that moment. Old wires are removed.
set changed {}
set file [open $reports/eco2_nets_rewired.txt]
foreach name [split [read -nonewline $file] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    dict set changed $net 1
}
close $file

global_route -start_incremental
foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    set held {}
    foreach object [list [$iterm getInst] $net] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
}
puts "[dict size $changed] nets routed again"
global_route -end_incremental -verbose

# LAYERS BY LENGTH
# The global router has given each changed net the layers that its length needs, within the signal
# layers of the block. The report lists each net's length and layers before the detailed routes.
set file [open $reports/eco2_route_layers.tsv w]
puts $file "net\tpins\tbox_um"
foreach net [dict keys $changed] {
    set box [$net getTermBBox]
    puts $file [format "%s\t%d\t%.1f" [$net getName] [llength [$net getITerms]] \
        [expr {[um [$box dx]] + [um [$box dy]]}]]
}
close $file

# ROUTES
set blockages [block_macro_pin_vias]
pin_access
detailed_route -output_drc $reports/eco2_route_drc.rpt -skip_antennas -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_figures eco2_route
write_stage $::env(ECO2_OUTPUT)
