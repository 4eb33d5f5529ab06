set stage_input route_shift.odb
set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

# The spine is balanced on placement estimates, and the routed leaf wires leave the leaves' windows
# spread over 5 ps (r17), against about 2.5 ps that the window leaves once the derates are in. Each
# leaf is sized again here on the extracted wires.

# The wires are extracted by OpenROAD from a DEF, as sign-off extracts them. The layout tool's
# own extraction read 9% more wire capacitance on the r19 layout (101.1 against 92.1 pF), which
# moved the leaves by about 1 ps, and put 312 registers outside the window at sign-off.
proc extract_wires {} {
  global results reports
  write_def $results/clock_trim_wires.def
  set ::env(EXTRACT_DEF) $results/clock_trim_wires.def
  set ::env(EXTRACT_SPEF) $results/clock_trim.spef
  exec openroad -exit -no_init flow/extract.tcl > $reports/clock_trim_extract.log 2>@1
  read_spef $results/clock_trim.spef
}

# ARRIVALS
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 -scene slow [get_pins $pin] }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  error "no arrival at $pin"
}

proc leaf_sinks {leaf} {
  set sinks {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  return $sinks
}

# Room left in the window at the leaf's earliest early and latest late arrival, negative outside,
# and the slowest edge at its registers.
proc leaf_check {leaf {pins {}}} {
  global phy_window_ps
  if {![llength $pins]} { set pins [leaf_sinks $leaf] }
  set room 1e9
  set slew 0.0
  foreach pin $pins {
    lassign [arrival $pin] early late
    set room [expr {min($room, $early - $phy_window_ps(low), $phy_window_ps(high) - $late)}]
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
  }
  list $room $slew
}

proc least_room {} {
  global leaves
  set least 1e9
  foreach leaf $leaves { set least [expr {min($least, [lindex [leaf_check $leaf] 0])}] }
  return $least
}

# The two registers that bound a leaf's window, its earliest and its latest, stand for the leaf
# while cells are tried.
proc leaf_bounds {leaf} {
  set first ""
  set last ""
  foreach pin [leaf_sinks $leaf] {
    lassign [arrival $pin] early late
    if {$first eq "" || $early < $first_early} {
      set first $pin
      set first_early $early
    }
    if {$last eq "" || $late > $last_late} {
      set last $pin
      set last_late $late
    }
  }
  lsort -unique [list $first $last]
}

# A leaf's room from its two bounding registers, and none with too slow an edge.
proc leaf_room {leaf} {
  global bounds leaf_trim_slew
  lassign [leaf_check $leaf [dict get $bounds [$leaf getName]]] room slew
  expr {$slew <= $leaf_trim_slew ? $room : -1e9}
}

# Room summed over the leaves, each counted up to the room that a leaf needs.
proc spine_score {} {
  global leaves bounds leaf_trim_room
  set score 0.0
  set least 1e9
  foreach leaf $leaves {
    set room [leaf_room $leaf]
    set score [expr {$score + min($room, $leaf_trim_room)}]
    set least [expr {min($least, $room)}]
  }
  list $score $least
}

# Among the masters, the one that gives the highest score; the cell keeps its own on a tie.
proc best_master {cell masters score_command} {
  global db
  set best [[$cell getMaster] getName]
  set best_score [lindex [{*}$score_command] 0]
  foreach master $masters {
    $cell swapMaster [$db findMaster $master]
    set score [lindex [{*}$score_command] 0]
    if {$score > $best_score + 0.001} {
      set best $master
      set best_score $score
    }
  }
  $cell swapMaster [$db findMaster $best]
  return $best
}

# Room summed over the leaves of one tap.
proc tap_score {tap} {
  global tap_leaves leaf_trim_room
  set score 0.0
  foreach leaf [dict get $tap_leaves [$tap getName]] {
    set score [expr {$score + min([leaf_room $leaf], $leaf_trim_room)}]
  }
  list $score
}

# CELLS
set leaves {}
set line {}
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_mc_leaf_* $name]} {
    lappend leaves $inst
  } elseif {[string match clk_mc_spine_pad_* $name] || $name eq "clk_mc_spine_head"} {
    lappend line $inst
  } elseif {[string match clk_mc_spine_${spine_levels}_* $name]} {
    lappend taps $inst
  }
}
set tap_leaves [dict create]
foreach tap $taps {
  set below {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend below [$iterm getInst] }
  }
  dict set tap_leaves [$tap getName] $below
}
set cells [concat $line $taps $leaves]
set original [dict create]
foreach cell $cells {
  $cell setDoNotTouch 0
  dict set original [$cell getName] [[$cell getMaster] getName]
}

# PASSES
# The delay line ahead of the spine first moves all leaves together to where most of them have
# room, since the spine was centred on placement estimates. Every leaf still short of room then
# takes the drive and flavour that leave its registers the most room at both ends of the window.
# A leaf's input loads its tap, which moves its neighbours a little, so the leaves are sized
# twice; the routed wires then move them again, so passes repeat until every leaf is inside.
for {set pass 1} {$pass <= $leaf_trim_passes} {incr pass} {
  extract_wires
  set least [least_room]
  puts [format "clk_mc leaves, pass %d: least room %.2f ps" $pass $least]
  if {$least >= $leaf_trim_goal} break

  set bounds [dict create]
  foreach leaf $leaves { dict set bounds [$leaf getName] [leaf_bounds $leaf] }
  set before [dict create]
  foreach cell $cells { dict set before [$cell getName] [[$cell getMaster] getName] }

  # Later passes leave the delay line alone, because a new line moves every leaf again once
  # rerouted. A tap moves only its own leaves, in finer steps than a leaf's own sizes.
  if {$pass <= $spine_trim_passes} {
    foreach cell $line {
      best_master $cell $clock_eco_buffers spine_score
    }
    puts [format "clk_mc leaves, pass %d: line sized, score %.2f, least room %.2f ps" $pass {*}[spine_score]]
  }
  foreach tap $taps {
    set short 0
    foreach leaf [dict get $tap_leaves [$tap getName]] {
      if {[leaf_room $leaf] < $leaf_trim_room} { set short 1 }
    }
    if {$short} { best_master $tap $clock_eco_buffers [list tap_score $tap] }
  }
  puts [format "clk_mc leaves, pass %d: taps sized, score %.2f, least room %.2f ps" $pass {*}[spine_score]]
  for {set round 0} {$round < 2} {incr round} {
    foreach leaf $leaves {
      if {[leaf_room $leaf] >= $leaf_trim_room} continue
      best_master $leaf $clock_eco_buffers [list leaf_room $leaf]
    }
  }
  puts [format "clk_mc leaves, pass %d: leaves sized, score %.2f, least room %.2f ps" $pass {*}[spine_score]]

  # The trial swaps are undone, and only the chosen cells change while the router follows the edits.
  # A pass that changes no cell ends the passes, since the next would find the same.
  set chosen [dict create]
  set changed 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    dict set chosen [$cell getName] $master
    if {$master ne [dict get $before [$cell getName]]} { incr changed }
    $cell swapMaster [$db findMaster [dict get $before [$cell getName]]]
  }
  puts "clk_mc leaves, pass $pass: $changed cells resized"
  if {!$changed} break
  global_route -start_incremental
  foreach cell $cells {
    set master [dict get $chosen [$cell getName]]
    if {$master ne [dict get $before [$cell getName]]} { $cell swapMaster [$db findMaster $master] }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7
}

# HELD WIRES
# Every reroute above moves the leaves again by up to 1 ps, which is more than the window leaves.
# The last pass therefore changes only the threshold flavour of a cell, whose outline and pins
# are the same in the kit's three libraries, so that the routed wires and their extraction hold.
proc flavours {cell} {
  regsub {_(L|R|SL)$} [[$cell getMaster] getName] {} base
  list ${base}_L ${base}_R ${base}_SL
}

extract_wires
puts [format "clk_mc leaves, held wires: least room %.2f ps" [least_room]]
set bounds [dict create]
foreach leaf $leaves { dict set bounds [$leaf getName] [leaf_bounds $leaf] }
for {set round 0} {$round < 2} {incr round} {
  foreach cell $line {
    best_master $cell [flavours $cell] spine_score
  }
  foreach tap $taps {
    best_master $tap [flavours $tap] [list tap_score $tap]
  }
  foreach leaf $leaves {
    if {[leaf_room $leaf] >= $leaf_trim_room} continue
    best_master $leaf [flavours $leaf] [list leaf_room $leaf]
  }
  puts [format "clk_mc leaves, held wires, round %d: score %.2f, least room %.2f ps" $round {*}[spine_score]]
}
set_dont_touch [get_cells {clk_mc_leaf_* clk_mc_spine_*}]

# REPORTS
puts [format "clk_mc leaves: least room %.2f ps" [least_room]]
set report [open $reports/clock_trim.txt w]
foreach cell [concat $line $taps] {
  puts $report [format "%-20s %-22s -> %s" [$cell getName] [dict get $original [$cell getName]] \
    [[$cell getMaster] getName]]
}
foreach leaf $leaves {
  lassign [leaf_check $leaf] margin slew
  puts $report [format "%-20s %-22s -> %-22s room %6.2f ps  slew %5.1f ps" [$leaf getName] \
    [dict get $original [$leaf getName]] [[$leaf getMaster] getName] $margin $slew]
}
close $report
check_constraints
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
detailed_route -check_only -output_drc $reports/clock_trim_drc.rpt

connect_supplies
write_db $results/clock_trim.odb
write_def $results/clock_trim.def
