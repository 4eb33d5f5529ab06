set stage_input cts.odb
set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR
# Repairs on the routed estimate, then the touched nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations 3
check_antennas -report_file $reports/antennas_global.txt

# REPORTS
estimate_parasitics -global_routing
check_constraints
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
foreach clock {clk_mc clk_mac clk_reg} {
  report_checks -path_delay max -path_group $clock -group_path_count 20 -format end > $reports/route_global_paths_$clock.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_limits.txt

connect_supplies
write_db $results/route_global.odb
write_def $results/route_global.def
