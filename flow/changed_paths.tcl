source flow/setup.tcl
set corner $::env(PATHS_CORNER)
foreach file [list $::env(PATHS_DB) $::env(PATHS_SPEF) $::env(PATHS_GROUPS)] {
    if {![file readable $file]} { error "missing input $file" }
}
read_corner_libraries [list $corner]
read_db $::env(PATHS_DB)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Each group is a pattern on register names. Its data pins are the ends of its paths.
set groups {}
set file [open $::env(PATHS_GROUPS)]
while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] group pattern
    dict set groups $group $pattern
}
close $file

proc worst {side pins} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -to $pins]
    if {![llength $paths]} { return [list "" ""] }
    set path [lindex $paths 0]
    list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [$path startpoint]]
}

# WORST PATHS INTO EACH GROUP
set block [ord::get_db_block]
set report [open $::env(PATHS_REPORT) w]
puts $report "group\tends\tsetup_ps\tsetup_from\thold_ps\thold_from"
dict for {group pattern} $groups {
    set pins {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/D]
        }
    }
    if {![llength $pins]} {
        puts $report "$group\t0\t\t\t\t"
        continue
    }
    lassign [worst max $pins] setup setup_from
    lassign [worst min $pins] hold hold_from
    puts $report "$group\t[llength $pins]\t$setup\t$setup_from\t$hold\t$hold_from"
}
close $report
puts "slack into the changed registers at $corner in $::env(PATHS_REPORT)"
