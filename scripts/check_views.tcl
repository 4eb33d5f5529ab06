source flow/platform.tcl
set design $::env(DESIGN_NAME)
set role $::env(CHECK_ROLE)

# FLAT BLOCK
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file [concat [corner_libs $::env(CHECK_CORNER)] $macro_libs] {
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

# CONSTRAINTS
# The model was written without the drivers of the inputs, so the port arcs are compared
# without them too.
set ::clock_tree_built 1
if {$role eq "arcs"} {
  proc set_driving_cell {args} {}
}
# Clocks are propagated as at sign-off, also in a mode whose constraints set no port budget.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# WORST SLACK
if {$role ne "arcs"} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_sdc $::env(CHECK_WRITTEN)
  exit
}

# PORT ARCS
# An output's model arcs are indexed by the load beyond the port, which is none here.
proc picoseconds {seconds} { format %.3f [expr {$seconds * 1e12}] }

set inputs [split $::env(CHECK_INPUTS)]
set outputs [split $::env(CHECK_OUTPUTS)]
if {[llength $outputs]} {
  set_load 0 [get_ports $outputs]
}

foreach port $inputs {
  foreach transition {rise fall} {
    foreach {delay kind} {max setup min hold} {
      set found {}
      foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $delay \
                     -group_path_count 50000 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
        # An end at an output port belongs to a combinational arc, which is not compared.
        if {[string first / [get_full_name [$end pin]]] < 0} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$kind eq "setup"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency - $data + [$end margin]}]
        }
        set clock [get_name [$end target_clk]]
        if {![dict exists $found $clock] || $value > [lindex [dict get $found $clock] 0]} {
          dict set found $clock [list $value [get_full_name [$end pin]] $data $latency [$end margin]]
        }
      }
      dict for {clock worst} $found {
        lassign $worst value pin data latency margin
        puts "ARC $port $clock $kind $transition [picoseconds $value] [picoseconds [expr {abs($data) + abs($latency)}]]"
        puts "END $port $clock $kind $transition $pin data [picoseconds $data] latency [picoseconds $latency] margin [picoseconds $margin]"
      }
    }
  }
}

# The arrivals at an output are read at the port itself, because the model leaves out the
# exceptions that end there and a path end would drop them.
foreach port $outputs {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  foreach transition {rise fall} {
    foreach {side kind} {max late min early} {
      set found {}
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[llength [set tag [$path tag]]] < 5 || [lindex $tag 4] ne "^"} continue
        # Paths that start at an input port belong to combinational arcs.
        if {[string first / [get_full_name [[$path start_path] pin]]] < 0} continue
        set clock [lindex $tag 3]
        set value [$path arrival]
        if {![dict exists $found $clock]
            || ($side eq "max" && $value > [dict get $found $clock])
            || ($side eq "min" && $value < [dict get $found $clock])} {
          dict set found $clock $value
        }
      }
      $paths finish
      dict for {clock value} $found {
        puts "ARC $port $clock $kind $transition [picoseconds $value]"
      }
    }
  }
}
puts "ARCS DONE"
