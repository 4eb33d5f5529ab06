# CLOCK TREE
# laypnr's tree builder trades skew for data slack unless -max_skew bounds it, and copies the
# controllers' output gates unless told not to.
set clock_tree_options [list -max_skew $clock_max_skew -no_gate_clones]

# REPAIR ON EXTRACTED WIRES
# laypnr repairs, routes and extracts in rounds of its own and takes back a round that loses.
proc repair_routed {hold_margin} {
  global platform_dir
  define_process_corner -ext_model_index 0 typical
  repair_routed_timing -hold_margin $hold_margin -setup_margin 0 \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
}
