source /opt/signoff/sdc.tcl

# GCLK
create_clock -name gclk -period 10000 [get_ports gclk]
set_clock_uncertainty -setup 25 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SHIFT STATE
# Shift mode holds the scan enable high, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
set outside [at_mean_arrival gclk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
