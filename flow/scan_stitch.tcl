set stage_input place_global.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# A flop belongs to the clock ports that reach its CLK pin through buffers, gates and the
# controllers' muxes; enables and selects are not followed. clk_scan reaches every flop through
# the controllers, so it names a domain only where nothing else does.
set skipped_pins {ENA SE S S0 S1}
array set roots {}

proc net_roots {net} {
  global roots skipped_pins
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
      if {![$input isInputSignal]} continue
      if {[[$input getMTerm] getName] in $skipped_pins} continue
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
    if {$root in $clock_ports} { lappend clocks $root }
  }
  set functional [lsearch -all -inline -not -exact $clocks clk_scan]
  if {[llength $functional] == 0} { return clk_scan }
  return [join $functional +]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict lappend domains [domain_of $inst] $inst
  }
}
set total [llength $flops]

# CHAINS PER DOMAIN
# Each domain gets chains in proportion to its flops, and at least enough for the length limit.
# Where the scan ports are too few for the limit, the limit is raised until the flops fit and a
# warning says so; the floorplan check then fails on it.
set scan_chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set limit $scan_max_length
while {[tcl::mathop::+ {*}[lmap {domain members} $domains { expr {int(ceil(double([llength $members]) / $limit))} }]] > $scan_chains} {
  incr limit
}
if {$limit > $scan_max_length} {
  puts "WARNING: $total flops need chains of $limit on $scan_chains scan ports, over the limit of $scan_max_length"
}

set counts {}
dict for {domain members} $domains {
  set size [llength $members]
  set least [expr {int(ceil(double($size) / $limit))}]
  dict set counts $domain [expr {max($least, round(double($scan_chains) * $size / $total))}]
}
while {[tcl::mathop::+ {*}[dict values $counts]] != $scan_chains} {
  set excess [expr {[tcl::mathop::+ {*}[dict values $counts]] - $scan_chains}]
  set pick ""
  set best 0.0
  dict for {domain chains} $counts {
    set size [llength [dict get $domains $domain]]
    if {$excess > 0} {
      if {$chains == 1} continue
      set after [expr {double($size) / ($chains - 1)}]
      if {$after <= $limit && ($pick eq "" || $after < $best)} {
        set pick $domain
        set best $after
      }
    } else {
      set length [expr {double($size) / $chains}]
      if {$pick eq "" || $length > $best} {
        set pick $domain
        set best $length
      }
    }
  }
  if {$pick eq ""} { error "the flops do not fit $scan_chains chains of $limit" }
  dict incr counts $pick [expr {$excess > 0 ? -1 : 1}]
}

# PARTITION BY LOCATION
# Recursive bisection across the longer side, so that each part covers a compact patch. The
# items are instances, or pins taken at their instance.
proc bisect {items parts} {
  if {$parts <= 1} { return [list $items] }
  set points {}
  foreach item $items {
    set inst $item
    if {[$item getTypeName] eq "dbITerm"} { set inst [$item getInst] }
    lappend points [concat [centre $inst] [list $item]]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set west [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $west / $parts)}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $west] \
         [bisect [lrange $sorted $cut end] [expr {$parts - $west}]]
}

set groups {}
dict for {domain chains} $counts {
  foreach members [bisect [dict get $domains $domain] $chains] {
    lappend groups [list $domain $members]
  }
}

# Chains are numbered west to east by their centre, as the scan pins run along the north edge.
set keyed {}
foreach group $groups {
  set xs [lmap inst [lindex $group 1] { lindex [centre $inst] 0 }]
  lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $group]
}
set groups [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]

# ORDER AND STITCH
# Nearest neighbour from the flop closest to the chain's scan_in pin. A synchronizer's first
# stage never ends a chain, since the crossing check would then see scan_out behind it.
proc pin_centre {name} {
  set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc first_stage {inst} {
  global sync_first_stage_patterns
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set report [open $reports/scan_chains.txt w]
set chain 0
foreach group $groups {
  lassign $group domain members
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"

  set here [pin_centre $scan_in]
  set left [lmap inst $members { list $inst [centre $inst] }]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance [distance $here [lindex $left 0 1]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set d [distance $here [lindex $left $index 1]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    lappend order [lindex $left $best 0]
    set here [lindex $left $best 1]
    set left [lreplace $left $best $best]
  }
  if {[first_stage [lindex $order end]]} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index]]} break
    }
    if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set previous [port_net $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # The scan_out port leaves its tie cell for the last flop of the chain.
  set port [$block findBTerm $scan_out]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous

  puts $report [format "chain %2d %-8s %4d flops  first %s  last %s" $chain $domain \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report

# SCAN ENABLE TREE
# Leaf buffers each drive a patch of SE pins; a second level joins the leaves to the scan
# enable gate.
proc build_level {loads fanout level} {
  global block db scan_enable_buffer
  set groups [bisect $loads [expr {int(ceil(double([llength $loads]) / $fanout))}]]
  set drivers {}
  set index 0
  foreach group $groups {
    set name "scan_en_l${level}_$index"
    set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [centre [$iterm getInst]] px py
      incr x $px
      incr y $py
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr index
  }
  return $drivers
}

set scan_en_net [[[$block findInst u_scan_shift.u_and] findITerm Y] getNet]
unset_dont_touch [get_nets [$scan_en_net getName]]
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]
set se_pins {}
foreach iterm [$scan_en_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend se_pins $iterm
  }
}
set leaves [build_level $se_pins $scan_enable_fanout 1]
set trunks [build_level $leaves $scan_enable_fanout 2]
foreach iterm $trunks {
  $iterm disconnect
  $iterm connect $scan_en_net
}
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell $port_buffer \
  -buffer_name scan_en_port -net_name scan_en_buffered
puts "scan stitch: [llength $groups] chains over $total flops, [llength $leaves] leaf and [llength $trunks] trunk buffers on scan_en"

# SCAN PORT BUFFERS
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] name [list scan_in_port_$chain scan_out_port_$chain] {
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_buffer \
      -buffer_name $name -net_name ${name}_net
  }
}
puts "port buffers kept: [keep_port_buffers]"

check_constraints

connect_supplies
write_db $results/scan_stitch.odb
write_def $results/scan_stitch.def
