source flow/platform.tcl
set_thread_count 4

# LAYOUT AND CONSTRAINTS
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "SS"}]
set mode [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file [concat [corner_libs $corner] $macro_libs] {
  read_liberty $file
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# PATH SELECTION
# A pattern may name ports, pins or cells. One that matches nothing stops the run, because an
# empty -from would silently report other paths.
proc matching {pattern} {
  set found [concat [get_ports -quiet $pattern] [get_pins -quiet $pattern] [get_cells -quiet $pattern]]
  if {![llength $found]} { error "nothing matches $pattern" }
  return $found
}

set selections {}
foreach group [expr {[info exists ::env(PATHS_GROUPS)] ? $::env(PATHS_GROUPS) : ""}] {
  lappend selections [list -path_group [list $group]]
}
set ends {}
foreach {variable option} {PATHS_FROM -from PATHS_TO -to} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend ends $option [matching $::env($variable)]
  }
}
if {[llength $ends]} { lappend selections $ends }
if {![llength $selections]} { lappend selections {} }

# STAGES
# Every pin of the data path becomes one row. A load pin takes the capacitance and fanout of
# the net's driver, so that each row carries its own net.
proc stages {text} {
  set rows {}
  set driver {}
  set net ""
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} break
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words end] eq "(net)"} {
      set net [lindex $words 0]
      if {[llength $driver]} { lset rows end 9 $net }
      continue
    }
    if {![regexp {^\((\S+)\)$} [lindex $words end] -> cell] || [lindex $words end-2] ni {^ v}} continue
    set numbers [lrange $words 0 end-3]
    if {[llength $numbers] ni {3 5} || [lsearch -not -regexp $numbers {^-?[0-9.]+$}] >= 0} continue
    set pin [lindex $words end-1]
    set edge [expr {[lindex $words end-2] eq "^" ? "rise" : "fall"}]
    if {[llength $numbers] == 5} {
      lassign $numbers fanout capacitance slew delay time
      set driver [list $capacitance $fanout]
      lappend rows [list stage $pin $edge $cell $delay $time $slew $capacitance $fanout ""]
    } else {
      lassign $numbers slew delay time
      lassign [expr {[llength $driver] ? $driver : {- -}}] capacitance fanout
      lappend rows [list stage $pin $edge $cell $delay $time $slew $capacitance $fanout $net]
    }
  }
  return $rows
}

# WORST PATHS
set out [open $::env(PATHS_OUT) w]
puts $out [join [list layout $::env(PATHS_DEF) $::env(PATHS_SPEF) $mode $corner] \t]
set written 0
foreach selection $selections {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format full \
    -fields {input_pin slew cap fanout net} -digits 4 {*}$selection
  set report [sta::redirect_string_end]
  foreach text [lrange [split [string map [list Startpoint: \x01Startpoint:] $report] \x01] 1 end] {
    if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]
        || ![regexp -line {^Path Group: (.+)$} $text -> group] || ![regexp -line {^\s*(\S+)\s+slack} $text -> slack]} {
      error "cannot read a path of the report: [string range $text 0 200]"
    }
    # An unknown group name only draws a warning and the report then covers every group.
    if {[lindex $selection 0] eq "-path_group" && $group ne [lindex $selection 1 0]} {
      error "path group [lindex $selection 1 0] not found"
    }
    set rows [stages $text]
    if {![llength $rows]} { error "no stage read on the path from $start to $end" }
    puts $out [join [list path $start $end $group $slack] \t]
    foreach row $rows {
      puts $out [join $row \t]
    }
    incr written
  }
}
if {!$written} { error "no path found" }
puts $out "end\t$written"
close $out
puts "$written paths written to $::env(PATHS_OUT)"
