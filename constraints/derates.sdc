# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros come with a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
