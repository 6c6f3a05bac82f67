source flow/setup.tcl
set corner $::env(ECO2_CORNER)
read_corner_libraries [list $corner]
read_db $::env(ECO2_DB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Registers and nets of each context, one field a line
set groups {}
set file [open $::env(ECO2_GROUPS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] group field names
    dict set groups $group $field $names
}
close $file

# WORST PATHS
# Into the changed registers of each context, in all and through each net that the change may take,
# reads or adds.
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -scenes $::corner -group_path_count 1 {*}$args]
    if {![llength $ends]} { return "" }
    return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

proc net_list {names} {
    set nets {}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {[llength $net]} { lappend nets $net }
    }
    return $nets
}

# Latest arrival at a net's driver, where the change may read the net
proc arrival {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { return "" }
    set value [get_property [lindex $driver 0] arrival_max]
    if {abs($value) < 1e-6} { set value [expr {$value * 1e12}] }
    return [format %.1f $value]
}

set report [open $pnr_dir/reports/$::env(ECO2_REPORT)_$corner.tsv w]
puts $report "group\tpaths\tsetup_ps\thold_ps\tarrival_ps"
dict for {name fields} $groups {
    set pins [lmap register [dict get $fields register_names] { get_pins $register/D }]
    puts $report "$name\tcounters\t[worst max -to $pins]\t[worst min -to $pins]\t"
    dict for {field names} $fields {
        if {$field eq "register_names"} continue
        foreach net [net_list $names] {
            set through [expr {$field eq "inputs" ? {} : [list -to $pins]}]
            puts $report "$name\t[get_full_name $net]\t[worst max -through $net {*}$through]\t[worst min -through $net {*}$through]\t[arrival $net]"
        }
    }
}
close $report
puts "slack of the changed paths in $pnr_dir/reports/$::env(ECO2_REPORT)_$corner.tsv"
