lassign $argv usage_file results_file table_file
if {$table_file eq ""} {
  error "usage: tclsh tools/unit_table.tcl CELL_USAGE RESULTS TABLE"
}

# CELL USAGE BY MODULE
# Each block of the report holds the module's own cells and the count of each module below it,
# which has a block of its own. Any line that fits none of the known forms stops the table.
set module ""
set modules {}
set usage [open $usage_file]
set line_number 0
while {[gets $usage line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq ""} continue
  if {[regexp {^=== (.+) ===$} $text -> module]} {
    if {[dict exists $modules $module]} { error "$usage_file:$line_number: module $module twice" }
    dict set modules $module {cells {} area {} rows 0 sum_cells 0 sum_area 0.0 registers 0 macros 0 submodules 0 children {}}
    continue
  }
  if {$module eq ""} { error "$usage_file:$line_number: line before the first module: $text" }
  if {[regexp {^\d+\s+- port(s| bits)$} $text]} continue
  if {[regexp {^(\d+)\s+- submodules$} $text -> row_count]} {
    dict set modules $module submodules $row_count
    continue
  }
  if {[regexp {^(\d+)\s+-\s+(\S+)$} $text -> row_count child]} {
    dict with modules $module { lappend children $child $row_count }
    continue
  }
  if {[regexp {^Chip area for (top )?module } $text]} continue
  if {[regexp {^of which used for sequential elements: } $text]} continue
  if {[regexp {^(\d+)\s+([0-9.]+)\s+cells$} $text -> row_count row_area]} {
    dict set modules $module cells $row_count
    dict set modules $module area $row_area
    continue
  }
  if {[regexp {^(\d+)\s+([0-9.]+)\s+(\S+)$} $text -> row_count row_area cell]} {
    dict with modules $module {
      incr rows
      incr sum_cells $row_count
      set sum_area [expr {$sum_area + $row_area}]
      if {[string match DFF* $cell]} { incr registers $row_count }
      if {[string match fake* $cell]} { incr macros $row_count }
    }
    continue
  }
  error "$usage_file:$line_number: unparsed line: $text"
}
close $usage

if {![dict exists $modules "design hierarchy"]} { error "$usage_file: no design hierarchy section" }
set whole [dict get $modules "design hierarchy"]
dict unset modules "design hierarchy"

dict for {name stats} $modules {
  dict with stats {
    if {$cells eq ""} { error "$usage_file: module $name has no cell total" }
    # Each area in the report is rounded to 0.001 um2.
    if {$sum_cells != $cells || abs($sum_area - $area) > 0.001 * ($rows + 1)} {
      error "$usage_file: module $name lists $sum_cells cells in $sum_area um2 against $cells in $area"
    }
    if {[tcl::mathop::+ 0 {*}[dict values $children]] != $submodules} {
      error "$usage_file: module $name lists other submodules than its count of $submodules"
    }
    foreach child [dict keys $children] {
      if {![dict exists $modules $child]} { error "$usage_file: module $child has no block" }
    }
  }
}

# TOP
set top_modules [dict keys $modules]
dict for {name stats} $modules {
  foreach child [dict keys [dict get $stats children]] {
    set top_modules [lsearch -all -inline -not -exact $top_modules $child]
  }
}
if {[llength $top_modules] != 1} { error "$usage_file: not one top module: $top_modules" }
set top [lindex $top_modules 0]

# UNITS BY MODULE
# A module of these names, with its variants (m$1, m__hash), starts a unit. Every other module
# is counted in the unit above it.
set units {
  cmd_tracker issue_unit snoop_in cmd_queue batch_ctrl rd_capture wr_stage mc_core
  read_xfer result_xfer desc_xfer
  mac_lane mac_array reduce_sigmoid grad_mem weight_mem mac_sequencer mac_core
  reg_port occ clock_mux reset_sync scan_shift hoki_nda
}

set totals {}
foreach unit $units {
  dict set totals $unit {instances 0 cells 0 registers 0 macros 0 area 0.0}
}

proc walk {module copies parent_unit} {
  global modules totals units walked
  incr walked $copies
  set base [regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $module ""]
  set unit [expr {$base in $units ? $base : $parent_unit}]
  if {$unit eq ""} { error "module $module lies in no unit" }
  set stats [dict get $modules $module]
  dict with totals $unit {
    if {$unit ne $parent_unit} { incr instances $copies }
    incr cells [expr {$copies * [dict get $stats cells]}]
    incr registers [expr {$copies * [dict get $stats registers]}]
    incr macros [expr {$copies * [dict get $stats macros]}]
    set area [expr {$area + $copies * [dict get $stats area]}]
  }
  dict for {child count} [dict get $stats children] {
    walk $child [expr {$copies * $count}] $unit
  }
}

set walked 0
walk $top 1 ""

# TOTALS AGAINST THE REPORT
set sum_cells 0
set sum_registers 0
set sum_area 0.0
dict for {unit stats} $totals {
  if {[dict get $stats instances] == 0} { error "unit $unit has no instance" }
  incr sum_cells [dict get $stats cells]
  incr sum_registers [dict get $stats registers]
  set sum_area [expr {$sum_area + [dict get $stats area]}]
}

set reported_registers ""
set results [open $results_file]
while {[gets $results line] >= 0} {
  regexp {^registers (\d+)$} $line -> reported_registers
}
close $results
if {$reported_registers eq ""} { error "$results_file: no register count" }

set failures {}
if {$sum_cells != [dict get $whole cells]} {
  lappend failures "cells by instance $sum_cells, hierarchy total [dict get $whole cells]"
}
if {abs($sum_area - [dict get $whole area]) > 0.001 * ($walked + 1)} {
  lappend failures [format "area by instance %.3f, hierarchy total %.3f" $sum_area [dict get $whole area]]
}
if {$sum_registers != [dict get $whole registers] || $sum_registers != $reported_registers} {
  lappend failures "registers by instance $sum_registers, hierarchy total [dict get $whole registers], results $reported_registers"
}

# TABLE
set table [open $table_file w]
puts $table [format "%-15s %9s %8s %9s %6s %10s" unit instances cells registers macros area]
dict for {unit stats} $totals {
  dict with stats {
    puts $table [format "%-15s %9d %8d %9d %6d %10.1f" $unit $instances $cells $registers $macros $area]
  }
}
puts $table [format "%-15s %9s %8d %9d %6s %10.1f" total "" $sum_cells $sum_registers "" $sum_area]
puts $table [format "%-15s %9s %8d %9d %6s %10.1f" hierarchy "" [dict get $whole cells] \
  [dict get $whole registers] "" [dict get $whole area]]
close $table

if {[llength $failures]} {
  foreach failure $failures { puts stderr "unit table: $failure" }
  exit 1
}
puts "unit table: $sum_cells cells, $sum_registers registers, [format %.1f $sum_area] um2, equal to the hierarchy total"
