source flow/platform.tcl
source flow/settings.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES AND LAYOUT
define_corners slow fast
dict for {corner name} {slow SS fast FF} {
  foreach file [concat [corner_libs $name] $macro_libs] {
    read_liberty -corner $corner $file
  }
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $results/eco2_route.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The helpers of the release's stages: supplies and the constraint check.
proc connect_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
  }
  if {$open} { error "$open supply pins are open" }
}

# SUPPLIES
# A DEF carries no supply rules, so the grid's are set again. The fill is release 1.1's.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
connect_supplies

# EXTRACTION
# As in the release's final stage, OpenROAD extracts the DEF as sign-off does.
write_def $results/final.def
set ::env(EXTRACT_DEF) $results/final.def
set ::env(EXTRACT_SPEF) $results/final.spef
exec openroad -exit -no_init flow/extract.tcl > $reports/final_extract.log 2>@1
read_spef $results/final.spef

# REPORTS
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
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $results/final.v
