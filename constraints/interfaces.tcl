# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# EQUALIZER, both channels
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports {eq0_* eq1_*} -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports {eq0_* eq1_*} -filter "direction == input"]
set_output_delay {*}$core -max 400 [get_ports {eq0_* eq1_*} -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports {eq0_* eq1_*} -filter "direction == output"]

# LDPC DECODER
set_input_delay {*}$core -max 450 [get_ports ldpc_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports ldpc_* -filter "direction == input"]
set_output_delay {*}$core -max 450 [get_ports ldpc_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports ldpc_* -filter "direction == output"]

# DESCRIPTORS TO THE MAC
set_input_delay {*}$core -max 500 [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set_output_delay {*}$core -max 500 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data*}]

# SC-QAM PASS-THROUGH
set_input_delay {*}$core -max 550 [get_ports pt_in_*]
set_input_delay {*}$core -min 0 [get_ports pt_in_*]
set_output_delay {*}$core -max 550 [get_ports pt_out_*]
set_output_delay {*}$core -min 0 [get_ports pt_out_*]

# APB, half the pclk period each side
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 2000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb -max 2000 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == output"]

# TAP, half the tck period each side
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 10000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]
