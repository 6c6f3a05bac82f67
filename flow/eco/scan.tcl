source flow/setup.tcl
read_stage 22_eco_place
set block [ord::get_db_block]
set reports $pnr_dir/reports

proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# CHAIN LIST OF RELEASE 1.0
set chains {}
set clocks {}
set file [open $::env(ECO_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name clock
    dict lappend chains $chain $name
    dict set clocks $chain $clock
}
close $file
set place {}
dict for {chain members} $chains {
    set index 0
    foreach name $members {
        dict set place $name [list $chain $index]
        incr index
    }
}

# CLOCK AND SCAN ENABLE
# A new flop takes the clock leaf and scan enable net of the nearest register that shares its clock in
# the new netlist, so it joins the tree as one more sink of an existing leaf. Leaves of the skew schedule
# are held and take no new sinks, and a register that ends its chain is passed over.
set touched {}
set partners {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "clock"} continue
    set flop [$block findInst [db_name [lindex $line 1]]]
    if {$flop eq "NULL"} { error "no new register [lindex $line 1]" }
    set nearest NULL
    foreach name [lrange $line 2 end] {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL" || ![dict exists $place [$inst getName]]} continue
        lassign [dict get $place [$inst getName]] chain index
        if {$index + 1 == [llength [dict get $chains $chain]]} continue
        if {[[[$inst findITerm CLK] getNet] isDoNotTouch]} continue
        if {$nearest eq "NULL" || [distance $flop $inst] < [distance $flop $nearest]} { set nearest $inst }
    }
    if {$nearest eq "NULL"} { error "no register on a chain shares the clock of [$flop getName]" }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    dict set partners $flop $nearest
}
close $file

# CHAINS
# A new flop is put into the chain of its partner, right behind it. It takes over the scan input net of
# the partner's successor, with any buffers on it, and drives that successor itself, so the chain stays
# on one clock.
dict for {flop partner} $partners {
    lassign [dict get $place [$partner getName]] chain index
    set members [dict get $chains $chain]
    set flop_net [[$flop findITerm QN] getNet]
    if {$flop_net eq "NULL"} {
        set flop_net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $flop_net
    }
    set successor [[$block findInst [lindex $members [expr {$index + 1}]]] findITerm SI]
    set scan_net [$successor getNet]
    $successor disconnect
    $successor connect $flop_net
    [$flop findITerm SI] connect $scan_net
    dict set touched [$scan_net getName] 1
    dict set touched [$flop_net getName] 1
    dict set chains $chain [linsert $members [expr {$index + 1}] [$flop getName]]
    set place {}
    dict for {number names} $chains {
        set position 0
        foreach name $names {
            dict set place $name [list $number $position]
            incr position
        }
    }
    puts "[$flop getName] joins chain $chain behind [$partner getName]"
}

set file [open $pnr_dir/scan_chains.tsv w]
puts $file "chain\tposition\tinstance\tclock"
dict for {chain members} $chains {
    set position 0
    foreach name $members {
        puts $file "$chain\t$position\t$name\t[dict get $clocks $chain]"
        incr position
    }
}
close $file

set file [open $reports/eco_nets_scan.txt w]
puts $file [join [dict keys $touched] \n]
close $file

write_stage 23_eco_scan
