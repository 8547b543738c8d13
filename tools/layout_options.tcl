# LAYPNR OPTIONS
# The tree builder spends skew on data paths unless -max_skew bounds it.
dict set tool_options clock_tree_synthesis [list -max_skew $clock_max_skew]

# The flat netlist's dump holds nets only, so each gives its signal to every pin on it.
dict set tool_options read_vcd [list -nets]
