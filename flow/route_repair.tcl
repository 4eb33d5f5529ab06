set stage_input route_detail.odb
set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR ON EXTRACTED WIRES
# Hold into the macros and at some port registers, met on the estimate, misses on the extracted
# wires, so timing is repaired once more and the touched nets are routed again.
repair_routed $routed_hold_margin

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
check_constraints
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
detailed_route -check_only -output_drc $reports/route_repair_drc.rpt

connect_supplies
write_db $results/route_repair.odb
write_def $results/route_repair.def
