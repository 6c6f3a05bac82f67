source flow/setup.tcl
source flow/scan/clock_domains.tcl

set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set failures 0
proc verdict {name faults {figure ""}} {
    if {[llength $faults]} {
        incr ::failures
        puts "FAIL $name $figure"
        foreach fault [lrange $faults 0 19] { puts "     $fault" }
        if {[llength $faults] > 20} { puts "     and [expr {[llength $faults] - 20}] more" }
    } else {
        puts "pass $name $figure"
    }
}

proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc overlaps {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}
}

# OUTLINE AND UTILIZATION
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio ? [list "die is $ratio to 1"] : {}}] \
    [format "(die %.2f x %.2f um, core %.2f x %.2f um)" [um [$die dx]] [um [$die dy]] $core_width $core_height]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target [expr {100 * $start_utilization}]
set faults {}
if {$utilization < $target - $utilization_below || $utilization > $target + $utilization_above} {
    lappend faults [format "utilization %.2f%% lies outside %.1f%% to %.1f%%" $utilization \
        [expr {$target - $utilization_below}] [expr {$target + $utilization_above}]]
}
verdict utilization $faults [format "(%.2f%%)" $utilization]

# MACROS
set buffers {}
set maps {}
set faults {}
foreach inst [macros] {
    if {[regexp $buffer_pattern [$inst getName] -> lane half]} {
        dict set buffers $inst "L$lane$half"
    } elseif {[regexp $map_pattern [$inst getName] -> lane kind]} {
        dict set maps $inst "L$lane$kind"
    } else {
        lappend faults "[$inst getName] is neither buffer nor map"
    }
}
if {[dict size $buffers] != 2 * $lanes || [dict size $maps] != 2 * $lanes} {
    lappend faults "[dict size $buffers] buffers and [dict size $maps] maps found, [expr {2 * $lanes}] of each expected"
}
verdict macro_count $faults

set faults {}
foreach inst [macros] {
    if {[$inst getOrient] ni $allowed_orientations} { lappend faults "[$inst getName] is turned [$inst getOrient]" }
}
verdict macro_orientation $faults

# Every macro stands at the north core edge, or under another macro with no room for rows between.
set faults {}
foreach inst [macros] {
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} continue
    set stacked 0
    foreach other [macros] {
        set above [$other getBBox]
        if {$other ne $inst && [$above yMin] >= [$box yMax] && [$above yMin] - [$box yMax] < [dbu $min_channel] \
                && [$above xMin] < [$box xMax] && [$box xMin] < [$above xMax]} { set stacked 1 }
    }
    if {!$stacked} { lappend faults [format "%s ends %.3f um below the north core edge" [$inst getName] [um [expr {[$core yMax] - [$box yMax]}]]] }
}
verdict macros_flush_north $faults

# Low halves west in lane order, the maps, high halves east in reverse.
set order {}
foreach inst [concat [dict keys $buffers] [dict keys $maps]] {
    set role [expr {[dict exists $buffers $inst] ? [dict get $buffers $inst] : "maps"}]
    lappend order [list [[$inst getBBox] xMin] $role]
}
set seen {}
foreach item [lsort -integer -index 0 $order] {
    if {[lindex $item 1] ne [lindex $seen end]} { lappend seen [lindex $item 1] }
}
set expected {}
for {set lane 0} {$lane < $lanes} {incr lane} { lappend expected "L${lane}lo" }
lappend expected maps
for {set lane [expr {$lanes - 1}]} {$lane >= 0} {incr lane -1} { lappend expected "L${lane}hi" }
verdict lane_order [expr {$seen ne $expected ? [list "west to east: $seen"] : {}}]

# The pin edge of each macro faces a channel at least as wide as a tapped row.
set faults {}
foreach inst [macros] {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set free [expr {$pins_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    foreach other [macros] {
        set obox [$other getBBox]
        if {$other eq $inst || [$obox yMin] >= [$box yMax] || [$box yMin] >= [$obox yMax]} continue
        if {$pins_east && [$obox xMin] >= [$box xMax]} { set free [expr {min($free, [$obox xMin] - [$box xMax])}] }
        if {!$pins_east && [$obox xMax] <= [$box xMin]} { set free [expr {min($free, [$box xMin] - [$obox xMax])}] }
    }
    if {[um $free] < $min_channel} { lappend faults [format "%s faces %.2f um" [$inst getName] [um $free]] }
}
verdict pin_channels $faults

# KEEP-OUTS
set faults {}
set keepouts {}
foreach inst [macros] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} { lappend faults "[$inst getName] has no halo"; continue }
    if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < [dbu $macro_halo]} {
        lappend faults "[$inst getName] has a halo under $macro_halo um"
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
verdict halos $faults

set faults {}
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [corners [$row getBBox]] $keepout]} { lappend faults "row [$row getName] enters a halo"; break }
    }
}
verdict rows_clear_of_halos $faults

set blockages [lmap blockage [$block getBlockages] { corners [$blockage getBBox] }]
set faults {}
foreach a [macros] {
    foreach b [macros] {
        set abox [$a getBBox]
        set bbox [$b getBBox]
        set low [expr {max([$abox yMin], [$bbox yMin])}]
        set high [expr {min([$abox yMax], [$bbox yMax])}]
        set gap [expr {[$bbox xMin] - [$abox xMax]}]
        if {$high <= $low || $gap <= 0 || $gap >= [dbu $min_channel]} continue
        set covered 0
        foreach blockage $blockages {
            lassign $blockage xl yl xh yh
            if {$xl <= [$abox xMax] && $xh >= [$bbox xMin] && $yl <= $low && $yh >= $high} { set covered 1 }
        }
        if {!$covered} { lappend faults "gap between [$a getName] and [$b getName] is open" }
    }
}
verdict narrow_gaps_blocked $faults "([llength $blockages] blockages)"

# HOST AT THE WEST END
set west_limit [$core xMax]
foreach inst [macros] { set west_limit [expr {min($west_limit, [[$inst getBBox] xMin])}] }
set faults {}
set members 0
foreach inst [$block getInsts] {
    if {![regexp $west_end_pattern [$inst getName]]} continue
    incr members
    if {[[$inst getBBox] xMax] > $west_limit} { lappend faults "[$inst getName] lies east of the first macro" }
}
if {!$members} { lappend faults "no register matches $west_end_pattern" }
verdict host_west $faults "($members registers)"

# PINS
proc side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set sides [dict create $north_clock_port north]
foreach port [concat $ingress_data_port $ingress_control_ports] { dict set sides $port north }
foreach port [concat $egress_data_port $egress_control_ports] { dict set sides $port south }
foreach port $west_ports { dict set sides $port west }

set spans {}
set map_edges {}
foreach inst [macros] {
    set box [$inst getBBox]
    if {[regexp $buffer_pattern [$inst getName] -> lane half]} { dict set spans $lane $half [list [$box xMin] [$box xMax]] }
    if {[regexp $map_pattern [$inst getName]]} { lappend map_edges [$box xMin] [$box xMax] }
}
set faults {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> port bit
    if {![dict exists $sides $port]} { lappend faults "$name has no side in the settings"; continue }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend faults "$name is not placed"; continue }
    incr placed
    set where [side $bterm]
    if {$where ne [dict get $sides $port]} { lappend faults "$name is on the $where edge"; continue }
    set box [$bterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$port in [list $ingress_data_port $egress_data_port]} {
        set lane [expr {$bit / $lane_width}]
        set half [expr {$bit % $lane_width < $lane_width / 2 ? "lo" : "hi"}]
        lassign [dict get $spans $lane $half] west east
        if {$centre < $west || $centre > $east} { lappend faults "$name is not over the buffer of lane $lane $half" }
    } elseif {$port in [concat $ingress_control_ports $egress_control_ports $north_clock_port]} {
        if {$centre < [tcl::mathfunc::min {*}$map_edges] || $centre > [tcl::mathfunc::max {*}$map_edges]} {
            lappend faults "$name is not over the map block"
        }
    }
    if {$port eq $north_clock_port && abs($centre - [$die xCenter]) > [dbu 1.0]} {
        lappend faults [format "%s is %.2f um off the middle" $name [um [expr {$centre - [$die xCenter]}]]]
    }
}
verdict pin_sides $faults "($placed pins)"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
lassign [split $signal_layers -] low high
set faults {}
if {[[$tech findLayer $high] getRoutingLevel] != $top || [[$tech findLayer $low] getRoutingLevel] < 1} {
    lappend faults "signal layers $signal_layers do not end at $top_signal_layer"
}
if {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] != $top} {
    lappend faults "the design routes signals up to level [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
            } elseif {$level > $top} {
                lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict routing_layers $faults "($signal_layers)"

# SCAN CHAINS
# Each chain is traced from its scan input through the buffers and inverters that repair may have put
# on it, flop by flop, to its scan output.
proc scan_successors {net} {
    set found {}
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found $bterm }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [$iterm getInst]; continue }
                set inputs [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} }]
                if {[$master isBlock] || [tcl::mathop::+ {*}$inputs] != 1 || [$master findMTerm CLK] ne "NULL"} continue
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    return $found
}

set domains [clock_domains $scan_clocks]
set faults {}
set chained {}
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} { lappend faults "chain $index has no ports"; continue }
    set net [$scan_in getNet]
    set chain {}
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} { lappend faults "chain $index forks or breaks after [llength $chain] flops"; break }
        set next [lindex $next 0]
        if {$next eq $scan_out} break
        if {[string match *dbBTerm $next] || [dict exists $chained $next]} { lappend faults "chain $index runs into [$next getName]"; break }
        dict set chained $next $index
        lappend chain $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} { lappend faults "chain $index stops at [$next getName]"; break }
    }
    if {![llength $chain]} continue
    set clocks [lsort -unique [lmap inst $chain { expr {[dict exists $domains $inst] ? [dict get $domains $inst] : "none"} }]]
    if {[llength $clocks] != 1 || $clocks eq "none"} { lappend faults "chain $index runs on clocks $clocks" }
    foreach inst $chain {
        if {[reset_sync_flop $inst]} { lappend faults "chain $index holds reset synchronizer [$inst getName]" }
    }
    if {[regexp $sync_first_pattern [[lindex $chain end] getName]]} { lappend faults "chain $index ends on [[lindex $chain end] getName]" }
    dict lappend lengths [lindex $clocks 0] [llength $chain]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $chained $inst]} { lappend faults "[$inst getName] is on no chain" }
}
verdict scan_chains $faults "($scan_chains chains, [dict size $chained] flops)"

# Chains of one clock shift together, so their lengths are held within the balance of each other.
set faults {}
set figures {}
dict for {clock counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    lappend figures "$clock [llength $counts] x $shortest..$longest"
    if {$longest - $shortest > $scan_balance * $longest} { lappend faults "$clock chains run from $shortest to $longest flops" }
}
verdict scan_balance $faults "([join $figures {, }])"
set all [concat {*}[dict values $lengths]]
if {[llength $all]} {
    puts "note: across clocks the chains hold [tcl::mathfunc::min {*}$all] to [tcl::mathfunc::max {*}$all] flops"
}

if {$failures} { error "$failures floorplan or scan checks failed on $input" }
puts "all floorplan and scan checks pass on $input"
