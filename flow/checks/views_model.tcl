source flow/setup.tcl
source flow/checks/views_figures.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set model $::env(MODEL_LIB)
set constraints $::env(MODEL_SDC)
set work $::env(MODEL_DIR)
set flat [read_figures $::env(MODEL_FLAT)]
file mkdir $work

# TOP
# Every port of the block is a port of the top of the same name, so the block's plain constraints
# apply to the top as they are.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(MODEL_LEF)]] { read_lef $lef }
set widths [dict create]
set directions [dict create]
foreach mterm [[[ord::get_db] findMaster $top_module] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} { dict set widths $name [expr {$bit + 1}] }
}
set top ${top_module}_top
set verilog [file join $work $top.v]
set file [open $verilog w]
puts $file "module $top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    puts $file "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "  $top_module u_block ([join [lmap name [dict keys $widths] { string cat .$name ($name) }] {, }]);"
puts $file "endmodule"
close $file

define_corners $corner
foreach lib [concat [corner_libraries $corner] [list $model]] { read_liberty -corner $corner $lib }
read_verilog $verilog
link_design $top

# CONSTRAINTS
# The plain constraints are read at the top as they are, but for the name of the block. Their derates
# must stay, since the model's delay arcs are written without them.
set file [open $constraints]
set text [read $file]
close $file
regsub -all -line {^current_design\s.*$} $text {} text
set top_constraints [file join $work [file tail $constraints]]
set file [open $top_constraints w]
puts -nonewline $file $text
close $file
read_sdc $top_constraints
set_propagated_clock [all_clocks]

# COMPARISON
# Each row is the port with the least slack of its group in the flat block under the same constraints, and
# beside it the port whose slack moves most in the group. The top drives the model's pins with the block's
# driving cell and load, whose slews and loads fall between the points of the model's tables. The tolerance
# covers the linear interpolation between those points and the port wires taken as lumped loads.
set tolerance 3.0                     ;# ps
set figures [port_figures $corner]
write_figures $figures [file join $work model.tsv]

set failures 0
puts [format "%-5s %-3s %-19s %-14s %9s %9s %7s   %-22s" $mode $corner "" port flat model diff "most moved"]
foreach group [group_names] {
    foreach side {max min} {
        set worst ""
        set moved {0.0 ""}
        foreach port [group_ports $group] {
            set slack [dict get $flat $port,$side]
            if {$slack ne "" && ($worst eq "" || $slack < [dict get $flat $worst,$side])} { set worst $port }
            set diff [difference $slack [dict get $figures $port,$side]]
            if {$diff eq "inf" || abs($diff) > abs([lindex $moved 0])} { set moved [list $diff $port] }
        }
        if {$worst eq ""} continue
        set reference [dict get $flat $worst,$side]
        set slack [dict get $figures $worst,$side]
        set diff [difference $reference $slack]
        set verdict ok
        if {$diff eq "inf" || abs($diff) > $tolerance || [lindex $moved 0] eq "inf" || abs([lindex $moved 0]) > $tolerance} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-5s %-3s %-19s %-14s %9s %9s %7s   %7s %-14s %s" $mode $corner "$group [side_name $side]" $worst \
            [figure $reference] [figure $slack] [figure $diff] [figure [lindex $moved 0]] [lindex $moved 1] $verdict]
    }
}

if {$failures} {
    puts "MODEL CHECK FAIL $mode $corner"
    exit 1
}
puts "MODEL CHECK PASS $mode $corner"
