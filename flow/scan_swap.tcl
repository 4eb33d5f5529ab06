set stage_input pdn.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc unscanned {name} {
  global unscanned_patterns
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# SCAN ENABLE NET
# SE comes from the AND of scan_en and test_mode, so that scan_en alone never shifts
# the chains in functional mode.
set scan_shift_cell [$block findInst u_scan_shift.u_and]
if {$scan_shift_cell eq "NULL"} { error "no scan enable gate u_scan_shift.u_and" }
set scan_en_net [[$scan_shift_cell findITerm Y] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_shift_en]
  [$scan_shift_cell findITerm Y] connect $scan_en_net
}

# SWAP
# Each DFFHQNxN becomes the SDFHxN of the same threshold under the same name, with SE on
# the scan enable gate. SI stays open until the chains are stitched after placement.
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set kept {}
foreach inst $flops {
  set name [$inst getName]
  if {[unscanned $name]} {
    lappend kept $name
    continue
  }
  regsub {^DFFHQN(x[0-9])_} [[$inst getMaster] getName] {SDFH\1_} twin
  set master [$db findMaster $twin]
  if {$master eq "NULL"} { error "no scan twin $twin for $name" }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
connect_supplies

# REPORT
set report [open $reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "unscanned [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] left unscanned"

write_db $results/scan_swap.odb
write_def $results/scan_swap.def
