source flow/setup.tcl
read_corner_libraries
read_db $::env(ECO2_START)
set block [ord::get_db_block]
set reports $pnr_dir/reports

# CELLS BEFORE
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CONNECTIONS
# Spare inputs leave their group's tie net, spare outputs drive new nets, and the pins that read the old
# clear move to those nets. No cell is created, sized or moved. The spare cells and their tie nets are
# do-not-touch in the database, so each is opened for its edit and closed again.
set touched {}
set created 0
set moved 0
set file [open $::env(ECO2_PATCH)]
foreach line [split [read -nonewline $file] \n] {
    lassign $line name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $name/$pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr created
    }
    set old [$iterm getNet]
    if {$old eq $net} continue
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
    dict set touched $net_name 1
    incr moved
}
close $file
puts "$moved pins connected, $created nets created, [dict size $touched] nets touched"

# Nets left with a driver and no load, or a load and no driver, would be faults of the patch.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1} { error "net $name has $drivers drivers after the rewiring" }
    if {!$loads} { puts "net $name has no load left" }
}

# CELLS AFTER
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { error "cell $name was added" }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "cell $name changed its master, place or orientation"
    }
    incr count
}
if {$count != [dict size $cells_before]} { error "[expr {[dict size $cells_before] - $count}] cells were removed" }
puts "$count cells, each with its master, place and orientation of the start"

set file [open $reports/eco2_nets_rewired.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_stage 31_eco2_rewire
