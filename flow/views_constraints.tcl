source flow/setup.tcl

set corner $::env(VIEW_CORNER)
set constraints $::env(VIEW_SDC)
set output $::env(VIEW_SDC_OUTPUT)

# LIBRARIES, LAYOUT AND PARASITICS
# The parasitics come before the constraints, as in sign-off, because the port budgets take their
# reference register from the clock arrivals that the constraints see when they are read.
read_corner_libraries [list $corner]
read_db $pnr_dir/final/defrag.odb
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance { set_layer_rc -layer $layer -resistance $resistance }
read_spef $pnr_dir/final/defrag.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set written [file join [file dirname $output] [file rootname [file tail $output]].written.sdc]
write_sdc -digits 6 $written

# REFERENCE ARRIVALS
# Early and late arrival of the rising clock edge at a reference pin, in ps.
proc reference_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at the reference pin $pin"
    }
    list $early $late
}

# The timer takes back the pessimism of the clock path that an output's launching register shares with its
# reference register, a credit that a plain output delay can't carry, and gives inputs none. The smallest
# credit over the registers that reach the port is folded into its delay, so the plain delay is never the
# looser one.
proc output_credit {port side} {
    set credit ""
    foreach start [get_fanin -to [get_ports $port] -startpoints_only] {
        foreach end [find_timing_paths -from $start -to [get_ports $port] -path_delay $side] {
            set value [expr {abs([$end crpr]) * 1e12}]
            if {$credit eq "" || $value < $credit} { set credit $value }
        }
    }
    if {$credit eq ""} { return 0.0 }
    return $credit
}

# PORT DELAYS IN NUMBERS
# An input counts from the late reference arrival for -max and the early one for -min. An output is
# required by the early arrival for -max and the late one for -min, less the credit above.
set file [open $written]
set text [read $file]
close $file

# Commands that run on over several lines are taken whole, and written back as they came.
set commands {}
set command ""
foreach line [split $text \n] {
    append command $line
    if {[string index $line end] eq "\\"} {
        append command \n
        continue
    }
    lappend commands $command
    set command ""
}

set lines {}
set references {}
set credits {}
foreach command $commands {
    if {[regexp {^# (generated-by|libraries):} $command]} continue
    set line [string map [list "\\\n" " "] $command]
    if {![regexp {^set_(input|output)_delay (\S+) .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction delay pin]} {
        lappend lines $command
        continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] || [regexp { -clock_fall( |$)} $line]} {
        error "a port delay with a reference pin and no rising clock edge: $line"
    }
    if {![regexp { -(min|max)( |$)} $line -> side]} { error "a port delay with a reference pin for both sides: $line" }
    if {![dict exists $references $pin]} { dict set references $pin [list $clock {*}[reference_arrival $pin $clock]] }
    lassign [dict get $references $pin] clock early late
    set options {}
    foreach option {-rise -fall -max -min -add_delay} {
        if {[regexp " ${option}( |\$)" $line]} { lappend options $option }
    }
    foreach port [regexp -all -inline {\[get_ports \{[^\}]+\}\]} $line] {
        regexp {\{([^\}]+)\}} $port -> name
        if {$direction eq "input"} {
            set value [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
            set credit [output_credit $name $side]
            dict set credits $name,$side $credit
            set value [expr {$side eq "max" ? $delay - $early - $credit : $delay - $late + $credit}]
        }
        lappend lines [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s %s" $direction $value $clock [join $options] $port]
    }
}

# PLAIN CONSTRAINTS
set file [open $output w]
puts $file "# Written by flow/views_constraints.tcl from $constraints at $corner, with the port delays counted from the clock ports"
puts $file "# Reference registers of the port delays, rising edge in ps, early and late:"
dict for {pin reference} $references {
    lassign $reference clock early late
    puts $file [format "#   %-9s %10.4f %10.4f  %s" $clock $early $late $pin]
}
if {[dict size $credits]} {
    set values [dict values $credits]
    puts $file [format "# Output delays hold a shared clock path credit of %.4f to %.4f ps." \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $file [join $lines \n]
close $file
file delete $written
