set stage_input place_detail.odb
set timing_corners {slow SS fast FF}
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The kit's clock wire figure (51 ohm/um) is far above the M5 that the trunks take.
set_wire_rc -clock -layer M5

# PORT REGISTERS
# The registers next to the south pins, found from the ports through at most four buffers or
# two-input gates (the command pins are gated by the reset after their registers).
proc port_registers {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(snoop_|accel_|rank[01]_)} [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
            lappend found $inst
          } elseif {[regexp {^(BUF|INV|HB)} $master] || (!$input && [regexp {^(AND2|NOR2|NAND2|OR2)} $master])} {
            foreach other [$inst getITerms] {
              if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  lsort -unique $found
}

proc output_net {inst_name pin} {
  global block
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "$inst_name/$pin drives nothing" }
  return $net
}

proc new_buffer {name master x y input output} {
  global block db dbu
  $output setSigType CLOCK
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# CLOCK PORT BUFFERS
# Each clock port drives its controllers through one buffer at the pin.
foreach port $clock_ports {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] == 0 ? 2.5 : [[$block getDieArea] yMax] / double($dbu) - 3.0}]
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $clock_port_buffer \
    -location [list $x $y] -buffer_name ${port}_port -net_name ${port}_buffered
}
puts "port buffers kept: [keep_port_buffers]"

set mc_root [output_net u_occ_mc.u_or.u_or Y]
set mac_root [output_net u_occ_mac.u_or.u_or Y]
set reg_root [output_net u_clkmux_reg.u_or.u_or Y]

# PHY-FACING SPINE
# The south port registers hang on a binary tree of their own along the I/O band, with equal
# wires at every level, so that they see one insertion delay whatever their place. The leaves
# under each tap are left to the tree builder, and a delay line at the root centres the whole
# spine in the insertion window.
set registers [port_registers]
set xs [lmap inst $registers { expr {[[$inst getBBox] xMin] / double($dbu)} }]
set ys [lmap inst $registers { expr {[[$inst getBBox] yMin] / double($dbu)} }]
set band_x0 [tcl::mathfunc::min {*}$xs]
set band_x1 [tcl::mathfunc::max {*}$xs]
# The spine runs at the registers' mean height, inside the I/O band. At the middle of their range
# it lay across the read FIFO macros, and the buffers that legalizing moved off them left one
# branch 5 ps late (r14).
set band_y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys]}]
set band_width [expr {$band_x1 - $band_x0}]
set taps [expr {1 << $spine_levels}]
puts [format "spine: %d registers from x %.1f to %.1f, %d taps" [llength $registers] $band_x0 $band_x1 $taps]

set spine_input [odb::dbNet_create $block clk_mc_spine_in]
set level_nets [list [odb::dbNet_create $block clk_mc_spine_root_out]]
set spine_cells {}
lappend spine_cells [new_buffer clk_mc_spine_root $spine_level_buffer \
  [expr {$band_x0 + $band_width / 2.0}] $band_y $spine_input [lindex $level_nets 0]]
for {set level 1} {$level <= $spine_levels} {incr level} {
  set count [expr {1 << $level}]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$band_x0 + $band_width * ($index + 0.5) / $count}]
    set net [odb::dbNet_create $block clk_mc_spine_${level}_${index}_out]
    set master [expr {$level == $spine_levels ? $spine_tap_buffer : $spine_level_buffer}]
    lappend spine_cells [new_buffer clk_mc_spine_${level}_$index $master $x $band_y \
      [lindex $level_nets [expr {$index / 2}]] $net]
    lappend nets $net
  }
  set level_nets $nets
}
set tap_nets $level_nets

# Each register goes to the tap over its part of the band, and each tap drives leaves of about
# spine_leaf_size registers, cut from its registers in order of x, each leaf buffer at the middle
# of its own registers. Every tap so sees the same two stages below it.
set tap_registers [lrepeat $taps {}]
foreach inst $registers {
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne $mc_root} {
    error "[$inst getName] is not clocked straight from the clk_mc controller"
  }
  set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set tap [expr {min($taps - 1, int(($x - $band_x0) / $band_width * $taps))}]
  lset tap_registers $tap [concat [lindex $tap_registers $tap] [list [list $x $inst]]]
}
for {set tap 0} {$tap < $taps} {incr tap} {
  set members [lsort -real -index 0 [lindex $tap_registers $tap]]
  set count [llength $members]
  set leaves [expr {max(1, round(double($count) / $spine_leaf_size))}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set first [expr {$leaf * $count / $leaves}]
    set last [expr {($leaf + 1) * $count / $leaves - 1}]
    set group [lmap item [lrange $members $first $last] { lindex $item 1 }]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      set sum_x [expr {$sum_x + [[$inst getBBox] xMin] / double($dbu)}]
      set sum_y [expr {$sum_y + [[$inst getBBox] yMin] / double($dbu)}]
    }
    set net [odb::dbNet_create $block clk_mc_leaf_${tap}_${leaf}_out]
    lappend spine_cells [new_buffer clk_mc_leaf_${tap}_$leaf $spine_leaf_buffer \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] [lindex $tap_nets $tap] $net]
    foreach inst $group {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
  }
}

# The controller drives two buffers beside it, one for the spine and one for the core tree.
set occ [[$block findInst u_occ_mc.u_or.u_or] getBBox]
set occ_x [expr {[$occ xMax] / double($dbu) + 1.0}]
set occ_y [expr {[$occ yMin] / double($dbu)}]
set core_loads [lmap iterm [$mc_root getITerms] {
  if {[$iterm isOutputSignal]} continue
  string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set core_input [odb::dbNet_create $block clk_mc_core_in]
set core_net [odb::dbNet_create $block clk_mc_core]
foreach pin $core_loads {
  set iterm [$block findITerm $pin]
  $iterm disconnect
  $iterm connect $core_net
}
lappend spine_cells [new_buffer clk_mc_spine_head $spine_buffer $occ_x $occ_y $mc_root $spine_input]
set core_head [new_buffer clk_mc_core_head $spine_buffer $occ_x [expr {$occ_y + 0.27}] $mc_root $core_input]
set core_root [new_buffer clk_mc_core_root $spine_buffer $occ_x [expr {$occ_y + 0.54}] $core_input $core_net]

# SCAN CLOCK BRANCH
# clk_scan enters at the north edge and feeds all three controllers. The clk_mc controller
# stands at the south edge, where the port buffer's one long net gave its scan-side flops and
# gate an 85 ps edge at TT (r16), so that controller's share gets a buffer of its own beside it.
set scan_port_net [[$block findBTerm clk_scan] getNet]
set scan_clock_net ""
foreach iterm [$scan_port_net getITerms] {
  if {[$iterm isInputSignal]} { set scan_clock_net [[[$iterm getInst] findITerm Y] getNet] }
}
if {$scan_clock_net eq ""} { error "clk_scan has no port buffer" }
set scan_mc_net [odb::dbNet_create $block clk_scan_mc]
foreach iterm [$scan_clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match u_occ_mc.* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $scan_mc_net
  }
}
new_buffer clk_scan_mc_head $scan_branch_buffer $occ_x [expr {$occ_y + 0.81}] $scan_clock_net $scan_mc_net

# TREES
# The builder takes the clk_mc core and the other two clocks behind their controllers. The clock
# ports reach only the controllers, which sit beside them, so their nets are left out and the
# controllers' own flops keep the raw clock.
clock_tree_synthesis -clk_nets [list $core_net $mac_root $reg_root] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_sink_cluster \
  {*}$clock_tree_options

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# INSERTION DELAY
# Early and late arrival of the rising edge at a clock pin, with the derates, at the slow corner.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 -scene slow [get_pins $pin] }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  error "no arrival at $pin"
}

proc arrival_range {insts} {
  set lows {}
  set highs {}
  foreach inst $insts {
    lassign [arrival [$inst getName]/CLK] early late
    lappend lows $early
    lappend highs $late
  }
  list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]
}

# DELAY LINES
# Buffers go in ahead of a root until the centre of its registers' window is within half a
# buffer delay of the target.
proc pad_root {name root target insts} {
  global block dbu pad_buffer
  set box [$root getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  lassign [arrival_range $insts] low high
  set centre [expr {($low + $high) / 2.0}]
  set step 0.0
  set count 0
  while {$centre + $step / 2.0 < $target && $count < 40} {
    set pin [$root findITerm A]
    set input [$pin getNet]
    set net [odb::dbNet_create $block ${name}_pad_${count}_out]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    set root [new_buffer ${name}_pad_$count $pad_buffer $x $y $input $net]
    incr count
    lassign [arrival_range $insts] low high
    set step [expr {($low + $high) / 2.0 - $centre}]
    set centre [expr {$centre + $step}]
  }
  puts [format "%s: %d delay buffers, arrival %.1f to %.1f ps, centre %.1f" $name $count $low $high $centre]
}

# Then each cell of the line takes the size that brings the centre closest to the target: the
# head and each delay buffer. This trims finer than a whole buffer delay. The spine's levels keep
# their size, which was chosen for the spread between early and late arrival.
proc trim_line {name cells target insts} {
  global db trim_buffers
  foreach cell $cells {
    set best ""
    set best_error 1e9
    foreach master $trim_buffers {
      $cell swapMaster [$db findMaster $master]
      lassign [arrival_range $insts] low high
      set error [expr {abs(($low + $high) / 2.0 - $target)}]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $cell swapMaster [$db findMaster $best]
  }
  lassign [arrival_range $insts] low high
  puts [format "%s: trimmed, arrival %.1f to %.1f ps, centre %.1f" $name $low $high [expr {($low + $high) / 2.0}]]
}

proc line_cells {name} {
  global block
  set cells [list [$block findInst ${name}_head]]
  foreach inst [$block getInsts] {
    if {[string match ${name}_pad_* [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

# The delay lines are cut on legal places, so that the later legalizing moves little.
detailed_placement
estimate_parasitics -placement

pad_root clk_mc_spine [$block findInst clk_mc_spine_head] $spine_centre $registers
# Registers of each clock behind its controller; the spine's registers count apart.
array set domain_registers {clk_mc {} clk_mac {} clk_reg {}}
set spine_set [dict create]
foreach inst $registers { dict set spine_set [$inst getName] 1 }
foreach iterm [$block getITerms] {
  if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getNet] eq "NULL"} continue
  set inst [$iterm getInst]
  if {[string match u_occ_* [$inst getName]] || [string match u_clkmux_* [$inst getName]]} continue
  if {[dict exists $spine_set [$inst getName]]} continue
  set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  if {[info exists domain_registers($clock)]} { lappend domain_registers($clock) $inst }
}
set core_registers $domain_registers(clk_mc)
pad_root clk_mc_core $core_head $core_centre $core_registers

detailed_placement
estimate_parasitics -placement

# LEAVES
# The leaves carry 18 to 23 registers on wires of their own, which spread the registers' arrivals
# over 4 ps below taps that agreed within 1 ps (r15). Each leaf takes the size that brings its
# registers' centre closest to the centre of all of them; the spine is centred again after.
proc trim_leaves {registers} {
  global block db leaf_trim_buffers
  lassign [arrival_range $registers] low high
  set target [expr {($low + $high) / 2.0}]
  foreach leaf [$block getInsts] {
    if {![string match clk_mc_leaf_* [$leaf getName]]} continue
    set sinks {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks [$iterm getInst] }
    }
    set best ""
    set best_error 1e9
    foreach master $leaf_trim_buffers {
      $leaf swapMaster [$db findMaster $master]
      lassign [arrival_range $sinks] leaf_low leaf_high
      set error [expr {abs(($leaf_low + $leaf_high) / 2.0 - $target)}]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $leaf swapMaster [$db findMaster $best]
  }
  lassign [arrival_range $registers] low high
  puts [format "clk_mc leaves: trimmed, arrival %.1f to %.1f ps" $low $high]
}

trim_leaves $registers
detailed_placement
estimate_parasitics -placement
trim_line clk_mc_spine [line_cells clk_mc_spine] $spine_centre $registers
trim_line clk_mc_core [line_cells clk_mc_core] $core_centre $core_registers
detailed_placement
estimate_parasitics -placement

# Legalizing the resized line moves the spine's arrival by a few picoseconds, which the line
# takes back once more.
trim_line clk_mc_spine [line_cells clk_mc_spine] $spine_centre $registers
detailed_placement
estimate_parasitics -placement

# Repairs leave the spine, the heads and the delay lines as they are.
set_dont_touch [get_cells {clk_mc_spine_* clk_mc_leaf_* clk_mc_core_*}]

# Arrival at each tap and over its registers, to see where the spine loses its balance.
proc report_taps {file} {
  global block tap_nets
  set channel [open $file w]
  foreach net $tap_nets {
    set driver [[[$net getFirstOutput] getInst] getName]
    lassign [arrival $driver/A] input_early input_late
    set sinks [registers_below $net]
    lassign [arrival_range $sinks] low high
    puts $channel [format "%-20s input %.1f:%.1f  registers %4d  %.1f to %.1f ps" $driver $input_early $input_late [llength $sinks] $low $high]
  }
  close $channel
}

# Registers reached from a net through the tree's buffers.
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

report_taps $reports/spine_taps.txt

# REPAIR
# Hold at both corners, with a margin for the routed wires; setup at the slow corner.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
check_constraints
set report [open $reports/clock_insertion.txt w]
foreach {label insts} [list "clk_mc port registers" $registers "clk_mc core registers" $core_registers \
  "clk_mac registers" $domain_registers(clk_mac) "clk_reg registers" $domain_registers(clk_reg)] {
  lassign [arrival_range $insts] low high
  puts $report [format "%-24s %5d  early %.1f  late %.1f ps" $label [llength $insts] $low $high]
}
close $report
report_taps $reports/spine_taps.txt
report_clock_skew > $reports/clock_skew.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

connect_supplies
write_db $results/cts.odb
write_def $results/cts.def
