# FAILING ENDPOINTS BY CLASS
# A class is the unit of the start point and the unit of the end point: the top instance of the hierarchy
# with its generate index dropped, or the port group for a port.
proc path_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regexp {^([a-z]+)_} $name -> group
        return port_$group
    }
    regexp {^([^./\\]+)} $name -> unit
    return $unit
}

proc endpoint_classes {file {scene ""} {limit 100000}} {
    set options [list -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
    if {$scene ne ""} { lappend options -scenes $scene }
    set classes {}
    foreach path [find_timing_paths {*}$options] {
        set class "[path_unit [get_property $path startpoint]] -> [path_unit [get_property $path endpoint]]"
        set slack [get_property $path slack]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 $slack 0.0 $path]
        }
        lassign [dict get $classes $class] count worst total worst_path
        if {$slack < $worst} { set worst $slack; set worst_path $path }
        dict set classes $class [list [incr count] $worst [expr {$total + $slack}] $worst_path]
    }
    set order [lsort -real -index 2 [lmap {class figures} $classes { list $class {*}$figures }]]
    set lines [list [format "%-40s %7s %9s %11s" class endpoints "worst ps" "total ps"]]
    foreach row $order {
        lassign $row class count worst total
        lappend lines [format "%-40s %7d %9.1f %11.1f" $class $count $worst $total]
    }
    set report [open $file w]
    puts $report [join $lines \n]
    puts $report ""
    foreach row [lrange $order 0 9] {
        lassign $row class count worst total path
        puts $report "WORST PATH OF $class"
        with_output_to_variable text {
            report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
                {*}[expr {$scene ne "" ? [list -scenes $scene] : {}}] -fields {fanout capacitance slew} -digits 1
        }
        puts $report $text
    }
    close $report
    puts [join $lines \n]
}
