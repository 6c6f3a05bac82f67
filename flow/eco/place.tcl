source flow/setup.tcl
read_stage 21_eco_cones
set block [ord::get_db_block]
set reports $pnr_dir/reports

# FILL
# Fill gives way to the new cells. Its places are kept, and the finish puts it back where it still fits.
set file [open $reports/eco_fill.tsv w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
close $file
remove_fillers

# FIRST PLACES
# Each new cell starts at the mean place of the placed cells it shares a net with, leaving out wide nets
# such as resets (a COUNT bit, with 34 pins, still counts), and the cells that only meet other new cells
# follow in later rounds.
set wide_net 40
set unplaced [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]
puts "[llength $unplaced] new cells to place"
set round 0
while {[llength $unplaced] && $round < 20} {
    incr round
    set waiting {}
    set found {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > $wide_net} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced] || [dict exists $found $neighbour]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            foreach port [$net getBTerms] {
                foreach pin [$port getBPins] {
                    set box [$pin getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
        }
        if {[llength $xs]} {
            dict set found $inst [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
        } else {
            lappend waiting $inst
        }
    }
    dict for {inst place} $found {
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} { error "[llength $unplaced] new cells meet no placed cell, such as [[lindex $unplaced 0] getName]" }

# SPREAD ALONG THE PATHS
# A chain of new cells between two placed registers would otherwise keep the first places of its ends.
# Each new cell moves to the weighted mean of all the cells it meets, over a number of rounds, so the
# chain is laid out along the path. Old cells weigh more, so that a new gate in front of an old register
# stays beside it, and a net's pull is shared among its pins, so a wide select net does not herd its
# loads together.
set spread_rounds 30
set old_weight 4
set file [open $reports/eco_added.tsv]
set new_cells [lmap line [lrange [split [read -nonewline $file] \n] 1 end] { $block findInst [lindex [split $line \t] 0] }]
close $file
set new_set {}
foreach inst $new_cells { dict set new_set $inst 1 }
for {set round 0} {$round < $spread_rounds} {incr round} {
    set moves {}
    foreach inst $new_cells {
        set total 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
            set pins [llength [$net getITerms]]
            if {$pins > $wide_net || $pins < 2} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                lassign [$neighbour getLocation] x y
                set weight [expr {([dict exists $new_set $neighbour] ? 1.0 : $old_weight) / ($pins - 1)}]
                set total [expr {$total + $weight}]
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
            }
        }
        if {$total > 0} { lappend moves $inst [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}] }
    }
    foreach {inst x y} $moves { $inst setLocation $x $y }
}

# TAPS
# An old gate that gains new loads, and keeps old ones, drives the new loads through a buffer of its
# own, placed beside the gate, so the old paths through it see one small load more and nothing else.
# A register or buffer, which drives strongly, does so only where the new pins lie far away or are
# many, with the tap beside them.
set tap_reach [dbu 12.0]
set tap_loads 3
set tap_cell BUFx2_ASAP7_75t_R
set nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} { dict set nets $net 1 }
    }
}
set taps {}
foreach net [dict keys $nets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "" || [dict exists $new_set $source]} continue
    set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [dict exists $new_set [$iterm getInst]] ? $iterm : [continue]}
    }]
    lassign [$source getLocation] source_x source_y
    set reach 0
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {max($reach, abs($x - $source_x) + abs($y - $source_y))}]
        lappend xs $x
        lappend ys $y
    }
    set old_loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && ![dict exists $new_set [$iterm getInst]] ? $iterm : [continue]}
    }]
    if {![llength $old_loads] && ![llength [$net getBTerms]]} continue
    set gate [expr {![regexp {^(DFF|SDF|BUF|HB)} [[$source getMaster] getName]] && ![[$source getMaster] isBlock]}]
    if {!$gate && $reach <= $tap_reach && [llength $loads] < $tap_loads} continue
    set name eco1_tap_[llength $taps]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] $name]
    set tapped [odb::dbNet_create $block ${name}_out]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tapped
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tapped
    }
    if {$gate} {
        $tap setLocation $source_x $source_y
    } else {
        $tap setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    }
    $tap setPlacementStatus PLACED
    lappend taps $tap
}
puts "[llength $taps] taps on old nets"
set file [open $reports/eco_added_taps.tsv w]
puts $file "instance\tcell"
foreach tap $taps { puts $file "[$tap getName]\t[[$tap getMaster] getName]" }
close $file

# LEGALIZATION
# Only the new cells move: every other cell is locked for the legalizer and released after it.
foreach tap $taps { dict set new_set $tap 1 }
set old {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set $inst]} {
        $inst setPlacementStatus LOCKED
        lappend old $inst
    }
}
detailed_placement
foreach inst $old { $inst setPlacementStatus PLACED }
check_placement

connect_supplies
write_stage 22_eco_place
