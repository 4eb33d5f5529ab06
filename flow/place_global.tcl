set stage_input scan_swap.odb
source flow/load.tcl

# SUPPLIES
check_power_grid -net VDD
check_power_grid -net VSS

# PORT BUFFERS
# Mode pins under case analysis are passed over by buffer_ports, so they get theirs by hand.
buffer_ports -buffer_cell $port_buffer
insert_buffer -net [get_nets -of_objects [get_ports test_mode]] -buffer_cell $port_buffer \
  -buffer_name test_mode_port -net_name test_mode_buffered

# GLOBAL PLACEMENT
# scan_en is held out of the placer's repairs; the stitch builds its tree by location.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

connect_supplies
write_db $results/place_global.odb
