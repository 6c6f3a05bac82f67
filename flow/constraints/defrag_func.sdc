set here [file dirname [info script]]

# CLOCKS
# The core period is the speed grade's: 941 ps for the releases at 1.0625 GHz, 833 ps at 1.2 GHz. Every
# bound below that is one core period takes it from here.
set core_period 941
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} { set core_period $::env(CORE_PERIOD) }
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $here defrag_derate.sdc]

# MODE
# The clock muxes pass core_clk and hclk, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan clock low, and it reaches only the test inputs of the clock muxes.
set_case_analysis 0 [get_ports tclk]

source [file join $here defrag_boundary.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set host [at_mean_arrival hclk]

# DEMAPPER
set demapper [get_ports {dm_valid[*] dm_slot[*] dm_mfp[*] dm_data[*]}]
set_input_delay {*}$core -max 380 $demapper
set_input_delay {*}$core -min 0 $demapper

# FABRIC
set fabric [get_ports {fab_valid[*] fab_slot[*] fab_mfp[*] fab_data[*]}]
set_output_delay {*}$core -max 420 $fabric
set_output_delay {*}$core -min 0 $fabric

# AHB
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$host -max 1000 $ahb_inputs
set_input_delay {*}$host -min 0 $ahb_inputs
set_output_delay {*}$host -max 1000 $ahb_outputs
set_output_delay {*}$host -min 0 $ahb_outputs

# RESETS
# core_rst_n asserts at any time and is released through its synchronizer, so only a bound on the wire is kept.
set_max_delay $core_period -from [get_ports core_rst_n]
# A release of core_rst_n close to the clock edge only costs the synchronizer one cycle, so removal is not checked.
set_false_path -hold -from [get_ports core_rst_n]
# hresetn asserts at any time and is released through its synchronizer, so only a bound on the wire is kept.
set_max_delay 2000 -from [get_ports hresetn]
# A release of hresetn close to the clock edge only costs the synchronizer one cycle, so removal is not checked.
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# From hclk to core_clk the request toggle goes through a synchronizer, and the address and data it qualifies are held
# until the acknowledge returns. One core_clk period keeps all of them ahead of the synchronized request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# From hclk to core_clk the held words are stable when they are sampled, and the synchronizer takes any arrival.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# From core_clk to hclk the acknowledge, event toggles and the awake level go through synchronizers, and the read data is
# held until the acknowledge has crossed. One core_clk period keeps them ahead of the synchronized toggles.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# From core_clk to hclk the held read data is stable when it is sampled, and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# SCAN PORTS
# The chains are stitched after global placement. Before that scan_in drives nothing and scan_out is tied low, so
# these bounds would match no path.
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]
if {$stitched} {
  # scan_in reaches only scan inputs of flops while scan_en is low, so nothing captures it in this mode. The bound
  # keeps the wire no longer than a functional path.
  set_max_delay $core_period -from [get_ports {scan_in[*]}]
  # No flop captures scan_in in this mode, so it has no hold requirement.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # scan_out carries the last flop of each chain, which has no meaning outside shift. The bound keeps the wire short.
  set_max_delay $core_period -to [get_ports {scan_out[*]}]
  # Nothing outside samples scan_out in this mode, so it has no hold requirement.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
