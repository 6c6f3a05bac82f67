# INPUTS
foreach name {REPORT_LAYOUT REPORT_SPEF REPORT_CORNER REPORT_OUTPUT SDC SHIFT_SDC CLOCK_SCHEDULE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {REPORT_LAYOUT REPORT_SPEF SDC SHIFT_SDC CLOCK_SCHEDULE} {
    if {![file readable $::env($name)]} { error "missing input $::env($name) ($name)" }
}

source flow/setup.tcl

set layout $::env(REPORT_LAYOUT)
set spef $::env(REPORT_SPEF)
set corner $::env(REPORT_CORNER)
set output $::env(REPORT_OUTPUT)
if {$corner ni [list $setup_corner $hold_corner]} { error "unknown corner '$corner', neither $setup_corner nor $hold_corner" }

# DESIGN AND PARASITICS
read_corner_libraries [list $corner]
read_db $layout
read_mode_constraints
# set_propagated_clock acts on the current mode alone, so it is given in both. Left out in shift mode,
# tclk stays ideal and arrives at 0 ps.
foreach mode [list $shift_mode $main_mode] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_spef $spef

set main_scene $corner
set shift_scene [shift_scenes]
foreach scene [list $main_scene $shift_scene] {
    if {$scene ni [scene_names]} { error "no scene $scene, only [scene_names]" }
}
set clock_muxes {}
foreach port [list $north_clock_port $host_clock_port] {
    set cells [port_loads $port]
    if {[llength $cells] != 1} { error "$port feeds [llength $cells] cells, not one clock mux" }
    lappend clock_muxes [[lindex $cells 0] getName]
}
set core_mux [lindex $clock_muxes 0]

# MEASURES
# Worst path of the rising edge of a clock at a pin in one scene, or empty where that clock does not
# arrive or another arrives too. The timer's worst path of a vertex is taken over the scenes of both
# modes, which gives a core_clk pin its later tclk arrival, so the paths are filtered by the scene and
# clock named in their tags. The pin's clocks are those of the current mode.
proc worst_path {pin clock scene} {
    if {[lmap found [get_property $pin clocks] { get_name $found }] ne [list $clock]} { return "" }
    set worst ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> path_scene path_clock]} {
            error "cannot read the path tag '[$path tag]' at [get_full_name $pin]"
        }
        if {$path_scene ne $scene || $path_clock ne $clock} continue
        if {$worst eq "" || [$path arrival] > [$worst arrival]} { set worst $path }
    }
    $paths finish
    return $worst
}

proc arrival {pin clock scene} {
    set path [worst_path $pin $clock $scene]
    if {$path eq ""} { error "$clock does not arrive alone at [get_full_name $pin] in $scene" }
    expr {[$path arrival] * 1e12}
}

proc mean {values} {
    if {![llength $values]} { error "mean of no values" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc latest {values} { tcl::mathfunc::max {*}$values }
proc earliest {values} { tcl::mathfunc::min {*}$values }

proc instance_of {name} { regsub {/[^/]+$} $name {} }

# Register and macro clock pins that a clock port reaches through muxes, buffers and clock gates
proc clock_sinks {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $port is missing" }
    set sinks {}
    set front [list [$bterm getNet]]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
                if {[$master isBlock]} {
                    lappend sinks [get_pins "[$inst getName]/$pin"]
                    continue
                }
                if {$gate && $pin ne "CLK"} continue
                if {!$gate && [$master findMTerm CLK] ne "NULL"} {
                    if {$pin eq "CLK"} { lappend sinks [get_pins "[$inst getName]/$pin"] }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    if {![llength $sinks]} { error "$port reaches no clock pins" }
    return $sinks
}

# Cells on the worst path of a clock pin, from the port: stage, instance, master, arrivals at the
# input and the output
proc path_cells {pin clock scene} {
    set path [worst_path $pin $clock $scene]
    if {$path eq ""} { error "$clock does not arrive alone at [get_full_name $pin] in $scene" }
    set cells {}
    set input ""
    set gated 0
    foreach step [lreverse [$path pins]] {
        set name [get_full_name $step]
        set time [arrival $step $clock $scene]
        if {[$step is_top_level_port]} {
            lappend cells [list port $name "" "" $time]
            continue
        }
        if {[get_property $step direction] ne "output"} {
            set input $time
            continue
        }
        set inst [instance_of $name]
        switch -regexp -matchvar match -- $inst {
            {^port_buffer_}                 { set stage "port buffer" }
            {^clock_mux_relay_}             { set stage relay }
            {^clock_test_delay_}            { set stage "test delay" }
            {^clock_trunk_drop$}            { set stage "trunk drop" }
            {^clock_trunk_centre$}          { set stage "trunk centre" }
            {^clock_tap_}                   { set stage tap }
            {^clock_(\w+)_\d+_driver$}      { set stage "[lindex $match 1] driver" }
            {^clock_(\w+)_\d+_stage_\d+$}   { set stage "[lindex $match 1] stage" }
            default                         { set stage [expr {$gated ? "gated tree" : "tree"}] }
        }
        if {$inst in $::clock_muxes} { set stage mux }
        if {[$step port_name] eq "GCLK"} {
            set stage gate
            set gated 1
        }
        lappend cells [list $stage $inst [get_property [$step instance] ref_name] $input $time]
    }
    lappend cells [list sink [get_full_name $pin] [get_property [$pin instance] ref_name] $input ""]
    return $cells
}

proc path_lines {cells} {
    set width [tcl::mathfunc::max 10 {*}[lmap cell $cells { string length [lindex $cell 1] }]]
    set layout "    %-12s %-${width}s %-22s %7s %7s %7s %7s"
    set lines [list [format $layout stage cell master wire delay input output]]
    set previous ""
    foreach cell $cells {
        lassign $cell stage name master input time
        set wire [expr {$previous eq "" || $input eq "" ? "" : [format %.1f [expr {$input - $previous}]]}]
        set delay [expr {$input eq "" || $time eq "" ? "" : [format %.1f [expr {$time - $input}]]}]
        lappend lines [format $layout $stage $name $master $wire $delay \
            [expr {$input eq "" ? "" : [format %.1f $input]}] [expr {$time eq "" ? "" : [format %.1f $time]}]]
        set previous $time
    }
    return $lines
}

# SCHEDULE GROUPS
set schedule_groups {}
set table [open $::env(CLOCK_SCHEDULE)]
if {[gets $table] ne "group\tpins\toffset_ps\treason"} { error "$::env(CLOCK_SCHEDULE) lacks its heading" }
while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] group pattern offset
    if {![string is double -strict $offset]} { error "cannot read '$line' in $::env(CLOCK_SCHEDULE)" }
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "schedule group $group matches no pins with $pattern" }
    dict set schedule_groups $group [dict create offset $offset pins $pins]
}
close $table
set scheduled {}
dict for {group entry} $schedule_groups {
    foreach pin [dict get $entry pins] { dict set scheduled [get_full_name $pin] $group }
}

# CORE_CLK SINKS
# Each clock pin is kept with its arrival, tap and nearest clock gate, the buffers from the tap to the
# gate (depth) and those from the gate or tap to the pin (levels).
set_mode $main_mode
set core_sinks {}
foreach pin [clock_sinks $north_clock_port] {
    set name [get_full_name $pin]
    set path [worst_path $pin $north_clock_port $main_scene]
    if {$path eq ""} { error "$north_clock_port does not arrive alone at $name in $main_scene" }
    set tap ""
    set gate ""
    set levels 0
    set depth 0
    foreach step [$path pins] {
        if {[get_property $step direction] ne "output"} continue
        set inst [instance_of [get_full_name $step]]
        if {[string match clock_tap_* $inst] || [string match clock_trunk_macros* $inst]} {
            set tap $inst
            break
        }
        if {$gate eq "" && [$step port_name] eq "GCLK"} {
            set gate $inst
        } elseif {$gate eq ""} {
            incr levels
        } else {
            incr depth
        }
    }
    set kind [expr {[get_property [$pin instance] is_macro] ? "macro" : "register"}]
    set group [expr {[dict exists $scheduled $name] ? [dict get $scheduled $name] : ""}]
    dict set core_sinks $name [dict create pin $pin time [expr {[$path arrival] * 1e12}] tap $tap gate $gate \
        depth $depth levels $levels kind $kind group $group]
}

set nominal {}
set macro_sinks {}
dict for {name sink} $core_sinks {
    if {[dict get $sink group] ne ""} continue
    if {[dict get $sink kind] eq "macro"} { lappend macro_sinks $name; continue }
    dict set nominal $name $sink
}
if {[llength $macro_sinks]} { error "macro clock pins outside the schedule: [lrange $macro_sinks 0 4]" }
set nominal_times [lmap sink [dict values $nominal] { dict get $sink time }]
set nominal_mean [mean $nominal_times]

set lines {}
lappend lines "Clock arrivals of $layout" \
    "parasitics $spef, corner $corner, scenes $main_scene ($main_mode) and $shift_scene ($shift_mode)" \
    "late arrival of the rising edge at each clock pin, in ps, with propagated clocks" ""

# NOMINAL REGISTERS
lappend lines "NOMINAL REGISTERS ($north_clock_port, outside the schedule groups)" \
    [format "  %d registers, mean %.1f, earliest %.1f, latest %.1f, spread %.1f" [llength $nominal_times] \
        $nominal_mean [earliest $nominal_times] [latest $nominal_times] \
        [expr {[latest $nominal_times] - [earliest $nominal_times]}]] \
    [format "  %d clock pins in all, latest %.1f" [dict size $core_sinks] \
        [latest [lmap sink [dict values $core_sinks] { dict get $sink time }]]] ""

# TAPS
set taps [lsort -unique [lmap sink [dict values $core_sinks] { dict get $sink tap }]]
if {"" in $taps} {
    set loose [dict keys [dict filter $core_sinks script {name sink} { expr {[dict get $sink tap] eq ""} }]]
    error "[llength $loose] clock pins hang on no tap, such as [lrange $loose 0 2]"
}
set tap_ungated {}
set tap_gated {}
dict for {name sink} $nominal {
    if {[dict get $sink gate] eq ""} {
        dict lappend tap_ungated [dict get $sink tap] [dict get $sink time]
    } else {
        dict lappend tap_gated [dict get $sink tap] [dict get $sink time]
    }
}
lappend lines "TAPS (nominal registers)" \
    [format "  %-22s %7s | %9s %7s %7s | %9s %7s %7s" tap output ungated mean latest gated mean latest]
foreach tap $taps {
    set row [format "  %-22s %7.1f" $tap [arrival [get_pins $tap/Y] $north_clock_port $main_scene]]
    foreach by_tap [list $tap_ungated $tap_gated] {
        if {[dict exists $by_tap $tap]} {
            set times [dict get $by_tap $tap]
            append row [format " | %9d %7.1f %7.1f" [llength $times] [mean $times] [latest $times]]
        } else {
            append row [format " | %9d %7s %7s" 0 - -]
        }
    }
    lappend lines $row
}
lappend lines ""

# CLOCK GATES
# The lag of a gate is the mean of its registers less the mean of the ungated registers of its tap.
set gates {}
dict for {name sink} $nominal {
    set gate [dict get $sink gate]
    if {$gate eq ""} continue
    dict lappend gates $gate $name
}
set rows {}
foreach gate [dict keys $gates] {
    set members [dict get $gates $gate]
    set first [dict get $nominal [lindex $members 0]]
    set tap [dict get $first tap]
    set levels [lsort -unique -integer [lmap name $members { dict get $nominal $name levels }]]
    set times [lmap name $members { dict get $nominal $name time }]
    if {![dict exists $tap_ungated $tap]} { error "tap $tap of gate $gate has no ungated registers" }
    lappend rows [list $gate $tap [dict get $first depth] [arrival [get_pins $gate/CLK] $north_clock_port $main_scene] \
        [arrival [get_pins $gate/GCLK] $north_clock_port $main_scene] [llength $times] [mean $times] \
        [latest $times] [expr {[mean $times] - [mean [dict get $tap_ungated $tap]]}] [join $levels /]]
}
set width [tcl::mathfunc::max {*}[lmap row $rows { string length [lindex $row 0] }]]
set layout "  %-${width}s %-20s %5s %7s %7s %9s %7s %7s %6s %6s"
lappend lines "CLOCK GATES (nominal registers, latest first)" \
    [format $layout gate tap depth CLK GCLK registers mean latest lag levels]
foreach row [lsort -real -decreasing -index 7 $rows] {
    lassign $row gate tap depth clock_pin gated_pin count average last lag levels
    lappend lines [format $layout $gate $tap $depth [format %.1f $clock_pin] [format %.1f $gated_pin] $count \
        [format %.1f $average] [format %.1f $last] [format %+.1f $lag] $levels]
}
set ungated_times [concat {*}[dict values $tap_ungated]]
set gated_times [concat {*}[dict values $tap_gated]]
lappend lines \
    [format "  %d gates, gated registers %d, mean %.1f, latest %.1f" [dict size $gates] [llength $gated_times] \
        [mean $gated_times] [latest $gated_times]] \
    [format "  ungated registers %d, mean %.1f, latest %.1f" [llength $ungated_times] [mean $ungated_times] [latest $ungated_times]] \
    [format "  gated less ungated: mean %+.1f, latest %+.1f" [expr {[mean $gated_times] - [mean $ungated_times]}] \
        [expr {[latest $gated_times] - [latest $ungated_times]}]] \
    "  largest lags:"
foreach row [lrange [lsort -real -decreasing -index 8 $rows] 0 4] {
    lappend lines [format "    %s %+.1f (%d registers under %s, latest %.1f)" [lindex $row 0] [lindex $row 8] \
        [lindex $row 5] [lindex $row 1] [lindex $row 7]]
}
lappend lines ""

# SCHEDULE GROUPS
# A gated macro is measured at its own clock pin, behind its gate.
set layout "  %-13s %5s %7s %7s %7s %8s %8s %6s %6s %6s"
lappend lines "SCHEDULE GROUPS (offsets from the nominal mean)" \
    [format $layout group pins mean latest spread offset planned gated chains stages]
dict for {group entry} $schedule_groups {
    set times {}
    set gated 0
    set drivers {}
    set stages 0
    foreach pin [dict get $entry pins] {
        set name [get_full_name $pin]
        if {![dict exists $core_sinks $name]} { error "$name of group $group is on no $north_clock_port tree" }
        lappend times [dict get $core_sinks $name time]
        if {[dict get $core_sinks $name gate] ne ""} { incr gated }
        set chain [lsearch -all -inline -index 0 [path_cells $pin $north_clock_port $main_scene] "$group *"]
        lappend drivers {*}[lmap cell [lsearch -all -inline -index 0 $chain "$group driver"] { lindex $cell 1 }]
        set stages [expr {max($stages, [llength $chain] - 1)}]
    }
    lappend lines [format $layout $group [llength $times] [format %.1f [mean $times]] [format %.1f [latest $times]] \
        [format %.1f [expr {[latest $times] - [earliest $times]}]] [format %+.1f [expr {[mean $times] - $nominal_mean}]] \
        [format %+.1f [dict get $entry offset]] $gated [llength [lsort -unique $drivers]] $stages]
}
lappend lines ""

# LATEST CLOCK PINS
set ranked [lsort -real -decreasing -index 1 [lmap {name sink} $core_sinks { list $name [dict get $sink time] }]]
lappend lines "LATEST $north_clock_port CLOCK PINS"
foreach item [lrange $ranked 0 19] {
    lassign $item name time
    set group [dict get $core_sinks $name group]
    lappend lines [format "  %s %.1f%s" $name $time [expr {$group eq "" ? "" : " ($group)"}]]
    lappend lines {*}[path_lines [path_cells [dict get $core_sinks $name pin] $north_clock_port $main_scene]]
}
set core_latest [lindex $ranked 0 1]
set core_mux_time [arrival [get_pins $core_mux/Y] $north_clock_port $main_scene]
set core_mux_lines [path_lines [lrange [path_cells [get_pins $core_mux/Y] $north_clock_port $main_scene] 0 end-1]]
lappend lines ""

# TCLK IN SHIFT MODE
set_mode $shift_mode
set test_times {}
set test_nominal {}
foreach pin [clock_sinks $test_clock_port] {
    set name [get_full_name $pin]
    set time [arrival $pin $test_clock_port $shift_scene]
    dict set test_times $name $time
    if {![get_property [$pin instance] is_macro] && ![dict exists $scheduled $name]} { lappend test_nominal $time }
}
set test_ranked [lsort -real -decreasing -stride 2 -index 1 $test_times]
lassign [lrange $test_ranked 0 1] test_pin test_latest
set test_mux_time [arrival [get_pins $core_mux/Y] $test_clock_port $shift_scene]
lappend lines "$test_clock_port IN $shift_mode MODE ($shift_scene)" \
    [format "  %d clock pins, %d nominal registers, mean %.1f, latest %.1f" [dict size $test_times] \
        [llength $test_nominal] [mean $test_nominal] $test_latest] \
    "  $test_clock_port to the core mux $core_mux" \
    {*}[path_lines [lrange [path_cells [get_pins $core_mux/Y] $test_clock_port $shift_scene] 0 end-1]] \
    "  $north_clock_port to the core mux in $main_mode mode ($main_scene)" \
    {*}$core_mux_lines \
    [format "  latest %s pin %s %.1f" $test_clock_port $test_pin $test_latest] \
    {*}[path_lines [path_cells [get_pins $test_pin] $test_clock_port $shift_scene]] \
    [format "  %s latest less %s latest: %+.1f (at the core mux output %+.1f)" $test_clock_port $north_clock_port \
        [expr {$test_latest - $core_latest}] [expr {$test_mux_time - $core_mux_time}]]
if {[dict exists $core_sinks $test_pin]} {
    lappend lines [format "  the same pin on %s: %.1f" $north_clock_port [dict get $core_sinks $test_pin time]]
}
lappend lines ""
set_mode $main_mode

# HCLK
set host_times [lmap pin [clock_sinks $host_clock_port] { arrival $pin $host_clock_port $main_scene }]
lappend lines "$host_clock_port ($main_scene)" \
    [format "  %d registers, mean %.1f, earliest %.1f, latest %.1f" [llength $host_times] [mean $host_times] \
        [earliest $host_times] [latest $host_times]]

file mkdir [file dirname $output]
set report [open $output w]
puts $report [join $lines \n]
close $report
puts [format "clock report in %s: %s latest %.1f ps, %s latest %.1f ps at %s" $output $north_clock_port $core_latest \
    $test_clock_port $test_latest $corner]
