source flow/setup.tcl
set corner $::env(ECO2_CORNER)
set stage $::env(ECO2_OUTPUT)
read_corner_stage $::env(ECO2_INPUT) [list $corner]
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $pnr_dir/reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "routed: [timing_figures]"

# Registers and nets of each context, one field a line
set groups {}
set file [open $::env(ECO2_GROUPS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] group field names
    dict set groups $group $field $names
}
close $file

# CHANGED NETS
# No cell may be added, sized or moved, so a miss on a new net can be mended only by a spare buffer or
# inverter pair of the nearest group and by routing. Each net is judged here at this corner.
set misses {}
dict for {group fields} $groups {
    foreach name [dict get $fields new_nets] {
        set net [get_nets $name]
        set hold [lindex [find_timing_paths -path_delay min -through $net -scenes $corner -group_path_count 1] 0]
        if {$hold ne "" && [$hold slack] < 0} { lappend misses "$name hold [format %.1f [expr {[$hold slack] * 1e12}]] ps" }
        if {$corner eq $setup_corner} {
            set setup [lindex [find_timing_paths -path_delay max -through $net -scenes $corner -group_path_count 1] 0]
            if {$setup ne "" && [$setup slack] < 0} { lappend misses "$name setup [format %.1f [expr {[$setup slack] * 1e12}]] ps" }
        }
    }
}
# Slew, load and fanout are judged on every pin, since a spare's input wire loads an old driver.
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
foreach line [split $limits \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> pin slack]} { lappend misses "$pin limit $slack" }
}

# Old paths through the nets that gained a load are judged by the corner's worst slack.
set worst_hold [worst_slack min $corner]
if {$worst_hold < 0} { lappend misses "hold $worst_hold ps at $corner" }
if {$corner eq $setup_corner} {
    set worst_setup [worst_slack max $corner]
    if {$worst_setup < 0} { lappend misses "setup $worst_setup ps at $corner" }
}

set file [open $reports/${stage}.txt w]
if {[llength $misses]} {
    puts $file [join $misses \n]
    close $file
    error "[llength $misses] misses on the changed nets at $corner, such as [lrange $misses 0 2]"
}
puts $file "no miss on the changed nets at $corner, no spare buffer needed"
close $file
puts "no miss on the changed nets at $corner, no spare buffer needed"
write_figures $stage
write_stage $stage
