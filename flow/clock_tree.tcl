source flow/setup.tcl
read_corner_stage 9_detail_place
read_constraints
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CLOCK SOURCES
# Each clock port feeds one cell through its port buffer, the clock mux that test_mode switches to tclk,
# and the mux output is the root of that domain's tree.
proc clock_mux {port} {
    set cells [port_loads $port]
    if {[llength $cells] != 1} { error "$port feeds [llength $cells] cells, not one clock mux" }
    return [lindex $cells 0]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] drives no net"
}
set core_mux [clock_mux $north_clock_port]
set host_mux [clock_mux $host_clock_port]
set core_root [output_net $core_mux]
set host_root [output_net $host_mux]

# MACRO CLOCK PINS OFF THE TREE
# The macros of the skew schedule are hung on the finished tree at their planned depths. Scheduled
# registers stay on it and are moved behind a delay afterwards. A macro behind a clock gate of its own
# leaves the tree by the gate's clock pin.
foreach {group offset iterms} [schedule_pins] {
    if {![[[[lindex $iterms 0] getInst] getMaster] isBlock]} continue
    foreach iterm [lmap pin $iterms { clock_sink $pin }] {
        if {[$iterm getNet] ne $core_root} { error "[[$iterm getInst] getName] of group $group is not on the root of $north_clock_port" }
        $iterm disconnect
    }
    puts "[llength $iterms] clock pins of $group taken off $north_clock_port"
}

# TAP PLACES
# A tap stands in the channel of each buffer pair and of the map block, on a row just south of the
# buffers' halos.
set buffer_bottom [$core yMax]
set pin_edges_east {}
set pin_edges_west {}
foreach inst [macros] {
    set box [$inst getBBox]
    if {[regexp $buffer_pattern [$inst getName]]} { set buffer_bottom [expr {min($buffer_bottom, [$box yMin])}] }
    if {[$inst getOrient] eq "MY"} { lappend pin_edges_east [$box xMax] } else { lappend pin_edges_west [$box xMin] }
}
set tap_y [expr {$buffer_bottom - [dbu $macro_halo] - 2 * $row_height}]
set tap_xs {}
foreach east [lsort -integer -unique $pin_edges_east] {
    set facing ""
    foreach west $pin_edges_west {
        if {$west > $east && ($facing eq "" || $west < $facing)} { set facing $west }
    }
    if {$facing eq ""} { error "no macro faces the pin edge at [um $east] um" }
    lappend tap_xs [expr {($east + $facing) / 2}]
}
set tap_xs [lsort -integer -unique $tap_xs]
if {[llength $tap_xs] != 5} { error "found [llength $tap_xs] pin channels, not four buffer pairs and the map block" }
lassign $tap_xs outer_west inner_west middle inner_east outer_east
puts "taps at [lmap x $tap_xs { format %.2f [um $x] }] um, [format %.2f [um $tap_y]] um up"

# TRUNK
# The mux comes to the clock pin at the middle of the north edge, and the trunk drops from it down the
# map channel.
set pin [[$block findBTerm $north_clock_port] getBBox]
set top_row [expr {[$core yMax] - $row_height}]
$core_mux setLocation [expr {[$pin xCenter] - [[$core_mux getMaster] getWidth] / 2}] $top_row
$core_mux setPlacementStatus PLACED
foreach mux [list $core_mux $host_mux] {
    regsub {_[A-Z]+$} [[$mux getMaster] getName] _$mux_flavour fast
    $mux swapMaster [[ord::get_db] findMaster $fast]
}
set drop [clock_buffer clock_trunk_drop $trunk_cell [$pin xCenter] [expr {$top_row - $row_height}] $core_root]
set centre [clock_buffer clock_trunk_centre $centre_cell $middle $tap_y $drop]

set taps [dict create \
    $outer_west [clock_buffer clock_tap_west_outer $tap_cell $outer_west $tap_y $centre] \
    $inner_west [clock_buffer clock_tap_west_inner $tap_cell $inner_west $tap_y $centre] \
    $middle [clock_buffer clock_tap_maps $tap_cell $middle [expr {$tap_y + 2 * $row_height}] $centre] \
    $inner_east [clock_buffer clock_tap_east_inner $tap_cell $inner_east $tap_y $centre] \
    $outer_east [clock_buffer clock_tap_east_outer $tap_cell $outer_east $tap_y $centre]]

proc nearest_tap {x} {
    lindex [lsort -integer -index 1 [lmap tap $::tap_xs { list $tap [expr {abs($x - $tap)}] }]] 0 0
}

# CLOCK GATES BY TAP
# A gate whose registers lie under several taps is copied for each further tap, and every gate is
# moved to the middle of its registers. The trees behind the gates then stay short, which sets the
# insertion delay of the whole tree.
set copies 0
set large_gates 0
foreach gate_pin [$core_root getITerms] {
    set gate [$gate_pin getInst]
    if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} continue
    set gated [[$gate findITerm GCLK] getNet]
    set by_tap {}
    foreach sink [$gated getITerms] {
        if {![$sink isOutputSignal]} { dict lappend by_tap [nearest_tap [[[$sink getInst] getBBox] xCenter]] $sink }
    }
    set index 0
    dict for {tap sinks} $by_tap {
        if {$index} {
            set name "[$gate getName]_copy_$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet] }
            }
            set net [odb::dbNet_create $block ${name}_out]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $sinks {
                $sink disconnect
                $sink connect $net
            }
            set gate_copy $copy
            incr copies
        } else {
            set gate_copy $gate
        }
        if {[llength $large_gate] && [llength $sinks] >= [lindex $large_gate 1]} {
            $gate_copy swapMaster [[ord::get_db] findMaster [lindex $large_gate 0]]
            incr large_gates
        }
        set x [expr {round([mean [lmap sink $sinks { [[$sink getInst] getBBox] xCenter }]])}]
        set y [expr {round([mean [lmap sink $sinks { [[$sink getInst] getBBox] yCenter }]])}]
        $gate_copy setLocation [expr {$x - [[$gate_copy getMaster] getWidth] / 2}] $y
        $gate_copy setPlacementStatus PLACED
        incr index
    }
}
puts "$copies copies of clock gates, $large_gates gates sized up for their registers"

# SINKS TO THE NEAREST TAP
set moved {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_trunk_drop"} continue
    set net [dict get $taps [nearest_tap [[[$iterm getInst] getBBox] xCenter]]]
    $iterm disconnect
    $iterm connect $net
    dict incr moved [$net getName]
}
dict for {net count} $moved { puts "$net: $count sinks" }

# TEST CLOCK AND MODE RELAYS
# tclk, test_mode and its inverse come from the west end and now cross the block to the core mux, so
# each gets a buffer next to its source and another half way.
set relays {}
set north_nets [list [[$block findBTerm $north_clock_port] getNet]]
foreach cell [net_loads [lindex $north_nets 0]] {
    if {[string match port_buffer_* [$cell getName]]} { lappend north_nets [[$cell findITerm Y] getNet] }
}
foreach iterm [$core_mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net in $north_nets} continue
    dict lappend relays $net "[$core_mux getName]/[[$iterm getMTerm] getName]"
}
set index 0
dict for {net loads} $relays {
    set from [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getBBox] : ""}]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { set from [[$driver getInst] getBBox] }
    }
    foreach share [lreverse $relay_shares] {
        set x [expr {[$from xCenter] + $share * ([$pin xCenter] - [$from xCenter])}]
        set y [expr {[$from yCenter] + $share * ([$pin yCenter] - [$from yCenter])}]
        set relay [insert_buffer -buffer_cell $relay_cell -load_pins $loads -location [list [um $x] [um $y]] \
            -buffer_name clock_mux_relay_$index -net_name clock_mux_relay_out_$index]
        if {$relay_clock_nets && $net eq [[$block findBTerm $test_clock_port] getNet]} {
            $net setSigType CLOCK
            [[[$block findInst [get_full_name $relay]] findITerm Y] getNet] setSigType CLOCK
        }
        set loads [list "[get_full_name $relay]/A"]
        incr index
    }
}

# Global placement may have put cells where the trunk stands.
detailed_placement
check_placement

# The trunk and tap buffers keep their sizes. Their nets stay open to the schedule's chains, which hang
# on the taps later.
foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]]} continue
    set_dont_touch [$inst getName]
}

# TAP BALANCE
# The tap trees are built one net at a time, so a tap near the centre, or with fewer registers, comes
# earlier than the outer ones. A release that sets tap_balance puts delay cells ahead of each early tap
# until its registers' mean comes within that many ps of an aim, tap_balance_below under the latest
# tap's, since placed wires make the long outer trees later than their routes do. The skew between the
# tap regions then shrinks, and the latest register stays where it was.
proc tap_sample {tap} {
    set pins {}
    set front [list [[$tap findITerm Y] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master findMTerm GCLK] eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
                    lappend pins "[$inst getName]/CLK"
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    set step [expr {max(1, [llength $pins] / 200)}]
    lmap index [lsearch -all $pins *] { expr {$index % $step ? [continue] : [get_pins [lindex $pins $index]]} }
}
proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    expr {$path eq "NULL" ? [error "no clock at [get_full_name $pin]"] : [$path arrival] * 1e12}
}
proc tap_mean {sample} {
    estimate_parasitics -placement
    mean [lmap pin $sample { late_arrival $pin }]
}
proc balance_taps {} {
    if {![info exists ::tap_balance]} return
    set block [ord::get_db_block]
    set taps [lmap inst [$block getInsts] { expr {[string match clock_tap_* [$inst getName]] ? $inst : [continue]} }]
    set samples [lmap tap $taps { tap_sample $tap }]
    set means [lmap sample $samples { tap_mean $sample }]
    set target [expr {[tcl::mathfunc::max {*}$means] - $::tap_balance_below}]
    foreach tap $taps sample $samples mean $means {
        unset_dont_touch [$tap getName]
        set stages 0
        while {$target - $mean > $::tap_balance} {
            if {$stages == $::schedule_stages} break
            set box [$tap getBBox]
            set name "clock_balance_[string range [$tap getName] 10 end]_$stages"
            set net [clock_buffer $name [lindex $::tap_balance_cells 0] [$box xCenter] [$box yMin] [[$tap findITerm A] getNet]]
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $net
            set stage [$block findInst $name]
            set best ""
            foreach cell $::tap_balance_cells {
                $stage swapMaster [[ord::get_db] findMaster $cell]
                set trial [tap_mean $sample]
                if {$best eq "" || abs($target - $trial) < abs($target - [lindex $best 1])} { set best [list $cell $trial] }
            }
            if {abs($target - [lindex $best 1]) >= abs($target - $mean)} {
                set input [[$stage findITerm A] getNet]
                set output [[$stage findITerm Y] getNet]
                odb::dbInst_destroy $stage
                odb::dbNet_destroy $output
                [$tap findITerm A] connect $input
                break
            }
            lassign $best cell mean
            $stage swapMaster [[ord::get_db] findMaster $cell]
            set_dont_touch [$stage getName]
            incr stages
        }
        set_dont_touch [$tap getName]
        puts [format "%s: %d delay cells, register mean %.1f ps against the aim of %.1f" [$tap getName] $stages $mean $target]
    }
}

# LEAF TREES
# The tree builder hangs each tree on a root buffer of its own, right beside a tap or a clock gate that
# could drive the first level itself. A release that sets merge_root_buffers takes that stage out, so
# its registers come a buffer delay earlier, and the gated trees go first so that the tap trees balance
# against their shorter latency.
proc merge_root_buffers {nets built} {
    if {![info exists ::merge_root_buffers] || !$::merge_root_buffers} return
    set block [ord::get_db_block]
    set merged 0
    foreach name $nets {
        set net [$block findNet $name]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {[$buffer getName] in $built || [$buffer findITerm Y] eq "NULL"} continue
        set output [[$buffer findITerm Y] getNet]
        set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        odb::dbInst_destroy $buffer
        foreach sink $sinks {
            $sink disconnect
            $sink connect $net
        }
        odb::dbNet_destroy $output
        incr merged
    }
    puts "$merged root buffers merged into their drivers"
}

set leaf_nets [concat [lmap net [dict values $taps] { $net getName }] [$host_root getName]]
set gated_nets {}
foreach inst [$block getInsts] {
    set gate [$inst findITerm GCLK]
    if {$gate eq "NULL" || [$gate getNet] eq "NULL"} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    lappend gated_nets [[$gate getNet] getName]
}
# The trees behind the clock gates are built first. The tap trees then see their delays as sinks and
# balance the gated registers against the others, which one call over all nets does not.
set_wire_rc -clock -layer $clock_wire_layer
set built [lmap inst [$block getInsts] { $inst getName }]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -root_buf $tap_cell -max_slew $tree_slew
merge_root_buffers $gated_nets $built
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $tree_cells -root_buf $tap_cell -max_slew $tree_slew
merge_root_buffers [lmap net [dict values $taps] { $net getName }] $built
set_propagated_clock [all_clocks]
balance_taps
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
set lines [clock_figures [list $north_clock_port $host_clock_port]]
with_output_to_variable skew { report_clock_skew -digits 1 }
set report [open $pnr_dir/reports/clock_tree.rpt w]
puts $report [join $lines \n]
puts $report $skew
close $report
puts [join $lines \n]

write_stage 11_clock_tree
