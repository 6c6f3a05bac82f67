# HOLD REPAIR AT MISSED ENDS ONLY
# Read as a settings file. The router's hold repair otherwise pads every end of a pass up to its own
# reserve once one end misses the margin, so each hold call gets the router's option that leaves the
# ends meeting the margin alone.
if {[info commands repair_timing_every_end] eq ""} {
    rename repair_timing repair_timing_every_end
    proc repair_timing {args} {
        if {"-hold" in $args} { lappend args -hold_missed_only }
        repair_timing_every_end {*}$args
    }
}
