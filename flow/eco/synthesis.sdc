source [file join [file dirname [info script]] defrag_func.sdc]

# The new cones are placed among locked cells, with longer wires than synthesis foresees, so they are
# mapped against a core clock 150 ps shorter. Only synthesis reads this file.
set_clock_uncertainty -setup 178 [get_clocks core_clk]
