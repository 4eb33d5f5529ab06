source flow/platform.tcl
source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)
set detailed_route_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# HELD WIRES
# Every unchanged net comes in as a special net with its wires as special wiring, which the
# router keeps as it finds it; the router moves fixed wires of ordinary nets.
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $results/$::env(ECO_ROUTE_IN)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set special 0
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { incr special }
}
puts "held nets as special wiring: $special"
if {$special < 60} { error "only $special held nets are special" }

# ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/[file rootname $::env(ECO_ROUTE_OUT)]_congestion.rpt -verbose
detailed_route -output_drc $reports/[file rootname $::env(ECO_ROUTE_OUT)]_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  {*}$detailed_route_options -verbose 1
check_antennas -report_file $reports/[file rootname $::env(ECO_ROUTE_OUT)]_antennas.txt

# A metal-only change: the router may add no cell, such as an antenna diode.
if {[llength [$block getInsts]] != $cells_before} { error "routing changed the cell count" }
write_def $results/$::env(ECO_ROUTE_OUT)
