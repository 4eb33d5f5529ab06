source flow/platform.tcl

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Slow corner only; the macros come last, since the first file sets the units.
read_liberty -dont_use $dont_use_cells {*}$slow_libs {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# REGISTERS
# Every register of the RTL keeps its own flop under its own name and polarity, because the
# sign-off comparison with the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A tie cell of its own for each constant output, so that the scan stitch can take the
# scan_out ports over one by one.
set_tie_cells -per_port

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $results/stages

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt

write_netlist $results/$top.v
