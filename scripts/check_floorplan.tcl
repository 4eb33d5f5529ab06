source flow/platform.tcl
source flow/settings.tcl

set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$layout_dir/place_detail.def"}]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc verdict {name ok text} {
  global failures
  puts [format "%s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}

# UTILIZATION
# The figure at the floorplan is the flow's own report; the placed figure is taken here.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_pct [expr {100.0 * $placed_area / $core_area}]

set floorplan_pct ""
set report_file [expr {[info exists ::env(FLOORPLAN_REPORT)] ? $::env(FLOORPLAN_REPORT) : "$layout_dir/reports/floorplan.txt"}]
if {[file exists $report_file]} {
  set channel [open $report_file]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "utilization_pct"} { set floorplan_pct [lindex $line 1] }
  }
  close $channel
}
set target [expr {100.0 * $target_utilization}]
verdict utilization [expr {$floorplan_pct ne "" && abs($floorplan_pct - $target) <= 2.0}] \
  [format "%s%% at floorplan (target %.0f%% +- 2), %.1f%% placed" $floorplan_pct $target $placed_pct]

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
verdict outline [expr {abs($width / $height - $die_aspect) < 0.001 && $width > $height}] \
  [format "die %.3f x %.3f um, ratio %.4f, long edge south" $width $height [expr {$width / $height}]]

# MACROS
# Inside the core, on the manufacturing grid, apart from each other, and with no row or cell
# inside the halo.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] == 13 && [llength $problems] == 0}] \
  "[llength $macros] macros [join $problems {, }]"

set halo [expr {round($macro_halo * $dbu) - 1}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach row [$block getRows] {
  set b [$row getBBox]
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    if {[$b xMin] < $x1 && $x0 < [$b xMax] && [$b yMin] < $y1 && $y0 < [$b yMax]} {
      lappend intruders "row [$row getName] near $name"
    }
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} continue
  set b [$cell getBBox]
  set cx0 [$b xMin]
  set cy0 [$b yMin]
  set cx1 [$b xMax]
  set cy1 [$b yMax]
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
      lappend intruders "[$cell getName] near $name"
    }
  }
}
verdict halo [expr {[llength $intruders] == 0}] \
  "$macro_halo um round every macro [lrange $intruders 0 4]"

# Pins face the middle: mirrored west of it, as drawn east of it (the kit's pins are on the west
# edge of each memory).
set wrong {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $macros {
  if {[string match $queue_pattern [$inst getName]]} continue
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
  set orient [$inst getOrient]
  set pins_east [expr {$orient in {MY R180}}]
  if {$west != $pins_east} { lappend wrong "[$inst getName] $orient" }
}
verdict orientation [expr {[llength $wrong] == 0}] "pins face the middle [join $wrong {, }]"

# PIN SIDES AND ORDER
proc pin_place {name} {
  global block
  set box [[[$block findBTerm $name] getBPins] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set south_prefixes {snoop_* accel_* rank0_* rank1_* clk_mc rst_mc_n}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_place $name] x y
  set south 0
  foreach pattern $south_prefixes {
    if {[string match $pattern $name]} { set south 1 }
  }
  set edge [expr {$y < [$die yMin] + 1000 ? "south" : ($y > [$die yMax] - 1000 ? "north" : "side")}]
  if {($south && $edge ne "south") || (!$south && $edge ne "north")} {
    lappend misplaced "$name $edge"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "south: PHY and command ports, north: the rest [lrange $misplaced 0 4]"

# Byte lanes from the west, each rank 0 read, rank 1 read, rank 0 write, rank 1 write, and the
# command group between lanes 15 and 16.
set order_faults {}
set previous_east -1
for {set lane 0} {$lane < 32} {incr lane} {
  set lane_west ""
  set lane_east ""
  set last -1
  foreach bus {rank0_rd_data rank1_rd_data rank0_wr_data rank1_wr_data} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set x [lindex [pin_place "$bus\[[expr {8 * $lane + $bit}]\]"] 0]
      if {$x <= $last} { lappend order_faults "$bus\[[expr {8 * $lane + $bit}]\]" }
      set last $x
      if {$lane_west eq ""} { set lane_west $x }
      set lane_east $x
    }
  }
  if {$lane_west <= $previous_east} { lappend order_faults "lane $lane" }
  set previous_east $lane_east
  dict set lane_span $lane [list $lane_west $lane_east]
}
set gap_west [lindex [dict get $lane_span 15] 1]
set gap_east [lindex [dict get $lane_span 16] 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match snoop_* $name] || [string match accel_* $name] || [string match *_valid $name] || $name in {clk_mc rst_mc_n}} {
    set x [lindex [pin_place $name] 0]
    if {$x <= $gap_west || $x >= $gap_east} { lappend order_faults "$name outside the command group" }
  }
}
verdict south_order [expr {[llength $order_faults] == 0}] \
  [format "32 lanes, command group %.1f to %.1f um %s" [um $gap_west] [um $gap_east] [lrange $order_faults 0 4]]

# Each read FIFO bank above its eight lanes.
set misaligned {}
set banks [lsort -dictionary [lmap inst $macros {
  if {[string match $read_fifo_pattern [$inst getName]] && [[$inst getMaster] getName] eq "fakeregfile_64x64"} { $inst getName } else { continue }
}]]
foreach name $banks bank {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west [lindex [dict get $lane_span [expr {8 * $bank}]] 0]
  set east [lindex [dict get $lane_span [expr {8 * $bank + 7}]] 1]
  if {$centre < $west || $centre > $east} { lappend misaligned $name }
}
verdict fifo_lanes [expr {[llength $banks] == 4 && [llength $misaligned] == 0}] \
  "read FIFO bank m over lanes 8m to 8m+7 [join $misaligned {, }]"

# ROUTING LAYERS
# The flow's setting, and every signal wire, via and pin of the DEF, stay on M7 or below.
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high {}
# Signal wires are read from the DEF's NETS section, where each segment names its layer.
set channel [open $def_file]
set in_nets 0
set net_name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {!$in_nets} continue
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net_name $name }
  foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M[0-9]+)} $line] {
    set level [[[$block getTech] findLayer $layer] getRoutingLevel]
    if {$level > $top_level} { lappend high $net_name }
  }
}
close $channel
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
verdict routing_layers [expr {$top_level <= 7 && [llength $high] == 0}] \
  "signals on $signal_layers [lrange [lsort -unique $high] 0 4]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its scan_out port, across any
# buffers or inverters that repair put in.
array set roots {}
proc net_roots {net} {
  global roots
  set key [$net getName]
  if {[info exists roots($key)]} { return $roots($key) }
  set roots($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [[$input getMTerm] getName] in {ENA SE S S0 S1}} continue
      set upstream [$input getNet]
      if {$upstream ne "NULL"} { lappend found {*}[net_roots $upstream] }
    }
  }
  set roots($key) [lsort -unique $found]
  return $roots($key)
}

proc domain_of {inst} {
  global clock_ports
  set clocks {}
  foreach root [net_roots [[$inst findITerm CLK] getNet]] {
    if {$root in $clock_ports && $root ne "clk_scan"} { lappend clocks $root }
  }
  expr {[llength $clocks] ? [join $clocks +] : "clk_scan"}
}

proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[[$inst getMaster] getName] ne "" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[lindex [lmap it [$inst getITerms] { if {[$it isOutputSignal]} { set it } else { continue } }] 0] getNet]
      if {$out ne "NULL"} { lappend found {*}[next_flops $out] }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach it [$inst getITerms] {
        if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [reaches_port [$it getNet] $port]} { return 1 }
      }
    }
  }
  return 0
}

# Spare flops, listed by name, stay off the chains and are not counted.
set spares {}
if {[info exists ::env(SPARE_FLOPS)]} {
  set channel [open $::env(SPARE_FLOPS)]
  set spares [split [string trim [read $channel]] \n]
  close $channel
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $spares} { incr scan_flops }
}

set scan_chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set chain_faults {}
set stitched 0
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] open"
    continue
  }
  set members {}
  set next [next_flops [$bterm getNet]]
  while {[llength $next] == 1} {
    set inst [lindex $next 0]
    if {[lsearch -exact $members $inst] >= 0} break
    lappend members $inst
    set next [next_flops [[$inst findITerm QN] getNet]]
  }
  if {[llength $next] > 1} { lappend chain_faults "chain $chain forks" }
  if {[llength $members] == 0} {
    lappend chain_faults "chain $chain empty"
    continue
  }
  set last [lindex $members end]
  if {![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain does not end on scan_out\[$chain\]"
  }
  set domains [lsort -unique [lmap inst $members { domain_of $inst }]]
  if {[llength $domains] != 1} { lappend chain_faults "chain $chain mixes $domains" }
  if {[llength $members] > $scan_max_length} { lappend chain_faults "chain $chain holds [llength $members] flops" }
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
  }
  incr stitched [llength $members]
  set longest [expr {max($longest, [llength $members])}]
}
if {$stitched != $scan_flops} { lappend chain_faults "$stitched of $scan_flops scan flops on chains" }
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    lappend chain_faults "spare flop $name missing"
  }
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  "$scan_chains chains, $stitched flops, longest $longest (at most $scan_max_length) [lrange $chain_faults 0 4]"

# THRESHOLD VOLTAGE MIX
# Share of SLVT among the logic cells; taps, fillers and decaps do not count.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
}
set slvt_pct [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
verdict vt_mix [expr {$logic_cells > 0 && $slvt_pct <= $slvt_limit_pct}] \
  [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt_cells $logic_cells $slvt_pct $slvt_limit_pct]

puts [expr {$failures ? "CHECK FAILED: $failures of the targets missed" : "CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
