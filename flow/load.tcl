source flow/platform.tcl
source flow/settings.tcl

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# LIBRARIES
# Stages from the clock tree on time the fast corner too, for hold. The macros have one view,
# which serves both corners under its own derate.
if {[info exists timing_corners]} {
  define_corners {*}[dict keys $timing_corners]
  dict for {corner name} $timing_corners {
    foreach file [concat [corner_libs $name] $macro_libs] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [concat $slow_libs $macro_libs] {
    read_liberty $file
  }
}

# DESIGN
if {[info exists stage_input]} {
  read_db $results/$stage_input
} else {
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $design
}

# CONSTRAINTS AND WIRES
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists stage_input]} {
  set_routing_layers -signal $signal_layers
}
set_thread_count $::env(NUM_CORES)

# REPAIR ON EXTRACTED WIRES
# Extraction, repair, and the touched nets routed again; a layout tool with a command of its own
# for this replaces the procedure in its hook.
proc repair_routed {hold_margin} {
  global platform_dir
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin 0
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7
}

# Options that only the present layout tool takes come from its hook.
set clock_tree_options {}
set detailed_route_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# SUPPLIES
# Every supply pin of every cell on its net, also of the cells that the stage added.
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] cells have an open supply pin, such as [lindex $open 0]"
  }
}

# PORT BUFFERS
# Every signal port keeps the one buffer between it and the logic through all later repairs.
proc keep_port_buffers {} {
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend kept [$inst getName] }
  }
  if {[llength $kept]} { set_dont_touch [get_cells $kept] }
  return [llength $kept]
}

# An input whose net, through its port buffers, reaches no other cell.
proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
  return 1
}

# CONSTRAINTS
# Every endpoint constrained, every input and output with a delay, one clock on each register.
proc check_constraints {} {
  global reports
  set file $reports/check_setup_[file rootname [file tail [info script]]].txt
  check_setup -verbose > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel

  # Inputs that the logic never reads (the snoop column) have no path, so they are no endpoints.
  set kept {}
  foreach line [split $text \n] {
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {[llength $port] && [unread_input $name]} continue
    if {[string match {Warning: There are * unconstrained endpoints.} $name]} continue
    lappend kept $line
  }
  set text [string trim [join $kept \n]]
  if {$text ne ""} {
    error "check_setup finds gaps in the constraints, see $file:\n[lindex [split $text \n] 0]"
  }
}
