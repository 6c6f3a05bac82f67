source flow/setup.tcl
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $pnr_dir/reports

# Netlist names keep their brackets plain, the database escapes them.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

# Nets whose pins change are listed for the routing stage.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on [$inst getName]" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# New nets are made once, and the other kinds are found where the patch says they are.
proc patch_net {reference} {
    global new_nets
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $new_nets $name]} { dict set new_nets $name [odb::dbNet_create $block $name] }
            return [dict get $new_nets $name]
        }
        net {
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} { error "no net $name in the database" }
            return $net
        }
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL"} { error "no port $name" }
            set net [$port getNet]
            if {$net eq "NULL"} { error "port $name has no net" }
            # New logic on an input joins it behind the port's own buffer.
            set loads [$net getITerms]
            if {[$port getIoType] eq "INPUT" && [llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} { set net [[$buffer findITerm Y] getNet] }
            }
            return $net
        }
        pin { return [pin_net [find_inst $name] $pin] }
    }
    error "unknown reference $reference"
}

set lines {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
    if {$line ne ""} { lappend lines $line }
}
close $file

# OUTPUT PORTS
# A port whose function changed keeps its port and hold buffers, and the new logic drives the first of
# them in place of the old logic.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set new_nets {}
foreach line $lines {
    if {[lindex $line 0] ne "output"} continue
    lassign $line - port kind name
    if {$kind ne "new"} { error "port $port would be driven by an existing net" }
    set net [patch_net [list port $port]]
    while {[set iterm [driver $net]] ne "NULL"} {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [llength [$net getITerms]] > 2} break
        set net [[$inst findITerm A] getNet]
    }
    if {$iterm ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    dict set new_nets $name $net
}

# NEW CELLS
# New registers keep their names and become scan flops of the same strength. Every other cell is named
# with the patch's prefix.
set added {}
foreach line $lines {
    if {[lindex $line 0] ne "cell"} continue
    lassign $line - name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set twin [scan_twin $master]
    if {$twin ne ""} { set master $twin }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} { error "cannot create $name" }
    dict set added $name $inst
}
foreach line $lines {
    if {[lindex $line 0] ne "pin"} continue
    set reference [lrange $line 3 end]
    set iterm [[dict get $added [lindex $line 1]] findITerm [lindex $line 2]]
    if {$iterm eq "NULL"} { error "no pin [lindex $line 2] on [lindex $line 1]" }
    $iterm connect [patch_net $reference]
    touch [$iterm getNet]
}

# CHANGED ENDPOINTS
foreach line $lines {
    if {[lindex $line 0] ne "connect"} continue
    lassign $line - name pin
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [lrange $line 3 end]]
    touch [$iterm getNet]
}
puts "[dict size $added] cells added, [llength [lsearch -all -index 0 $lines connect]] register and macro pins and\
    [llength [lsearch -all -index 0 $lines output]] ports given new logic"

# SWEEP
# Logic whose outputs reach no pin and no port is removed, round by round, since each removal can leave
# the cells ahead of it dead too. Registers, macros, clock gates and cells without outputs stay.
proc dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

set swept {}
set round 0
while 1 {
    set victims [lmap inst [$block getInsts] { if {[dead $inst]} { set inst } else continue }]
    if {![llength $victims]} break
    incr round
    foreach inst $victims {
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        foreach net $nets { touch $net }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
                odb::dbNet_destroy $net
            }
        }
    }
}
puts "[llength $swept] dead cells swept in $round rounds"

set file [open $reports/eco_swept.tsv w]
puts $file "instance\tcell"
foreach item $swept { puts $file [join $item \t] }
close $file
set file [open $reports/eco_added.tsv w]
puts $file "instance\tcell"
dict for {name inst} $added { puts $file "[$inst getName]\t[[$inst getMaster] getName]" }
close $file

set file [open $reports/eco_nets_cones.txt w]
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file

connect_supplies
write_stage 21_eco_cones
