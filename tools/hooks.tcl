# CLOCK TREE
# laypnr's tree builder trades skew for data slack unless -max_skew bounds it.
set clock_tree_options [list -max_skew $clock_max_skew]
