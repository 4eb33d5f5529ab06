set stage_input scan_stitch.odb
source flow/load.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# LEGALIZE
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
check_constraints
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach clock {clk_mc clk_mac clk_reg} {
  report_checks -path_delay max -path_group $clock -group_path_count 20 -format end > $reports/paths_$clock.txt
  report_checks -path_delay max -path_group $clock -fields {fanout capacitance slew} > $reports/worst_$clock.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

connect_supplies
write_db $results/place_detail.odb
write_def $results/place_detail.def
