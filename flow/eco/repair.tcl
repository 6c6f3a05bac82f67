source flow/setup.tcl
set corner $::env(ECO_CORNER)
set stage $::env(ECO_OUTPUT)
read_corner_stage $::env(ECO_INPUT) [list $corner]
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $pnr_dir/reports
set_routing_layers -signal $signal_layers -clock $trunk_layers

# NEW CELLS
# The patch's cells and what earlier repair stages added may change. Every other cell, and every net
# that reaches no new cell, is held, so that the repair works on the new logic alone.
set new_cells {}
foreach list [glob $reports/eco_added*.tsv $reports/eco_repair_added_*.tsv] {
    set file [open $list]
    foreach line [lrange [split [read -nonewline $file] \n] 1 end] { dict set new_cells [lindex [split $line \t] 0] 1 }
    close $file
}
set held_cells {}
set locked_cells {}
set placed {}
foreach inst [$block getInsts] {
    dict set placed $inst [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $new_cells [$inst getName]]} continue
    lappend locked_cells $inst
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set reaches_new 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new_cells [[$iterm getInst] getName]]} {
            set reaches_new 1
            break
        }
    }
    if {$reaches_new} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "[dict size $new_cells] new cells may change, [llength $held_cells] cells and [llength $held_nets] nets are held"

# Old cells are locked before any repair, since the repair commands legalize as they insert.
set relocked {}
foreach inst $locked_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend relocked $inst
    }
}

# EXTRACTED WIRES AT ONE CORNER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "routed: [timing_figures]"

# REPAIR
# The slow corner mends slew, load and fanout of the new nets and then setup, and both corners mend hold.
# Slew and load are mended with a margin, since sign-off's extraction reads a little more load.
set eco_slew_margin 10
global_route -start_incremental
if {$corner eq $setup_corner} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing -setup -setup_margin $setup_margin
}
repair_hold $hold_margin_routed
detailed_placement
foreach inst $relocked { $inst setPlacementStatus PLACED }
check_placement
connect_supplies

# WIRES OF THE CHANGED CELLS
set touched {}
set file [open $reports/eco_repair_added_$stage.tsv w]
puts $file "instance\tcell"
foreach inst [$block getInsts] {
    if {[dict exists $placed $inst] && [dict get $placed $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {![dict exists $placed $inst]} { puts $file "[$inst getName]\t[[$inst getMaster] getName]" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
    }
}
close $file
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental -verbose
set blockages [block_macro_pin_vias]
pin_access
detailed_route -output_drc $reports/${stage}_drc.rpt -skip_antennas -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_figures $stage
write_stage $stage
