source flow/setup.tcl
set corner $::env(PATH_CORNER)
read_corner_libraries [list $corner]
read_db $::env(PATH_DB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(PATH_SPEF)
set report [open $::env(PATH_REPORT) w]

# WORST PATH WITH BOTH CLOCK PATHS
set path [lindex [find_timing_paths -path_delay max -scenes $corner -to [get_pins $::env(PATH_TO)/D] -group_path_count 1] 0]
close $report
report_checks -path_delay max -scenes $corner -to [get_pins $::env(PATH_TO)/D] -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $::env(PATH_REPORT)
set report [open $::env(PATH_REPORT) a]

# THE CAPTURE REGISTER'S LEAF
# Every sink of the buffer that drives the capture register's clock pin, with its arrival, and the chain of
# tree cells from that buffer up to the clock root.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {abs($value) < 1e-6} { set value [expr {$value * 1e12}] }
    return $value
}
set clock_pin [get_pins $::env(PATH_TO)/CLK]
set leaf_net [get_nets -of_objects $clock_pin]
set driver [get_pins -of_objects $leaf_net -filter "direction == output"]
puts $report "\ncapture clock pin [get_full_name $clock_pin] at [format %.1f [arrival $clock_pin]] ps"
puts $report "leaf net [get_full_name $leaf_net], driver [get_full_name $driver]"
foreach sink [get_pins -of_objects $leaf_net -filter "direction == input"] {
    puts $report [format "  sink %-70s %7.1f ps" [get_full_name $sink] [arrival $sink]]
}
set pin $driver
while {[llength $pin]} {
    set inst [get_cells -of_objects $pin]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $input] != 1} {
        puts $report "  stops at [get_full_name $inst] ([get_property $inst ref_name])"
        break
    }
    set net [get_nets -of_objects $input]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    puts $report [format "  %-60s %-22s out %7.1f ps, %3d loads" [get_full_name $inst] [get_property $inst ref_name] [arrival $pin] $fanout]
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
}
close $report
puts "capture clock report in $::env(PATH_REPORT)"
