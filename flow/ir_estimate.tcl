set stage_input cts.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance, so they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# POWER
# Every signal toggles at the timer's default rate, and each memory macro draws 2 mW.
set_power_activity -global -activity 0.1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002
  }
}
report_power > $reports/ir_power.txt

# BUMPS
# Bumps of each rail stand on a square grid of bump_pitch over the block, VDD and VSS offset by
# half a pitch in x. Each bump feeds its nearest M9 strap of the net as a line of points under
# its pad, not one point.
proc strap_centres {net_name} {
  global block dbu
  set xs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  lsort -real -unique $xs
}

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

foreach {net offset level} [list VDD 0.0 0.63 VSS [expr {$bump_pitch / 2.0}] 0.0] {
  set straps [strap_centres $net]
  set file $reports/ir_sources_$net.txt
  set channel [open $file w]
  set bumps 0
  for {set bx [expr {$offset + $bump_pitch / 2.0}]} {$bx < $width} {set bx [expr {$bx + $bump_pitch}]} {
    set nearest [lindex $straps 0]
    foreach x $straps {
      if {abs($x - $bx) < abs($nearest - $bx)} { set nearest $x }
    }
    for {set by [expr {$bump_pitch / 2.0}]} {$by < $height} {set by [expr {$by + $bump_pitch}]} {
      for {set step [expr {-$bump_pad / 2.0}]} {$step <= $bump_pad / 2.0} {set step [expr {$step + 2.0}]} {
        puts $channel [format "%.3f, %.3f, 1.0, %.3f" $nearest [expr {$by + $step}] $level]
      }
      incr bumps
    }
  }
  close $channel
  puts "$net: $bumps bumps"
  analyze_power_grid -net $net -vsrc $file -voltage_file $reports/ir_$net.csv
}
