source flow/setup.tcl
read_stage 4_power_grid
set block [ord::get_db_block]

# RELEASED PIN SHAPES
# Every signal pin takes the layer, place and size that it has in the released layout, so that the block
# takes the same place in the chip.
set table [open $pin_shapes]
set placed 0
while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string match pin\t* $line]} continue
    lassign [split $line \t] name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} { error "$name of $pin_shapes is not a port of the netlist" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $table
puts "$placed pins placed from $pin_shapes"

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports left unplaced: $unplaced" }

write_stage 5_pins
