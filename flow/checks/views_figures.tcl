# PORT GROUPS
# Inputs are timed from the port, outputs to it.
set port_groups [list \
    dm_inputs   from {dm_valid[*] dm_slot[*] dm_mfp[*] dm_data[*]} \
    fab_outputs to   {fab_valid[*] fab_slot[*] fab_mfp[*] fab_data[*]} \
    ahb_inputs  from {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]} \
    ahb_outputs to   {hrdata[*] hreadyout hresp irq} \
    scan_inputs from {scan_in[*]} \
    scan_output to   {scan_out[*]} \
]

proc group_names {} { lmap {group direction patterns} $::port_groups { set group } }

# Worst slack in ps of the paths from or to the given ports; empty where none is timed.
proc port_slack {direction ports side} {
    set worst ""
    foreach end [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Worst setup and hold slack of the design, of each group and of each of its ports, by group or port
# name and side.
proc port_figures {corner} {
    set figures [dict create]
    foreach side {max min} {
        dict set figures all,$side [worst_slack $side $corner]
    }
    foreach {group direction patterns} $::port_groups {
        set ports [get_ports -quiet $patterns]
        foreach side {max min} {
            dict set figures $group,$side [port_slack $direction $ports $side]
            foreach port $ports {
                dict set figures [get_full_name $port],$side [port_slack $direction $port $side]
            }
        }
    }
    return $figures
}

proc write_figures {figures path} {
    set file [open $path w]
    dict for {key slack} $figures { puts $file "$key\t$slack" }
    close $file
}

proc read_figures {path} {
    set file [open $path]
    set figures [dict create]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] key slack
        dict set figures $key $slack
    }
    close $file
    return $figures
}

# Ports of a group, by name.
proc group_ports {group} {
    foreach {name direction patterns} $::port_groups {
        if {$name eq $group} { return [lmap port [get_ports -quiet $patterns] { get_full_name $port }] }
    }
    error "no port group $group"
}

proc side_name {side} { expr {$side eq "max" ? "setup" : "hold"} }
proc figure {value} {
    if {$value eq "" || $value eq "inf"} { return - }
    string map {-0.00 0.00} [format %.2f $value]
}

# Difference in ps of a figure from its reference; inf where only one of the two is timed.
proc difference {reference figure} {
    if {$reference eq "" && $figure eq ""} { return 0.0 }
    if {$reference eq "" || $figure eq ""} { return inf }
    expr {$figure - $reference}
}
