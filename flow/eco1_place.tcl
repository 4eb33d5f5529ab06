set stage_input eco1_netlist.odb
set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/load.tcl
source flow/eco1_settings.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1_

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

set touched [dict create]
foreach name [read_lines $results/eco1_touched.txt] { dict set touched $name 1 }
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

set new_registers [dict create]
foreach line [read_lines $results/eco1_registers.txt] { dict set new_registers {*}$line }
set spares [read_lines $results/eco1_spares.txt]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
}

# HOLD THE START CELLS
# Every placed cell is locked while the new ones are legalized, so that only new cells move.
# Fillers go, and the final stage fills again around the new cells.
remove_fillers
set start_status [dict create]
set new_cells {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "NONE" || $status eq "UNPLACED"} {
    lappend new_cells $inst
  } else {
    dict set start_status [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
puts "new cells to place: [llength $new_cells]"

# PHY-FACING CLOCK
# The spine, its delay line and leaves, the PHY-facing registers and their clock nets keep their
# cells and sizes: nothing below may resize or rebuffer them.
set held_cells {}
foreach inst [$block getInsts] {
  if {[string match clk_mc_spine_* [$inst getName]] || [string match clk_mc_leaf_* [$inst getName]]} {
    lappend held_cells $inst
    set net [[$inst findITerm Y] getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { [$iterm getInst] setDoNotTouch 1 }
    }
  }
}
[[[$block findInst u_occ_mc.u_or.u_or] findITerm Y] getNet] setDoNotTouch 1
foreach inst $held_cells { $inst setDoNotTouch 1 }

# FIRST PLACES
# Each new gate and register starts at the mean place of the placed cells that it shares a net
# with, counted over nets of up to 24 pins, in rounds so that cones fill in from their ends;
# a cell that reaches placed cells only over larger nets (a tie) takes those in a last round.
# Spare islands stand on a grid over the core.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set placed [dict create]
foreach name $spares {
  regexp {^eco1_spare_(\d+)_(\d+)_} $name -> column row
  set x [expr {$core_x0 + ($core_x1 - $core_x0) * ($column + 0.5) / $spare_columns}]
  set y [expr {$core_y0 + ($core_y1 - $core_y0) * ($row + 0.5) / $spare_rows}]
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  dict set placed $name 1
}
for {set round 0} {$round < 9} {incr round} {
  set pin_limit [expr {$round < 8 ? 24 : 100000}]
  set moved 0
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $pin_limit} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set status [$neighbour getPlacementStatus]
        if {$status in {NONE UNPLACED}} continue
        lassign [centre $neighbour] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} continue
    $inst setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    incr moved
  }
  if {$moved == 0 && $round >= 8} break
}
set unplaced [lmap inst $new_cells { if {[dict exists $placed [$inst getName]]} continue; $inst getName }]
if {[llength $unplaced]} { error "[llength $unplaced] new cells have no placed neighbour, such as [lindex $unplaced 0]" }

# LEGALIZE
detailed_placement
check_placement -verbose

# CLOCKS OF THE NEW REGISTERS
# Each new register takes the nearest leaf buffer of its domain's core tree, up to a few new
# registers a leaf. Leaves are found by walking each leaf net's drivers up to a controller.
proc clock_root {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKBUF|HB)} $master]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set domain_roots {u_occ_mc.u_or.u_or clk_mc u_occ_mac.u_or.u_or clk_mac u_clkmux_reg.u_or.u_or clk_reg}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set root [clock_root $net]
  if {![dict exists $domain_roots $root]} continue
  dict lappend leaves [dict get $domain_roots $root] [list $inst 0]
}
dict for {domain items} $leaves { puts "core tree leaves of $domain: [llength $items]" }

proc nearest {candidates x y limit} {
  set best -1
  set best_distance 1e9
  set index 0
  foreach item $candidates {
    lassign $item inst used
    if {$used < $limit} {
      lassign [centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} { error "no free driver left" }
  return $best
}

set clock_report {}
dict for {name domain} $new_registers {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set items [dict get $leaves $domain]
  set index [nearest $items $x $y [dict get $new_sinks_per_leaf $domain]]
  lassign [lindex $items $index] leaf used
  lset items $index 1 [expr {$used + 1}]
  dict set leaves $domain $items
  set net [[$leaf findITerm Y] getNet]
  [$inst findITerm CLK] connect $net
  touch $net
  lappend clock_report "$name [$leaf getName]"
}

# SCAN ENABLE
# Each new register takes the SE net of the nearest scan flop of the release, a few new pins a
# net. The release's repairs built parts of the scan enable tree from inverter pairs, so a leaf
# buffer's output can carry the inverted enable; a net that already drives SE pins cannot.
set enable_flops {}
set enable_items [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $start_status [$inst getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} continue
  dict lappend enable_items [$net getName] [llength $enable_flops]
  lappend enable_flops [list $inst 0]
}
set enable_used [dict create]
dict for {name domain} $new_registers {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set index [nearest $enable_flops $x $y 1]
  set net [[[lindex $enable_flops $index 0] findITerm SE] getNet]
  set net_name [$net getName]
  dict incr enable_used $net_name
  if {[dict get $enable_used $net_name] >= $new_enable_pins_per_leaf} {
    foreach item [dict get $enable_items $net_name] { lset enable_flops $item 1 1 }
  }
  [$inst findITerm SE] connect $net
  touch $net
}

# CHAINS
# Each chain is traced from its scan_in port through the port's buffers to its first flop. The
# new registers of a domain go ahead of the first flops of that domain's chains that lie
# nearest, up to 400 flops a chain, in nearest-neighbour order. Only SI pins are rewired: the
# chain ends are left alone, because the last flops' outputs also feed the logic, some of it
# through the scan_out buffers.
proc first_flop {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { error "scan path [$net getName] has [llength $loads] loads" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$load getMTerm] getName] ne "SI"} { error "scan path [$net getName] ends on [$inst getName]" }
      return $load
    }
    if {![regexp {^(BUF|HB|INV)} $master]} { error "scan path [$net getName] passes [$inst getName] ($master)" }
    set net [[$inst findITerm Y] getNet]
  }
  error "scan path of [$net getName] is too long"
}

proc chain_length {first} {
  set count 0
  set inst [$first getInst]
  while {$inst ne ""} {
    incr count
    set next ""
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets] && $next eq ""} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set other [$iterm getInst]
        set master [[$other getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $other
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend nets [[$other findITerm Y] getNet]
        }
      }
    }
    set inst $next
    if {$count > 1000} { error "chain of [[$first getInst] getName] does not end" }
  }
  return $count
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set first [first_flop [$bterm getNet]]
  set root [clock_root [[[$first getInst] findITerm CLK] getNet]]
  set domain [expr {[dict exists $domain_roots $root] ? [dict get $domain_roots $root] : "none"}]
  lappend chains [list [$bterm getName] $first $domain [chain_length $first]]
}

set stitched {}
foreach domain {clk_mc clk_reg clk_mac} {
  set members {}
  dict for {name register_domain} $new_registers {
    if {$register_domain eq $domain} { lappend members [$block findInst $name] }
  }
  if {![llength $members]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mid_x [expr {$sum_x / [llength $members]}]
  set mid_y [expr {$sum_y / [llength $members]}]
  set ranked {}
  foreach chain $chains {
    lassign $chain port first chain_domain length
    if {$chain_domain ne $domain || $length >= $scan_max_length} continue
    lassign [centre [$first getInst]] x y
    lappend ranked [list [expr {abs($x - $mid_x) + abs($y - $mid_y)}] $chain]
  }
  foreach item [lsort -real -index 0 $ranked] {
    if {![llength $members]} break
    lassign [lindex $item 1] port first chain_domain length
    set room [expr {$scan_max_length - $length}]
    # The walk starts at the first flop and runs backwards, so the chain ends up entering the
    # new registers far from it and leaving them beside it.
    set order {}
    set current [$first getInst]
    while {[llength $order] < $room && [llength $members]} {
      lassign [centre $current] cx cy
      set best 0
      set best_distance 1e9
      set index 0
      foreach inst $members {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set current [lindex $members $best]
      set order [linsert $order 0 $current]
      set members [lreplace $members $best $best]
    }
    set input_net [$first getNet]
    touch $input_net
    $first disconnect
    foreach inst $order {
      [$inst findITerm SI] connect $input_net
      set input_net [[$inst findITerm QN] getNet]
      if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block ${prefix}scan_[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]]
        [$inst findITerm QN] connect $input_net
      }
      touch $input_net
    }
    $first connect $input_net
    lappend stitched [list $port $length [llength $order]]
  }
  if {[llength $members]} { error "[llength $members] new $domain registers found no chain with room" }
}

# REPAIR OF THE NEW LOGIC
# Only new cells may be sized: every start cell is dont_touch here, which also keeps the
# PHY-facing registers and the spine as they are. Setup repair only sizes and swaps thresholds,
# because its buffers would land on the frozen logic's near-critical nets as well, and it makes
# no change to the clock tree. Hold repair aims at 0, so that it buffers only the new paths.
set start_cells [lmap inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst getName } else continue
}]
set start_touch [dict create]
foreach name $start_cells {
  set inst [$block findInst $name]
  dict set start_touch $name [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap} -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {NONE UNPLACED}} { error "repair left [$inst getName] unplaced" }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
dict for {name flag} $start_touch {
  [$block findInst $name] setDoNotTouch $flag
}

# WIRES OF THE CHANGED NETS
# Every net whose pins changed loses its wires, for the router to lay again.
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets to route again: $destroyed"

set channel [open $results/eco1_start_cells.txt w]
puts $channel [join [lsort [dict keys $start_status]] \n]
close $channel

# START CELLS BACK
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}

# REPORTS
set report [open $reports/eco1_place.txt w]
puts $report "new cells placed [llength $new_cells]"
puts $report "nets to route again $destroyed"
foreach item $stitched {
  lassign $item port length added
  puts $report [format "chain %-13s %3d + %3d = %3d" $port $length $added [expr {$length + $added}]]
}
foreach line $clock_report { puts $report "clock $line" }
close $report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

connect_supplies
write_db $results/eco1_place.odb
write_def $results/eco1_place.def
