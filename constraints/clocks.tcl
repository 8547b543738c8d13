# CLOCKS
# The mode file sets core_period before sourcing this file. In shift the tester drives clk and pclk
# in phase from one source, so both get the shift period and the same waveform and are timed together.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
# 5% on-chip variation on cells and nets; the fakeram views are typical only and take 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
