# PORT BUDGETS
# The delays come from the constraints as the timer wrote them, so the table and the SDC agree.
proc sdc_port_delays {file} {
  set delays {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]$} \
            $line -> kind value clock options port]} continue
    set value [format %.1f $value]
    set sides [expr {[string match {*-max*} $options] ? "max" : [string match {*-min*} $options] ? "min" : "max min"}]
    foreach side $sides {
      dict set delays $port clock $clock
      dict set delays $port $side $value
    }
  }
  close $channel
  return $delays
}

# PORT GROUPS
# In the order and with the patterns of the constraints.
set port_groups {
  snoop snoop_*
  rank0_rd rank0_rd_*
  rank1_rd rank1_rd_*
  rank0_wr rank0_wr_*
  rank1_wr rank1_wr_*
  accel accel_*
  reg reg_*
  clock clk_*
  reset rst_*
  test {scan_* test_mode capture_trigger}
}

proc port_group {name} {
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $group }
    }
  }
  error "port $name belongs to no group of the constraints"
}

# PIN TABLE
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {double([$block getDefUnits])}]
set delays [sdc_port_delays $pin_order_sdc]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "port $name has other than one pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } else {
    error "port $name lies on no edge of the die"
  }
  set group [port_group $name]
  set clock none
  set budget_max none
  set budget_min none
  if {[dict exists $delays $name]} {
    set clock [dict get $delays $name clock]
    if {[dict exists $delays $name max]} { set budget_max [dict get $delays $name max] }
    if {[dict exists $delays $name min]} { set budget_min [dict get $delays $name min] }
  } else {
    foreach defined [all_clocks] {
      foreach source [get_property $defined sources] {
        if {[get_full_name $source] eq $name} { set clock [get_name $defined] }
      }
    }
  }
  set order [lsearch -exact [dict keys $port_groups] $group]
  lappend rows [list $order $edge $along $group $name [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [format %.3f [expr {$x / $microns}]] [format %.3f [expr {$y / $microns}]] \
    $clock $budget_max $budget_min]
}

set channel [open $pin_order_file w]
puts $channel "group,port,direction,edge,layer,x_um,y_um,clock,budget_max_ps,budget_min_ps"
# Group, then edge, then place along the edge; each sort keeps the order of the one before.
set rows [lsort -integer -index 2 [lsort -dictionary -index 4 $rows]]
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
  lassign $row order edge along group name direction layer x y clock budget_max budget_min
  puts $channel [join [list $group $name $direction $edge $layer $x $y $clock $budget_max $budget_min] ,]
}
close $channel
puts "pin order: [llength $rows] ports in $pin_order_file"
