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

# Early and late arrival of the rising edge at a clock pin, with the derates of the SDC.
proc arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  error "no rising arrival at [get_full_name $pin]"
}

# PHY-FACING REGISTERS
# The same search as the window check in clock_insertion.tcl, so that both count the same
# registers.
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

# ARRIVALS BY REGISTER
set names [port_registers]
if {![llength $names]} { error "no PHY-facing register found" }
set lines {}
foreach name $names {
  lassign [arrival [get_pins $name/CLK]] early late
  lappend lines "$name $early $late"
}
set out [open $::env(ARRIVALS_OUT) w]
puts $out [join $lines \n]
close $out
puts "[llength $names] PHY-facing registers written to $::env(ARRIVALS_OUT)"
