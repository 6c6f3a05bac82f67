source flow/setup.tcl
read_stage 23_eco_scan
set block [ord::get_db_block]
set reports $pnr_dir/reports

# SPARE GROUPS
# Groups stand among the control units in proportion to their logic, each at the middle of its share of
# the unit along the block. Every input of a group is tied low by the group's own tie cell, and its
# outputs stay open, so a later change can use the group in the metal layers alone.
set spare_units {
    u_move_ctrl 6
    u_pointer 2
    u_host 2
    u_core_regs 1
    u_core_port 1
}
set spare_group {
    nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 inv INVx2 inv INVx2 buf BUFx2
    aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 nand3 NAND3x1 flop DFFHQNx1 flop DFFHQNx1
}
set spare_tie TIELOx1
set spare_flavour ASAP7_75t_R

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_$::spare_flavour]
    if {$master eq "NULL"} { error "no cell ${name}_$::spare_flavour" }
    return $master
}

set added {}
set touched {}
dict for {unit count} $spare_units {
    set places {}
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]]} { lappend places [$inst getLocation] }
    }
    if {![llength $places]} { error "no cells of $unit" }
    set places [lsort -integer -index 0 $places]
    set unit_name [string range $unit 2 end]
    for {set group 0} {$group < $count} {incr group} {
        set share [lrange $places [expr {$group * [llength $places] / $count}] [expr {($group + 1) * [llength $places] / $count - 1}]]
        set x [lindex [lsort -integer [lmap place $share { lindex $place 0 }]] [expr {[llength $share] / 2}]]
        set y [lindex [lsort -integer [lmap place $share { lindex $place 1 }]] [expr {[llength $share] / 2}]]

        set prefix spare_${unit_name}_$group
        set tie [odb::dbInst_create $block [spare_master $spare_tie] ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $low
        dict set touched [$low getName] 1
        set cells [list $tie]
        set index 0
        foreach {kind master} $spare_group {
            set inst [odb::dbInst_create $block [spare_master $master] ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
            lappend cells $inst
            incr index
        }
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend added $inst
        }
    }
}

# LEGALIZATION
set spare {}
foreach inst $added { dict set spare $inst 1 }
set old {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spare $inst]} {
        $inst setPlacementStatus LOCKED
        lappend old $inst
    }
}
detailed_placement
foreach inst $old { $inst setPlacementStatus PLACED }
check_placement

set area 0.0
set file [open $reports/eco_spares.tsv w]
puts $file "instance\tcell\tx_um\ty_um"
foreach inst $added {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lassign [$inst getLocation] x y
    puts $file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [$master getName] [um $x] [um $y]]
}
close $file
puts [format "%d spare cells in %d groups, %.2f um2" [llength $added] [tcl::mathop::+ {*}[dict values $spare_units]] $area]

set file [open $reports/eco_nets_spares.txt w]
puts $file [join [dict keys $touched] \n]
close $file

connect_supplies
write_stage 24_eco_spares
