source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc unscanned {name} {
  global unscanned_patterns
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# NETLIST AREA AFTER THE SCAN SWAP
# Each DFFHQN flop that will be scanned counts with the area of its SDFH twin.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} twin] && ![unscanned [$inst getName]]} {
    set master [[ord::get_db] findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# OUTLINE
# Die 2:1 with the margin on every side; the tap count follows the core, so the size is found twice.
# The core height is a multiple of 2.16 um (eight rows, 45 M4 tracks), so that macros flush with
# the north edge keep their pins on M4 tracks.
set tap_area 0.0
set tap_master [[ord::get_db] findMaster $tap_cell]
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}]
  set m $core_margin
  set a $die_aspect
  set die_height [expr {((($a + 1.0) * $m) + sqrt(pow(($a + 1.0) * $m, 2) - $a * (4.0 * $m * $m - $core_area))) / $a}]
  set die_height [expr {round(($die_height - 2.0 * $m) / 2.16) * 2.16 + 2.0 * $m}]
  set die_width [expr {$a * $die_height}]
  set core_width [expr {$die_width - 2.0 * $m}]
  set core_height [expr {$die_height - 2.0 * $m}]
  set rows [expr {round($core_height / 0.27)}]
  set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
  set tap_area [expr {$taps * [area_um2 $tap_master]}]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# SOUTH PIN ORDER
# PHY byte lanes from the west, four bytes a lane: rank 0 read, rank 1 read, rank 0 write,
# rank 1 write. The command group takes the middle between lanes 15 and 16.
proc lane_pins {lane} {
  set pins {}
  foreach bus {rank0_rd_data rank1_rd_data rank0_wr_data rank1_wr_data} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend pins "$bus\[[expr {8 * $lane + $bit}]\]"
    }
  }
  return $pins
}

proc slot_pins {prefix} {
  set widths {valid 1 cmd 4 rank 1 bank 5 row 18 col 11}
  set pins {}
  for {set slot 0} {$slot < 4} {incr slot} {
    foreach {field width} $widths {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "${prefix}_$field\[[expr {$width * $slot + $bit}]\]"
      }
    }
  }
  return $pins
}

set south {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend south {*}[lane_pins $lane]
}
set command_start [llength $south]
lappend south rank0_rd_valid rank1_rd_valid {*}[slot_pins snoop] clk_mc rst_mc_n
lappend south {*}[slot_pins accel] rank0_wr_valid rank1_wr_valid
set command_end [expr {[llength $south] - 1}]
for {set lane 16} {$lane < 32} {incr lane} {
  lappend south {*}[lane_pins $lane]
}

# NORTH PIN ORDER
# Register port at the centre with clk_mac beside it, test pins west, chain ends at both sides.
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set scan_chains [llength [lsearch -all $ports {scan_in*}]]
set north {}
for {set chain 0} {$chain < $scan_chains / 2} {incr chain} {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north test_mode scan_en capture_trigger clk_scan clk_reg rst_reg_n reg_req reg_write
for {set bit 0} {$bit < 12} {incr bit} { lappend north "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend north "reg_wdata\[$bit\]" }
lappend north clk_mac rst_mac_n reg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend north "reg_rdata\[$bit\]" }
for {set chain [expr {$scan_chains / 2}]} {$chain < $scan_chains} {incr chain} {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set ordered [concat $south $north]
foreach name $ports {
  if {$name ni $ordered} { error "port $name has no place in the pin order" }
}
foreach name $ordered {
  if {$name ni $ports} { error "pin order names $name, which the netlist lacks" }
}

# PIN PLACEMENT
# Pins sit on the vertical tracks of their layer (offset 0.012, pitch 0.048).
proc on_track {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

set south_pitch [expr {floor(($core_width / [llength $south]) / 0.048) * 0.048}]
set south_x0 [expr {$core_x0 + ($core_width - $south_pitch * ([llength $south] - 1)) / 2.0}]
suppress_message PPL 70
set pin_x {}
set index 0
foreach name $south {
  set x [on_track [expr {$south_x0 + $index * $south_pitch}]]
  dict set pin_x $name $x
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  incr index
}

set north_x0 [expr {($die_width - $north_pin_pitch * ([llength $north] - 1)) / 2.0}]
set index 0
foreach name $north {
  set x [on_track [expr {$north_x0 + $index * $north_pin_pitch}]]
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
  incr index
}

# MACROS
# Each macro is found by master and instance name; the index in the name orders a group.
proc macro_group {master pattern count} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master macros matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc lane_centre {first last} {
  global pin_x
  set west [dict get $pin_x "rank0_rd_data\[[expr {8 * $first}]\]"]
  set east [dict get $pin_x "rank1_wr_data\[[expr {8 * $last + 7}]\]"]
  expr {($west + $east) / 2.0}
}

# Lower-left corners are snapped to 0.432 um in x (sites and M5 tracks) and 0.048 um in y
# (M4 tracks), so that the macro pins land on routing tracks. A macro as drawn has its M4 pin
# column on an M5 track there, and the router then runs M5 down the column and shorts
# neighbouring pins, so it moves by pin_column_offset, which puts the column where a mirrored
# macro's falls, between two M5 tracks.
proc put_macro {name x_centre y orient} {
  global block dbu pin_column_offset
  set inst [$block findInst $name]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {round(($x_centre - $width / 2.0) / 0.432) * 0.432}]
  if {$orient eq "R0"} {
    set x [expr {$x + $pin_column_offset}]
  }
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc macro_height {name} {
  global block dbu
  expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}
}

# Pins face the middle of the die: west half mirrored (pins east), east half as drawn (pins west).
proc facing {x_centre} {
  global core_x0 core_width
  expr {$x_centre < $core_x0 + $core_width / 2.0 ? "MY" : "R0"}
}

set band_top [expr {$core_y0 + $io_band_height}]

set read_fifos [macro_group fakeregfile_64x64 $read_fifo_pattern 4]
foreach name $read_fifos bank {0 1 2 3} {
  set x [lane_centre [expr {8 * $bank}] [expr {8 * $bank + 7}]]
  put_macro $name $x $band_top [facing $x]
}

# Result FIFO halves stand between the two read FIFO banks of each half.
set result_fifos [macro_group fakeregfile_64x64 $result_fifo_pattern 2]
foreach name $result_fifos half {0 1} {
  set x [lane_centre [expr {16 * $half + 4}] [expr {16 * $half + 11}]]
  put_macro $name $x $band_top [facing $x]
}

# Lanes run west to east across the north half; each grad_mem serves two, each weight_mem four.
set grads [macro_group fakeregfile_128x64 $grad_pattern 4]
foreach name $grads index {0 1 2 3} {
  set x [expr {$core_x0 + $core_width * (2 * $index + 1) / 8.0}]
  put_macro $name $x [expr {$core_y1 - [macro_height $name]}] [facing $x]
}

set weights [macro_group fakeram7_128x64 $weight_pattern 2]
foreach name $weights index {0 1} {
  set x [expr {$core_x0 + $core_width * (4 * $index + 2) / 8.0}]
  put_macro $name $x [expr {$core_y1 - [macro_height $name]}] [facing $x]
}

set queue [macro_group fakeram7_64x28 $queue_pattern 1]
put_macro $queue [expr {$core_x0 + $core_width / 2.0}] [expr {$band_top + 16.0}] R0

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [area_um2 [$inst getMaster]]}]
    incr taps
  }
}
set core_area [expr {$core_width * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
set report [open $reports/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "taps %d" $taps]
puts $report [format "scan_flops %d" $flops]
puts $report [format "utilization_pct %.2f" $utilization]
puts $report [format "south_pin_pitch_um %.3f" $south_pitch]
puts $report "command_group [dict get $pin_x [lindex $south $command_start]] [dict get $pin_x [lindex $south $command_end]]"
close $report
puts [format "floorplan: die %.2f x %.2f um, utilization %.1f%%" $die_width $die_height $utilization]

write_db $results/floorplan.odb
write_def $results/floorplan.def
