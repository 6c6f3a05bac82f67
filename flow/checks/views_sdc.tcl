source flow/setup.tcl
source flow/checks/views_figures.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set constraints $::env(CHECK_SDC)
set tolerance 1.0                     ;# ps

# LAYOUT, PARASITICS AND CONSTRAINTS
read_corner_libraries [list $corner]
read_db $pnr_dir/final/defrag.odb
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance { set_layer_rc -layer $layer -resistance $resistance }
read_spef $pnr_dir/final/defrag.spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# FIGURES
set figures [port_figures $corner]
write_figures $figures $::env(CHECK_FIGURES)
if {![info exists ::env(CHECK_REFERENCE)]} {
    puts "figures of $constraints at $corner written to $::env(CHECK_FIGURES)"
    exit 0
}

# WHOLE DESIGN AND PORT GROUPS
# The plain constraints must not depend on the sign-off command's port budget procedure.
if {[info commands at_mean_arrival] ne ""} { error "$constraints sources the port budget helper" }
set reference [read_figures $::env(CHECK_REFERENCE)]

set failures 0
puts [format "%-5s %-3s %-20s %10s %10s %8s" $mode $corner "" original plain diff]
# An output group may come out tighter, for the reason given for its ports below.
foreach group [concat all [group_names]] {
    set output [string match *output* $group]
    foreach side {max min} {
        set original [dict get $reference $group,$side]
        set plain [dict get $figures $group,$side]
        set diff [difference $original $plain]
        set verdict ok
        if {$diff eq "inf" || $diff > $tolerance || (!$output && $diff < -$tolerance)} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-5s %-3s %-20s %10s %10s %8s %s" $mode $corner "$group [side_name $side]" \
            [figure $original] [figure $plain] [figure $diff] $verdict]
    }
}

# PORTS
# Each port is held to the tolerance, but an output may come out tighter than in the original: its delay
# takes the smallest shared clock credit of the registers that reach it, and the original gives each
# register its own.
set compared 0
set looser {0.0 ""}
set tighter {0.0 ""}
set faults {}
foreach group [group_names] {
    set output [string match *output* $group]
    foreach port [group_ports $group] {
        foreach side {max min} {
            set original [dict get $reference $port,$side]
            set diff [difference $original [dict get $figures $port,$side]]
            if {$original eq "" && $diff == 0} continue
            incr compared
            if {$diff eq "inf" || $diff > $tolerance || (!$output && $diff < -$tolerance)} {
                lappend faults [format "%s %s: original %s, plain %s, diff %s ps" $port [side_name $side] \
                    [figure $original] [figure [dict get $figures $port,$side]] [figure $diff]]
                continue
            }
            if {$diff > [lindex $looser 0]} { set looser [list $diff "$port [side_name $side]"] }
            if {$diff < [lindex $tighter 0]} { set tighter [list $diff "$port [side_name $side]"] }
        }
    }
}
proc spread {value where} {
    if {abs($value) < 0.005} { return "0.00 ps" }
    format "%.2f ps (%s)" [expr {abs($value)}] $where
}
puts [format "%-5s %-3s ports: %d slacks, looser by up to %s, tighter by up to %s" $mode $corner \
    $compared [spread {*}$looser] [spread {*}$tighter]]
foreach fault [lrange $faults 0 9] { puts "FAIL port $fault" }
if {[llength $faults]} { incr failures }

if {$failures} {
    puts "VIEWS SDC FAIL $mode $corner"
    exit 1
}
puts "VIEWS SDC PASS $mode $corner"
