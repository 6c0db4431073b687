source /opt/signoff/sdc.tcl

# GCLK
create_clock -name gclk -period 888.9 [get_ports gclk]
set_clock_uncertainty -setup 25 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
set outside [at_mean_arrival gclk]

# QUAD INPUT
set quad_inputs [get_ports {in_valid in_last in_data[*] in_pos[*] in_tag[*] in_promote}]
set_input_delay {*}$outside -max 450 $quad_inputs
set_input_delay {*}$outside -min 0 $quad_inputs
set_output_delay {*}$outside -max 500 [get_ports in_pop]
set_output_delay {*}$outside -min 0 [get_ports in_pop]

# WARP OUTPUT
set warp_outputs [get_ports {warp_valid warp_data[*] idle}]
set_output_delay {*}$outside -max 500 $warp_outputs
set_output_delay {*}$outside -min 0 $warp_outputs
set_input_delay {*}$outside -max 450 [get_ports warp_ready]
set_input_delay {*}$outside -min 0 [get_ports warp_ready]

# CONTROL
set control_inputs [get_ports {rst_n flush warp_timeout[*]}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# SCAN
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
