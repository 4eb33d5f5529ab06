set stage_input route_global.odb
set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  {*}$detailed_route_options -verbose 1

connect_supplies
write_db $results/route_detail.odb
write_def $results/route_detail.def
