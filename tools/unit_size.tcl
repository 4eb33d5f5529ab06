source flow/platform.tcl

set top $::env(DESIGN_NAME)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_liberty -dont_use $dont_use_cells {*}$slow_libs {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# HIERARCHY
# Every module keeps its border, but logic is still optimised across it and the cells are then
# sorted back into their modules, so that the total stays close to the flat synthesis.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
# The copy of the constraints lies in the build folder and sources the files of constraints/.
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
