set stage_input final.odb
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
set timing_corners [dict create $view_corner [dict get {slow SS fast FF} $view_corner]]
set ::clock_tree_built 1

# One corner in each session: with both loaded, the fast model took the slow corner's
# clock-to-output and hid hold misses at the next level. The model leaves the inputs' drive to
# the integrator, because a driving cell on the clock ports adds its delay into every arc.
proc set_driving_cell {args} {}
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# TIMING MODEL
file mkdir $results/views
write_timing_model -library_name ${design}_${view_mode}_${view_corner} -cell_name $design \
  $results/views/${design}_${view_mode}_${view_corner}.lib

# ABSTRACT
# Written once, with the functional slow run; every layer that the block uses is blocked over it.
if {$view_mode eq "func" && $view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
