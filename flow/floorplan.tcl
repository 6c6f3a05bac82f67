source flow/setup.tcl
read_netlist
set block [ord::get_db_block]

# AREA AFTER THE SCAN SWAP
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin ""
    if {![reset_sync_flop $inst]} { set twin [scan_twin $master] }
    if {$twin eq ""} {
        set cell_area [expr {$cell_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $twin]}]
    if {[$master findMTerm Q] ne "NULL"} {
        set cell_area [expr {$cell_area + [master_area [scan_inverter $master]]}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
puts [format "cells after scan swap %.1f um2, macros %.1f um2, core wanted %.1f um2" $cell_area $macro_area $core_area]

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set rows $outline_rows
set sites $outline_sites
set fitted_rows [expr {sqrt($core_area / $aspect_ratio) / $row_height}]
puts [format "the netlist alone would give a 5:1 core of about %.0f rows" $fitted_rows]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$outline_die_rows * $row_height}]
set die_width [expr {$aspect_ratio * $die_height}]
set margin_x [expr {($die_width - $core_width) / 2}]
if {$margin_x < $core_margin_x - 1e-6} {
    error [format "a core of %d sites leaves %.3f um at the die's ends" $sites $margin_x]
}

proc outline {bottom_rows} {
    global rows row_height margin_x core_width core_height die_width die_height site_name
    set core_bottom [expr {$bottom_rows * $row_height}]
    initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $core_bottom [expr {$margin_x + $core_width}] [expr {$core_bottom + $core_height}]]
    source $::platform_dir/openRoad/make_tracks.tcl
}

# The macros stand flush with the north core edge, so the bottom margin is chosen to put their pins on
# the tracks there. The tracks start from the die origin and do not move with the margin.
outline $core_margin_rows
set masters [lmap name [list $buffer_master $map_master] { [ord::get_db] findMaster $name }]
set bottom_rows ""
for {set trial $core_margin_rows} {$trial <= $outline_die_rows - $rows - $core_margin_rows} {incr trial} {
    set core_top [dbu [expr {($trial + $rows) * $row_height}]]
    set on_track 1
    foreach master $masters {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            if {[$layer getDirection] ne "HORIZONTAL"} continue
            lassign [track_pattern $layer] origin count step
            set pin [$mterm getBBox]
            set centre [expr {$core_top - [$master getHeight] + ([$pin yMin] + [$pin yMax]) / 2}]
            if {($centre - $origin) % $step} { set on_track 0 }
        }
    }
    if {$on_track} { set bottom_rows $trial; break }
}
if {$bottom_rows eq ""} { error "no bottom margin puts the macro pins on track at the north core edge" }
outline $bottom_rows

set_routing_layers -signal $signal_layers

# FIGURES
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um (%.3f to 1), core %.3f x %.3f um at (%.3f %.3f), %d rows of %d sites" \
    [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] $rows $sites]
puts [format "start utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]

write_stage 1_floorplan
