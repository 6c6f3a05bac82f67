# INPUTS
foreach name {CORRELATION_LAYOUT CORRELATION_SPEF CORRELATION_OUTPUT PNR_DIR SDC SHIFT_SDC CLOCK_SCHEDULE CORE_PERIOD FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {CORRELATION_LAYOUT CORRELATION_SPEF SDC SHIFT_SDC CLOCK_SCHEDULE} {
    if {![file readable $::env($name)]} { error "missing input $::env($name) ($name)" }
}

source flow/setup.tcl

set layout $::env(CORRELATION_LAYOUT)
set sources {placement global_route extraction signoff}
proc spef_file {source} {
    if {$source eq "signoff"} { return $::env(CORRELATION_SPEF) }
    return $::pnr_dir/correlation_$source.spef
}

# Nets and clock pins below a net, through muxes, buffers, inverters and clock gates
proc clock_tree {net} {
    set nets {}
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $nets $net]} continue
            dict set nets $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
                if {[$master isBlock]} { lappend sinks $iterm; continue }
                if {$gate && $pin ne "CLK"} continue
                if {!$gate && [$master findMTerm CLK] ne "NULL"} {
                    if {$pin eq "CLK"} { lappend sinks $iterm }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    list [dict keys $nets] $sinks
}

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "port $port is missing" }
    $bterm getNet
}

# FIGURES OF ONE MODE
# Each mode is timed in a session of its own, as the target script does, since the worst arrival at a
# pin is taken over all modes of a session. The layout session below runs this script once per mode.
if {[info exists ::env(CORRELATION_MODE)]} {
    set mode $::env(CORRELATION_MODE)
    if {$mode eq $shift_mode} {
        set ::env(SDC) $::env(SHIFT_SDC)
        set clock_ports [list $test_clock_port]
    } elseif {$mode eq $main_mode} {
        set clock_ports [list $north_clock_port $host_clock_port]
    } else {
        error "unknown mode '$mode', neither $main_mode nor $shift_mode"
    }
    read_libraries
    read_db $layout
    read_constraints
    set_propagated_clock [all_clocks]

    # Late arrival of the rising edge in ps, where this clock arrives alone, as the target script measures
    proc arrival {pin clock} {
        if {[lmap found [get_property $pin clocks] { get_name $found }] ne [list $clock]} { return "" }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} { return "" }
        expr {[$path arrival] * 1e12}
    }

    # Schedule groups
    set scheduled {}
    set table [open $::env(CLOCK_SCHEDULE)]
    if {[gets $table] ne "group\tpins\toffset_ps\treason"} { error "$::env(CLOCK_SCHEDULE) lacks its heading" }
    while {[gets $table line] >= 0} {
        if {[string trim $line] eq ""} continue
        set pins [get_pins -quiet [lindex [split $line \t] 1]]
        if {![llength $pins]} { error "no pins match '$line' in $::env(CLOCK_SCHEDULE)" }
        foreach pin $pins { dict set scheduled [get_full_name $pin] 1 }
    }
    close $table

    # Clock pins
    set clock_pins {}
    foreach port $clock_ports {
        set pins {}
        foreach iterm [lindex [clock_tree [port_net $port]] 1] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set nominal [expr {![[[$iterm getInst] getMaster] isBlock] && ![dict exists $scheduled [get_full_name $pin]]}]
            lappend pins [list $pin $nominal]
        }
        dict set clock_pins $port $pins
    }

    # Sign-off's SPEF is read first, into a session without parasitics, as the target script reads it.
    # A later file leaves the nets that it lacks as they were, which touches no clock net here.
    set figures [open $pnr_dir/correlation_$mode.txt w]
    foreach source [lreverse $sources] {
        read_spef [spef_file $source]
        dict for {port pins} $clock_pins {
            set times {}
            set nominal {}
            foreach item $pins {
                lassign $item pin is_nominal
                set time [arrival $pin $port]
                if {$time eq ""} { error "$port does not arrive alone at [get_full_name $pin] with the $source parasitics" }
                lappend times $time
                if {$is_nominal} { lappend nominal $time }
            }
            puts $figures [format "%s\t%s_latest\t%.1f" $source $port [tcl::mathfunc::max {*}$times]]
            if {$port eq $north_clock_port} {
                puts $figures [format "%s\t%s_nominal_mean\t%.1f" $source $port [mean $nominal]]
            }
        }
    }
    close $figures
    exit
}

# LAYOUT
read_libraries
read_db $layout
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# NET CLASSES
# Net at the one input of a buffer or inverter, or empty for other cells
proc buffer_input {inst} {
    set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : ""}
}

set core_mux [port_loads $north_clock_port]
set host_mux [port_loads $host_clock_port]
foreach mux [list $core_mux $host_mux] {
    if {[llength $mux] != 1} { error "a clock port feeds [llength $mux] cells, not one clock mux" }
}
proc mux_output {mux} {
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}
set classes [dict create \
    core_clk [lindex [clock_tree [mux_output $core_mux]] 0] \
    hclk [lindex [clock_tree [mux_output $host_mux]] 0]]

# From the core mux back through buffers to the tclk port
set test_clock_net [port_net $test_clock_port]
set path {}
foreach iterm [$core_mux getITerms] {
    if {![$iterm isInputSignal]} continue
    set nets [list [$iterm getNet]]
    while {[lindex $nets end] ne $test_clock_net} {
        set driver ""
        foreach other [[lindex $nets end] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [buffer_input $driver] in {"" NULL}} break
        lappend nets [buffer_input $driver]
    }
    if {[lindex $nets end] eq $test_clock_net} { lappend path {*}$nets }
}
dict set classes tclk_path [lsort -unique $path]

# From the scan_en port through buffers and inverters
set nets [list [port_net $scan_enable_port]]
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [buffer_input $inst] eq ""} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $nets} { lappend nets [$out getNet] }
        }
    }
}
dict set classes scan_en $nets

set taken {}
dict for {class nets} $classes {
    if {![llength $nets]} { error "no nets in the class $class" }
    foreach net $nets {
        if {[dict exists $taken $net]} { error "[$net getName] is in both [dict get $taken $net] and $class" }
        dict set taken $net $class
    }
}
set signal {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $taken $net]} { lappend signal $net }
}
dict set classes signal $signal

set list [open $pnr_dir/correlation_classes.txt w]
dict for {class nets} $classes {
    foreach net $nets { puts $list "$class\t[$net getName]" }
    puts "$class: [llength $nets] nets"
}
close $list

# FLOW'S EXTRACTION
extract_parasitics -ext_model_file [extraction_rules] -for_timing
write_spef [spef_file extraction]

# GLOBAL ROUTE
# The router leaves routed nets alone, so the session's copy of the layout loses its wires first. The
# routes are timed on placed wires, as in the flow.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_routing_layers -signal $signal_layers -clock $trunk_layers
global_route
estimate_parasitics -global_routing -spef_file [spef_file global_route]

# PLACEMENT ESTIMATE
# The estimate leaves out the nets that case analysis holds constant, the scan_en tree and the tclk
# path among them, so the test ports are freed for it. The other nets come out the same.
unset_case_analysis [get_ports [list $test_mode_port $scan_enable_port $test_clock_port]]
estimate_parasitics -placement -spef_file [spef_file placement]

# CLOCK FIGURES
foreach mode [list $main_mode $shift_mode] {
    set ::env(CORRELATION_MODE) $mode
    exec [info nameofexecutable] -threads [thread_count] -no_splash -exit [info script] >@ stdout 2>@ stderr
}
unset ::env(CORRELATION_MODE)

# TABLE
set arguments [list --layout $layout --corner $setup_corner --classes $pnr_dir/correlation_classes.txt --output $::env(CORRELATION_OUTPUT)]
foreach source $sources { lappend arguments --spef $source=[spef_file $source] }
foreach mode [list $main_mode $shift_mode] { lappend arguments --figures $pnr_dir/correlation_$mode.txt }
exec python3 flow/correlation.py {*}$arguments >@ stdout 2>@ stderr
