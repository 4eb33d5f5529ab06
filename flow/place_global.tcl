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
puts "port buffers kept: [keep_port_buffers]"

# CLOCK CONTROLLERS
# Each controller is fenced at the core edge beside its clock port, so that the raw clock reaches
# its gates and flops over a few microns and the tree starts at the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {name pattern port} $controller_fences {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set half [expr {round($controller_fence_width * $dbu / 2)}]
  set height [expr {round($controller_fence_height * $dbu)}]
  if {[[$pin getBBox] yMin] == 0} {
    set y0 [$core yMin]
  } else {
    set y0 [expr {[$core yMax] - $height}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {$pin_x - $half}] $y0 [expr {$pin_x + $half}] [expr {$y0 + $height}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} { error "no cells match $pattern for the fence $name" }
  puts "fence $name: $members cells beside $port"
}

# GLOBAL PLACEMENT
# scan_en and the scan enable gate's output are held out of the placer's repairs; the stitch
# builds the tree by location.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
set_dont_touch [get_nets -of_objects [get_pins u_scan_shift.u_and/Y]]
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

connect_supplies
write_db $results/place_global.odb
write_def $results/place_global.def
