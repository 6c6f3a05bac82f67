source flow/setup.tcl
set corner $::env(PATH_CORNER)
read_corner_libraries [list $corner]
read_db $::env(PATH_DB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(PATH_SPEF)

# One register to register path, as sign-off reports it
report_checks -path_delay max -scenes $corner -from [get_pins $::env(PATH_FROM)/CLK] -to [get_pins $::env(PATH_TO)/D] \
    -fields {fanout} -digits 1 > $::env(PATH_REPORT)
puts "path report in $::env(PATH_REPORT)"
