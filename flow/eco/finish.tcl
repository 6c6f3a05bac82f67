source flow/setup.tcl
read_corner_stage $::env(ECO_INPUT)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $pnr_dir/reports

# FILL
# Release 1.0's fill goes back wherever no new cell stands, under its own names, and new fill closes
# the gaps that are left.
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
set file [open $reports/eco_fill.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set low $x
    set high [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach piece [dict get $taken $y] {
            if {[lindex $piece 0] < $high && [lindex $piece 1] > $low} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $file
puts "$restored fill cells of release 1.0 restored, $dropped gave way to new cells"
filler_placement $fill_cells
connect_supplies
check_placement

# Every site of every row must hold a cell, a tap or a filler.
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend edges [$box yMin] [list [$box xMin] [$box xMax]]
}
set open_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set reach [$box xMin]
    set gap 0
    set pieces [expr {[dict exists $edges [$box yMin]] ? [dict get $edges [$box yMin]] : {}}]
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece low high
        if {$high <= [$box xMin] || $low >= [$box xMax]} continue
        if {$low > $reach} { incr gap [expr {$low - $reach}] }
        set reach [expr {max($reach, $high)}]
    }
    if {$reach < [$box xMax]} { incr gap [expr {[$box xMax] - $reach}] }
    if {$gap} { incr open_rows }
}
if {$open_rows} { error "$open_rows rows keep sites without fill" }
puts "every row is filled"

# CHECKS
check_supplies
set wiring_faults [check_wiring]
drt::check_drc -output_file $reports/eco_final_drc.rpt
set markers 0
if {[file exists $reports/eco_final_drc.rpt]} {
    set file [open $reports/eco_final_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "router checks: $markers markers, $wiring_faults wiring faults"

# FINAL VIEWS
write_stage 28_eco_finish
file mkdir $pnr_dir/final
write_db $pnr_dir/final/defrag.odb
write_def $pnr_dir/final/defrag.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals && ![$master isBlock]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $pnr_dir/final/defrag.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final/defrag.spef
foreach scene [scene_names] { read_spef -corner $scene $pnr_dir/final/defrag.spef }
foreach scene [scene_names] {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $reports/eco_final_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $reports/eco_final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_final_limits.rpt
write_figures eco_final
puts "router       $markers markers after fill, $wiring_faults wiring faults"
