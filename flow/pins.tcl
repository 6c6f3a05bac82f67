source flow/setup.tcl
read_stage 4_power_grid
set block [ord::get_db_block]

# PORT NAMES
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)} [$bterm getName] -> port
    dict lappend ports $port [$bterm getName]
}
proc bits {port low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$port\[$bit\]" }
    return $names
}

# BUFFER AND MAP EXTENTS
set spans {}
set map_edges {}
foreach inst [macros] {
    set box [$inst getBBox]
    if {[regexp $buffer_pattern [$inst getName] -> lane half]} {
        dict set spans $lane $half [list [um [$box xMin]] [um [$box xMax]]]
    } elseif {[regexp $map_pattern [$inst getName]]} {
        lappend map_edges [um [$box xMin]] [um [$box xMax]]
    }
}
set map_west [tcl::mathfunc::min {*}$map_edges]
set map_east [tcl::mathfunc::max {*}$map_edges]

# DATA OVER ITS BUFFER
# Bits [63:0] of each lane sit over that lane's low buffer in the west half, bits [127:64] over its high
# buffer in the east half. The fabric side repeats the order on the south edge.
set half_width [expr {$lane_width / 2}]
dict for {lane halves} $spans {
    dict for {half span} $halves {
        set low [expr {$lane * $lane_width + ($half eq "hi" ? $half_width : 0)}]
        set high [expr {$low + $half_width - 1}]
        lassign $span west east
        set_io_pin_constraint -pin_names [bits $ingress_data_port $low $high] -region top:$west-$east -group -order
        set_io_pin_constraint -pin_names [bits $egress_data_port $low $high] -region bottom:$west-$east -group -order
    }
}

# CONTROL AND CLOCK AT THE MIDDLE
# Valid, slot and phase go lane by lane over the map block, and the clock at the middle of the north edge.
proc lane_fields {fields} {
    global ports lanes
    set names {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        foreach field $fields {
            set width [expr {[llength [dict get $ports $field]] / $lanes}]
            lappend names {*}[bits $field [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
        }
    }
    return $names
}
set_io_pin_constraint -pin_names [lane_fields $ingress_control_ports] -region top:$map_west-$map_east -group -order
set_io_pin_constraint -pin_names [lane_fields $egress_control_ports] -region bottom:$map_west-$map_east -group -order

set die [$block getDieArea]
set clock_layer [lindex $pin_layers_vertical 0]
lassign [track_pattern [[ord::get_db_tech] findLayer $clock_layer]] origin count step
set middle [expr {$origin + round(([$die xCenter] - $origin) / double($step)) * $step}]
place_pin -pin_name $north_clock_port -layer $clock_layer -location [list [um $middle] [um [$die yMax]]] -force_to_die_boundary

# HOST, RESETS AND TEST
# The west edge takes its ports in the order of the settings from south to north, each bus in bit order,
# so the chip can bring the register port and the test ports in as plain ranges. They keep to the upper
# part of the edge with tclk last, because tclk runs on from there to the core clock mux at the middle
# of the north edge and its insertion delay is the longest of the three clocks.
set west_names [concat {*}[lmap port $west_ports { lsort -dictionary [dict get $ports $port] }]]
set west_low [um [expr {[$die yMax] - round($west_pin_span * [$die dy])}]]
set_io_pin_constraint -pin_names $west_names -region left:$west_low-[um [$die yMax]] -group -order

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports left unplaced: $unplaced" }

write_stage 5_pins
