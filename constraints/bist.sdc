set core_period 1000
set apb_period 4000
source constraints/clocks.tcl

# TEST STATE
# March test at speed: BIST on, scan and test mode off.
set_case_analysis 0 [get_ports scan_en]
source constraints/test_state.tcl
hold_register u_tap.test_mode_q* 0
hold_register u_tap.bist_enable_q* 1

source constraints/interfaces.tcl

# SCAN PORTS
# Outside shift the tester neither drives nor reads them at speed; they keep half the period.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# Each reset enters its own reset synchronizer and is bounded by the period of its domain. Its
# assertion also reaches the ready outputs of that domain directly, within the same bound.
# rst_n also has a synchronizer on pclk, so that the APB side answers at once, and that side is
# bounded by the pclk period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_n] -to [get_clocks pclk]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
# trst_n clears the TAP registers directly, as IEEE 1149.1 asks, with no tck edge.
set_max_delay -ignore_clock_latency 20000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

set async_pairs {clk pclk pclk clk clk tck tck clk pclk tck tck pclk}
source constraints/crossings.tcl
