# LAYPNR OPTIONS
# The tree builder spends skew on data paths unless -max_skew bounds it.
dict set tool_options clock_tree_synthesis [list -max_skew $clock_max_skew]
