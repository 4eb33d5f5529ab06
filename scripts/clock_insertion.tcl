source flow/platform.tcl
source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file [concat $slow_libs $macro_libs] {
  read_liberty $file
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]
set failures 0

proc verdict {name ok text} {
  global failures
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}

# Early and late arrival of the rising edge at a clock pin, with the derates of the SDC.
proc arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  error "no rising arrival at [get_full_name $pin]"
}

# PHY-FACING REGISTERS
# The registers next to the south pins, found from the ports through the port and hold buffers,
# and for outputs through the reset gate of the command pins.
proc port_registers {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(snoop_|accel_|rank[01]_)} [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
            lappend found [$inst getName]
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

# INSERTION WINDOW
# Every PHY-facing register, early arrival at least the window's start and late arrival at most
# its end.
set names [port_registers]
set lows {}
set highs {}
set outside 0
foreach name $names {
  lassign [arrival [get_pins $name/CLK]] early late
  lappend lows $early
  lappend highs $late
  if {$early < $phy_window_ps(low) || $late > $phy_window_ps(high)} { incr outside }
}
if {![llength $names]} { error "no PHY-facing register found" }
verdict phy_insertion [expr {$outside == 0}] [format \
  "%d registers, early %.1f to %.1f, late %.1f to %.1f ps; %d outside %.0f to %.0f" \
  [llength $names] [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$lows] \
  [tcl::mathfunc::min {*}$highs] [tcl::mathfunc::max {*}$highs] $outside \
  $phy_window_ps(low) $phy_window_ps(high)]

# INSERTION AND SKEW BY DOMAIN
# Insertion is the latest late arrival. Skew is the spread of the registers' mean arrivals,
# midway between early and late, which leaves the derates' own spread out.
foreach clock {clk_mc clk_mac clk_reg} {
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  set latest 0.0
  set means {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match u_occ_* [get_full_name $cell]] || [string match u_clkmux_* [get_full_name $cell]]} continue
    lassign [arrival $pin] early late
    set latest [expr {max($latest, $late)}]
    lappend means [expr {($early + $late) / 2.0}]
  }
  if {![llength $means]} { error "no register on $clock" }
  set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  if {[info exists insertion_limit_ps($clock)]} {
    verdict ${clock}_insertion [expr {$latest <= $insertion_limit_ps($clock)}] \
      [format "%d registers, latest late arrival %.1f ps (at most %.0f)" [llength $means] $latest $insertion_limit_ps($clock)]
  }
  verdict ${clock}_skew [expr {$skew <= $skew_limit_ps}] \
    [format "mean arrivals %.1f to %.1f ps, skew %.1f (at most %.0f)" \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $skew $skew_limit_ps]
}

puts [expr {$failures ? "CHECK FAILED: $failures of the clock targets missed" : "CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
