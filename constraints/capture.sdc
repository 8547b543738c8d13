set core_period 1000
set apb_period 4000
source constraints/clocks.tcl

# TEST STATE
# At-speed capture: test mode on, scan enable and BIST off.
set_case_analysis 0 [get_ports scan_en]
source constraints/test_state.tcl
hold_register u_tap.test_mode_q* 1
hold_register u_tap.bist_enable_q* 0

# The tester holds every reset inactive through a capture pulse, and test mode bypasses the
# synchronizers, so no reset edge is timed here.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]
set_case_analysis 1 [get_ports trst_n]

source constraints/interfaces.tcl

# SCAN PORTS
# Outside shift the tester neither drives nor reads them at speed; they keep half the period.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

set async_pairs {clk pclk pclk clk clk tck tck clk pclk tck tck pclk}
source constraints/crossings.tcl
