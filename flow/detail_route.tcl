source flow/setup.tcl
read_corner_stage 15_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTES
# ASAP7 has no antenna rules, so the router's antenna step is left out.
set blockages [block_macro_pin_vias]
detailed_route -output_drc $pnr_dir/reports/route_drc.rpt -skip_antennas -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

write_stage 16_detail_route
