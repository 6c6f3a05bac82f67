source flow/setup.tcl
read_corner_stage $::env(ECO2_INPUT)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $pnr_dir/reports

# FILL
# The fill of release 1.1 stands as it was, since the change touched no cell.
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
drt::check_drc -output_file $reports/eco2_final_drc.rpt
set markers 0
if {[file exists $reports/eco2_final_drc.rpt]} {
    set file [open $reports/eco2_final_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "router checks: $markers markers, $wiring_faults wiring faults"

# FINAL VIEWS
write_stage 34_eco2_finish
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
        -fields {slew capacitance fanout} -digits 1 > $reports/eco2_final_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $reports/eco2_final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco2_final_limits.rpt
write_figures eco2_final
puts "router       $markers markers, $wiring_faults wiring faults"
