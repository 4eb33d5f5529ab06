source flow/platform.tcl
source flow/settings.tcl
source flow/eco1_settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# LIBRARIES AND LAYOUT
define_corners slow fast
dict for {corner name} {slow SS fast FF} {
  foreach file [concat [corner_libs $name] $macro_libs] {
    read_liberty -corner $corner $file
  }
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $results/eco1_reroute.def
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# ARRIVALS AGAINST RELEASE 1.0
# Both layouts are extracted as sign-off extracts them, and the PHY-facing registers' arrivals
# are taken with the window check's own script.
proc arrivals_of {def spef out} {
  global reports
  set ::env(CHECK_DEF) $def
  set ::env(CHECK_SPEF) $spef
  set ::env(ARRIVALS_OUT) $out
  exec openroad -exit -no_init scripts/clock_arrivals.tcl > [file rootname $out].log 2>@1
  set found [dict create]
  foreach line [read_lines $out] {
    lassign $line name early late
    dict set found $name [list $early $late]
  }
  return $found
}
set ::env(EXTRACT_DEF) $results/eco1_reroute.def
set ::env(EXTRACT_SPEF) $results/eco1_reroute.spef
exec openroad -exit -no_init flow/extract.tcl > $reports/eco1_trim_extract.log 2>@1
set release [arrivals_of $::env(RELEASE_DEF) $::env(RELEASE_SPEF) $reports/eco1_trim_release.txt]
set eco [arrivals_of $results/eco1_reroute.def $results/eco1_reroute.spef $reports/eco1_trim_eco1.txt]
if {[dict size $release] != [dict size $eco] || [dict size $eco] < 1298} {
  error "arrivals of [dict size $release] and [dict size $eco] registers"
}
set moved {}
dict for {name times} $eco {
  if {![dict exists $release $name]} { error "$name has no arrival in release 1.0" }
  foreach now $times before [dict get $release $name] {
    if {abs($now - $before) > $arrival_tolerance} { lappend moved $name }
  }
}
set moved [lsort -unique $moved]
puts "PHY-facing registers moved by more than $arrival_tolerance ps: [llength $moved]"

# THRESHOLD TRIM
# Where a leaf moved, the last pass of the release's clock trim runs again: the delay line, the
# taps and the leaves below them may change their Vt flavour only, whose cells have the same
# outline and pins, so that wires and extraction hold.
set changed 0
if {[llength $moved]} {
  read_spef $results/eco1_reroute.spef

  proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 -scene slow [get_pins $pin] }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      return [list $early $late]
    }
    error "no arrival at $pin"
  }

  proc leaf_sinks {leaf} {
    set sinks {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    return $sinks
  }

  proc leaf_room {leaf} {
    global phy_window_ps
    set room 1e9
    foreach pin [leaf_sinks $leaf] {
      lassign [arrival $pin] early late
      set room [expr {min($room, $early - $phy_window_ps(low), $phy_window_ps(high) - $late)}]
    }
    return $room
  }

  proc flavours {cell} {
    regsub {_(L|R|SL)$} [[$cell getMaster] getName] {} base
    list ${base}_L ${base}_R ${base}_SL
  }

  proc best_flavour {cell leaves} {
    global db
    set score_of {{leaves} { set score 0.0; foreach leaf $leaves { set score [expr {$score + min([leaf_room $leaf], 0.8)}] }; return $score }}
    set best [[$cell getMaster] getName]
    set best_score [apply $score_of $leaves]
    foreach master [flavours $cell] {
      $cell swapMaster [$db findMaster $master]
      set score [apply $score_of $leaves]
      if {$score > $best_score + 0.001} {
        set best $master
        set best_score $score
      }
    }
    $cell swapMaster [$db findMaster $best]
  }

  set leaves {}
  set line {}
  foreach inst [$block getInsts] {
    if {[string match clk_mc_leaf_* [$inst getName]]} { lappend leaves $inst }
    if {[string match clk_mc_spine_* [$inst getName]]} { lappend line $inst }
  }
  set before [dict create]
  foreach cell [concat $line $leaves] { dict set before [$cell getName] [[$cell getMaster] getName] }
  foreach cell $line { best_flavour $cell $leaves }
  foreach leaf $leaves { best_flavour $leaf [list $leaf] }
  foreach cell [concat $line $leaves] {
    if {[[$cell getMaster] getName] ne [dict get $before [$cell getName]]} { incr changed }
  }
}
puts "clock cells given another flavour: $changed"
set report [open $reports/eco1_trim.txt w]
puts $report "moved [llength $moved]"
puts $report "flavours changed $changed"
foreach name $moved { puts $report "moved $name" }
close $report

write_def $results/eco1_trim.def
