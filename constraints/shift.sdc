set core_period 4000
set apb_period 4000
source constraints/clocks.tcl

# TEST STATE
# Scan load and unload: scan enable and test mode on, BIST off.
set_case_analysis 1 [get_ports scan_en]
source constraints/test_state.tcl
hold_register u_tap.test_mode_q* 1
hold_register u_tap.bist_enable_q* 0

# The tester holds every reset inactive while shifting.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]
set_case_analysis 1 [get_ports trst_n]

source constraints/interfaces.tcl

# SCAN PORTS, half the shift period each side
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# clk and pclk are one tester clock here, so only tck is asynchronous.
set async_pairs {clk tck tck clk pclk tck tck pclk}
source constraints/crossings.tcl

# APB HANDSHAKE IN SHIFT
# The functional paths between the clk and pclk trees end on D pins, and scan enable selects SI on
# every one of those flops, so they capture nothing in this mode. They keep a bound of one shift
# period and lose their hold check. Scan paths between the trees end on SI pins through the
# lockup latches and stay timed.
set pclk_data_pins [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "name == D"]
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
set_max_delay -ignore_clock_latency 4000 -from [get_clocks clk] -to $pclk_data_pins
set_false_path -hold -from [get_clocks clk] -to $pclk_data_pins
set_max_delay -ignore_clock_latency 4000 -from [get_clocks pclk] -to $clk_data_pins
set_false_path -hold -from [get_clocks pclk] -to $clk_data_pins
