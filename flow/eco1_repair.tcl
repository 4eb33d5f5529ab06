source flow/platform.tcl
source flow/settings.tcl
source flow/eco1_settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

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
read_def $results/eco1_route.def
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# EXTRACTED WIRES
set ::env(EXTRACT_DEF) $results/eco1_route.def
set ::env(EXTRACT_SPEF) $results/eco1_route.spef
exec openroad -exit -no_init flow/extract.tcl > $reports/eco1_repair_extract.log 2>@1
read_spef $results/eco1_route.spef

# PORT BUDGETS
# Sign-off counts the port delays from the mean clock arrival at a clock's registers. The
# constraints' helper in the layout tool takes the clock pin nearest that mean, macros' pins
# included, which gave the release's flow a memory's clock pin. Here the reference is the
# register clock pin nearest the mean at the slow corner, macros left out.
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp "\\([get_full_name [get_clocks $clock]] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
    }
  }
  if {![llength $arrivals]} { error "no register of $clock has an arrival" }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 0 [lmap item $arrivals {
    list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0] [lindex $item 1]
  }]] 0]
  list $mean {*}[lrange $best 1 2]
}
set budget_report [open $reports/eco1_budgets.txt w]
foreach clock {clk_mc clk_reg} {
  lassign [register_mean $clock] mean pin arrival
  dict set budget_pins $clock $pin
  puts $budget_report [format "%-8s mean %.4f ps, reference %s at %.4f ps" $clock $mean [get_full_name $pin] $arrival]
}
close $budget_report
proc at_mean_arrival {clock} {
  global budget_pins
  list -clock $clock -reference_pin [dict get $budget_pins $clock]
}
source constraints/south.sdc
set register_clock clk_reg
source constraints/north.sdc

# START CELLS
# Only the ECO's cells may change; every cell of the release stays as it is.
set start_cells [read_lines $results/eco1_start_cells.txt]
set start_status [dict create]
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "the start cell $name is missing" }
  dict set start_status $name [$inst getPlacementStatus]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 0 -sequence {size vt_swap} -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# CHANGED CELLS
# A resized or added cell's nets lose their wires, for the next round of routing.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "repair removed the start cell $name" }
  $inst setPlacementStatus [dict get $start_status $name]
}
puts "cells added or resized by the repair: [llength $changed]"
set report [open $reports/eco1_repair.txt w]
puts $report "changed [llength $changed]"
foreach name $changed { puts $report $name }
close $report

write_def $results/eco1_repair.def
