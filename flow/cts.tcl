set stage_input place_detail.odb
source flow/load.tcl

set block [ord::get_db_block]

# CLOCK WIRES
# The kit's clock wire figure (51 ohm/um) is far above the M5 that the trunks take.
set_wire_rc -clock -layer M5

# TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
connect_supplies
write_db $results/cts.odb

# INSERTION DELAY
# Arrival at the clock pins of the registers on the south ports, and over every register of a
# clock, from the clock port through its controller.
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
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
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

# Early and late arrival of the rising edge, as report_arrival prints it.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 [get_pins $pin] }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set report [open $reports/clock_insertion.txt w]
foreach clock {clk_mc clk_mac clk_reg} {
  puts $report "$clock mean arrival [format %.1f [mean_clock_arrival $clock]] ps"
}
set lows {}
set highs {}
foreach inst [port_registers] {
  set values [arrival [$inst getName]/CLK]
  if {[llength $values]} {
    lappend lows [tcl::mathfunc::min {*}$values]
    lappend highs [tcl::mathfunc::max {*}$values]
  }
}
puts $report [format "south port registers %d, arrival %.1f to %.1f ps" [llength $lows] \
  [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
close $report
report_clock_latency > $reports/clock_latency.txt
report_clock_skew > $reports/clock_skew.txt
report_worst_slack -max
report_worst_slack -min
