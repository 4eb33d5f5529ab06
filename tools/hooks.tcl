# CLOCK TREE
# laypnr's tree builder trades skew for data slack unless -max_skew bounds it, and copies the
# controllers' output gates unless told not to.
set clock_tree_options [list -max_skew $clock_max_skew -no_gate_clones]
