set here [file dirname [info script]]

# CLOCKS
# tclk reaches the core_clk and hclk trees through the clock muxes, which test_mode switches below.
create_clock -name tclk -period 4000 [get_ports tclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $here defrag_derate.sdc]

# MODE
# The clock muxes pass tclk to both trees, and test_mode holds both domains out of reset.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clocks low, and behind the muxes they would only gate tclk.
set_case_analysis 0 [get_ports {core_clk hclk}]

source [file join $here defrag_boundary.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set test [at_mean_arrival tclk]
set resets [get_ports {core_rst_n hresetn}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {core_clk hclk core_rst_n hresetn}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set_input_delay {*}$test -max 1000 $inputs
set_input_delay {*}$test -min 0 $inputs
set_output_delay {*}$test -max 1000 $outputs
set_output_delay {*}$test -min 0 $outputs

# RESETS
# core_rst_n and hresetn reach only the clears of the reset synchronizers, whose outputs test_mode overrides in
# this mode. Only a bound on the wire is kept.
set_max_delay 4000 -from $resets
# A release of either reset near the edge changes nothing while test_mode holds the synchronizer outputs, so removal is
# not checked.
set_false_path -hold -from $resets
