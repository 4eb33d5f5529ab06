set stage_input clock_trim.odb
set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# FILLERS
filler_placement $filler_cells
check_placement -verbose
connect_supplies

# ROUTING CHECKS
check_antennas -report_file $reports/antennas.txt

# EXTRACTION
# OpenROAD extracts the final DEF as sign-off does (see the clock trim), and the reports below
# time those wires.
write_def $results/final.def
set ::env(EXTRACT_DEF) $results/final.def
set ::env(EXTRACT_SPEF) $results/final.spef
exec openroad -exit -no_init flow/extract.tcl > $reports/final_extract.log 2>@1
read_spef $results/final.spef

# REPORTS
check_constraints
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach clock {clk_mc clk_mac clk_reg} {
  report_checks -path_delay max -path_group $clock -group_path_count 20 -format end > $reports/final_paths_$clock.txt
  report_checks -path_delay max -path_group $clock -fields {fanout capacitance slew} > $reports/final_worst_$clock.txt
}
report_checks -path_delay min -group_path_count 20 -format end > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_design_area

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $results/final.v
