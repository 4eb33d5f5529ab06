set stage_input final.odb
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
set timing_corners [dict create $view_corner [dict get {slow SS fast FF} $view_corner]]
set ::clock_tree_built 1

# One corner in each session: with both loaded, the fast model took the slow corner's
# clock-to-output and hid hold misses at the next level. The model leaves the inputs' drive to
# the integrator, because a driving cell on the clock ports adds its delay into every arc. The
# drivers are held back here and set once the model is written, for the mode's SDC.
set held_drivers {}
proc set_driving_cell {args} { lappend ::held_drivers $args }

# The sign-off helper counts the port budgets from a register near the mean clock arrival and
# leaves the memories out, but this timer reports no instance as a macro. While the constraints
# are read, is_macro is answered from the database instead. Without it the budgets counted from
# a memory's clock pin, and the written SDC missed sign-off's setup slack by 1.6 ps at the fast
# corner (func, r19).
rename get_property timer_get_property
proc get_property {args} {
  set object [lindex $args end-1]
  if {[lindex $args end] eq "is_macro" && [llength $args] == 2} {
    set inst [[ord::get_db_block] findInst [get_full_name $object]]
    if {$inst ne "NULL"} { return [[$inst getMaster] isBlock] }
  }
  return [timer_get_property {*}$args]
}
source flow/load.tcl
rename get_property {}
rename timer_get_property get_property
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# TIMING MODEL
file mkdir $results/views
write_timing_model -library_name ${design}_${view_mode}_${view_corner} -cell_name $design \
  $results/views/${design}_${view_mode}_${view_corner}.lib

# CONSTRAINTS
# The slow session writes the mode's constraints with the port budgets resolved, so that they
# read without the sign-off helper.
foreach call $held_drivers {
  ::sta::set_driving_cell {*}$call
}
if {$view_corner eq "slow"} {
  file mkdir $results/views/constraints
  write_sdc $results/views/constraints/${design}_${view_mode}.sdc
}

# PIN ORDER
if {$view_mode eq "func" && $view_corner eq "slow"} {
  set pin_order_sdc $results/views/constraints/${design}_${view_mode}.sdc
  set pin_order_file $results/views/${design}_pins.csv
  source flow/pin_order.tcl
}

# ABSTRACT
# Written once, with the functional slow run; every layer that the block uses is blocked over it.
if {$view_mode eq "func" && $view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
