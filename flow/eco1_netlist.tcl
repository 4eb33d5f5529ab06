set stage_input release.odb
set timing_corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/load.tcl
source flow/eco1_settings.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco1_

# NETS OF THE EDIT LIST
# new:NAME is a net of the patched logic, pin:INSTANCE/PIN the output net of a register or macro
# of the database, port:NAME an input port, taken behind its port buffer.
set touched [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc edit_net {reference} {
  global block prefix
  lassign [split $reference :] kind name
  set name [string range $reference [string length $kind:] end]
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    pin {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "no cell [string range $name 0 [expr {$slash - 1}]] in the database" }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}[string map {\\ {} / _ . _ \[ _ \] _ $ _} $name]]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "no port $name" }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    default { error "unknown net reference $reference" }
  }
  touch $net
  return $net
}

# Each new register becomes the scan twin of its flop, as the scan swap made them; its clock and
# scan pins are wired once it is placed.
set new_registers [dict create]
proc eco_register {name master domain} {
  global db block new_registers
  regsub {^DFFHQN(x[0-9])_} $master {SDFH\1_} twin
  set cell [$db findMaster $twin]
  if {$cell eq "NULL"} { error "no scan twin $twin for $name" }
  odb::dbInst_create $block $cell $name
  dict set new_registers $name $domain
}

set new_gates {}
proc eco_gate {name master connections} {
  global db block new_gates
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create $name ($master)" }
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [edit_net $reference]
  }
  lappend new_gates $name
}

set old_inputs {}
proc eco_connect {name pin reference} {
  global block old_inputs
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in the database" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend old_inputs $old
    $iterm disconnect
  }
  $iterm connect [edit_net $reference]
}

# EDITS
source $::env(ECO_EDITS)
puts "edits: [dict size $new_registers] registers and [llength $new_gates] gates added"

# DEAD LOGIC
# The frozen logic that only the rewired inputs read goes, back to registers, macros and ports.
set removed {}
set candidates {}
foreach net $old_inputs {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { lappend candidates [[$driver getInst] getName] }
}
while {[llength $candidates]} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
    if {[string match TAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
      } else {
        lappend inputs $net
      }
    }
    if {$used} continue
    foreach net $inputs {
      touch $net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { lappend next [[$driver getInst] getName] }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
  }
  set candidates $next
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "dead cells removed: [llength $removed]"

# SPARE CELLS
# Islands on a grid over the core, each a few gates and one flop with every input on a tie cell
# of its own, so that a later change can be made in metal alone. The flop stays off the chains.
set spare_list {}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set island ${prefix}spare_${column}_$row
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${island}_tie]
    set tie_net [odb::dbNet_create $block ${island}_tie_net]
    [$tie findITerm L] connect $tie_net
    lappend spare_list [$tie getName]
    foreach {suffix master} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${island}_$suffix]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      lappend spare_list [$inst getName]
    }
  }
}
puts "spare cells: [llength $spare_list] in [expr {$spare_columns * $spare_rows}] islands"

# REPORTS
set report [open $reports/eco1_netlist.txt w]
puts $report "registers added [dict size $new_registers]"
puts $report "gates added [llength $new_gates]"
puts $report "dead cells removed [llength $removed]"
puts $report "spare cells [llength $spare_list]"
foreach name [lsort $removed] { puts $report "removed $name" }
close $report

set channel [open $results/eco1_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $results/eco1_registers.txt w]
dict for {name domain} $new_registers { puts $channel [list $name $domain] }
close $channel
set channel [open $results/eco1_spares.txt w]
puts $channel [join $spare_list \n]
close $channel

connect_supplies
write_db $results/eco1_netlist.odb
