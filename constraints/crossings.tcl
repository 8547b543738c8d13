# CLOCK DOMAIN CROSSINGS
# Each crossing enters a two-flop synchronizer, or is data held stable behind a synchronized toggle,
# so it is bounded to one core period for skew between bits and has no hold check.
foreach {launch capture} $async_pairs {
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
