# Hold in shift mode, where every domain's registers run on clk_scan through their own tree, so
# paths that are crossings in functional mode (the register port into the command queue) are
# timed flop to flop. The stage reads the shift constraints in place of the functional ones.
set ::env(SDC_FILE) constraints/shift.sdc
set stage_input route_repair.odb
set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR ON EXTRACTED WIRES
repair_routed $routed_hold_margin

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
check_constraints
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_design_area
detailed_route -check_only -output_drc $reports/route_shift_drc.rpt

connect_supplies
write_db $results/route_shift.odb
write_def $results/route_shift.def
