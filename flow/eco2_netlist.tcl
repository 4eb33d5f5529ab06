set stage_input release.odb
set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_top [expr {[$core yMin] + round($io_band_height * $dbu)}]
set cells_before [llength [$block getInsts]]

# NETS OF THE EDIT LIST
# net:NAME is a net of the released layout, new:NAME a net that the patch adds.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc edit_net {reference} {
  global block
  set kind [lindex [split $reference :] 0]
  set name [string range $reference [string length $kind:] end]
  set net [$block findNet $name]
  switch $kind {
    net {
      if {$net eq "NULL"} { error "no net $name in the released layout" }
    }
    new {
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    default { error "unknown net reference $reference" }
  }
  touch $net
  return $net
}

# A spare's pin leaves its island's tie net only when the patch uses it.
proc spare_pin {inst pin reference} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$iterm isInputSignal] && ![string match *_tie_net [$old getName]]} {
      error "[$inst getName]/$pin is on [$old getName], not on its tie: the spare is in use"
    }
    touch $old
    $iterm disconnect
  }
  $iterm connect [edit_net $reference]
}

proc spare {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no spare $name" }
  return $inst
}

set used_gates {}
proc eco2_gate {name connections} {
  global used_gates
  set inst [spare $name]
  foreach {pin reference} $connections { spare_pin $inst $pin $reference }
  lappend used_gates $name
}

set used_flops [dict create]
proc eco2_flop {name domain register connections} {
  global used_flops
  set inst [spare $name]
  foreach {pin reference} $connections { spare_pin $inst $pin $reference }
  dict set used_flops $name [list $domain $register]
}

proc eco2_connect {name pin reference} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in the released layout" }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [edit_net $reference]
}

# EDITS
source $::env(ECO_EDITS)
puts "spares used: [llength $used_gates] gates and [dict size $used_flops] flops"

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc in_band {net} {
  global band_top
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getBBox] yMin] < $band_top} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMin] < $band_top} { return 1 }
      }
    }
  }
  return 0
}

# CLOCKS OF THE USED FLOPS
# Each flop takes the nearest leaf buffer of its domain's core tree whose net lies outside the
# I/O band; the PHY-facing leaves are not on the core trees.
proc clock_root {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set domain_roots {u_occ_mc.u_or.u_or clk_mc u_occ_mac.u_or.u_or clk_mac u_clkmux_reg.u_or.u_or clk_reg}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[in_band $net]} continue
  set root [clock_root $net]
  if {[dict exists $domain_roots $root]} { dict lappend leaves [dict get $domain_roots $root] $inst }
}

proc nearest {candidates x y} {
  set best ""
  set best_distance 1e9
  foreach inst $candidates {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set report_lines {}
dict for {name item} $used_flops {
  lassign $item domain register
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set leaf [nearest [dict get $leaves $domain] $x $y]
  set iterm [$inst findITerm CLK]
  touch [$iterm getNet]
  $iterm disconnect
  set net [[$leaf findITerm Y] getNet]
  $iterm connect $net
  touch $net
  lappend report_lines "clock $name ($register) on [$leaf getName]"
}

# CHAINS
# Chains are traced from their scan_in ports. A used flop goes between two neighbouring flops
# of a chain of its own domain with room under the length limit, near it and outside the band:
# the first flop's output net takes the spare's SI, and the spare's QN takes the second's SI.
proc first_flop {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { error "scan path [$net getName] has [llength $loads] loads" }
    set inst [[lindex $loads 0] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm Y] getNet]
  }
  error "scan path of [$net getName] is too long"
}

proc next_flop {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set other [$iterm getInst]
      set master [[$other getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $other }
      if {[regexp {^(BUF|HB|INV)} $master]} { lappend nets [[$other findITerm Y] getNet] }
    }
  }
  return ""
}

set chain_of [dict create]
set chain_length [dict create]
set chain_domain [dict create]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set port [$bterm getName]
  set inst [first_flop [$bterm getNet]]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict set chain_domain $port [expr {[dict exists $domain_roots $root] ? [dict get $domain_roots $root] : "none"}]
  set count 0
  while {$inst ne ""} {
    dict set chain_of [$inst getName] $port
    incr count
    set inst [next_flop $inst]
    if {$count > 1000} { error "chain $port does not end" }
  }
  dict set chain_length $port $count
}

dict for {name item} $used_flops {
  lassign $item domain register
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e9
  dict for {flop port} $chain_of {
    if {[dict get $chain_domain $port] ne $domain || [dict get $chain_length $port] >= $scan_max_length} continue
    set second [$block findInst $flop]
    set input [[$second findITerm SI] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    if {[in_band $input] || [$input isSpecial]} continue
    lassign [centre $second] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $second
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no $domain chain with room for $name" }
  set port [dict get $chain_of [$best getName]]
  set input [[$best findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
  }
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $input
  [$best findITerm SI] connect $output
  touch $input
  touch $output
  dict incr chain_length $port
  lappend report_lines "chain $port ahead of [$best getName]: [dict get $chain_length $port] flops"

  # The scan enable comes from the chain neighbour's net.
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
}

# CHECKS
# No cell comes or goes, no changed net has a pin in the I/O band, and no used spare input
# stays on its tie.
if {[llength [$block getInsts]] != $cells_before} { error "the cell count changed" }
set band_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[in_band $net]} { lappend band_nets $name }
}
if {[llength $band_nets]} { error "changed nets with a pin in the I/O band: $band_nets" }
foreach name [concat $used_gates [dict keys $used_flops]] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match *_tie_net [$net getName]]} {
      error "$name/[[$iterm getMTerm] getName] is still on its tie or open"
    }
  }
}

# WIRES OF THE CHANGED NETS
# Tie nets that lost every load go with their wires; the other changed nets lose their wires and
# are routed again, everything else stays as it is.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} continue
  lappend held [$net getName]
}
set channel [open $results/eco2_rerouted.txt w]
puts $channel [join $rerouted \n]
close $channel
set channel [open $results/eco2_held_nets.txt w]
puts $channel [join [lsort $held] \n]
close $channel

set report [open $reports/eco2_netlist.txt w]
puts $report "spare gates used [llength $used_gates]"
puts $report "spare flops used [dict size $used_flops]"
puts $report "nets to route again [llength $rerouted]"
puts $report "nets held [llength $held]"
foreach line $report_lines { puts $report $line }
close $report
puts "nets to route again: [llength $rerouted]"

write_db $results/eco2_netlist.odb
write_def $results/eco2_netlist.def
