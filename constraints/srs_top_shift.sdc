# CLOCKS
set shift_period 10000

create_clock -name gclk -period $shift_period [get_ports gclk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: every chain shifts and test_mode opens the clamps, starts the
# slice clock and releases the slice reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set gclk_ref [at_mean_arrival gclk]
set cfg_ref [at_mean_arrival cfg_clk]
set port_budget [expr {0.2 * $shift_period}]

# GCLK PORTS
set gclk_chains {}
for {set chain 0} {$chain < 95} {incr chain} {
  lappend gclk_chains $chain
}
set gclk_inputs [get_ports [concat \
  {tile_valid[*] tile_first[*] tile_data[*] disp0_ready disp1_ready} \
  [lmap chain $gclk_chains {format {scan_in[%d]} $chain}]]]
set gclk_outputs [get_ports [concat \
  {tile_credit[*] disp0_valid disp0_data[*] disp1_valid disp1_data[*]} \
  [lmap chain $gclk_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$gclk_ref -max $port_budget $gclk_inputs
set_input_delay {*}$gclk_ref -min 0 $gclk_inputs
set_output_delay {*}$gclk_ref -max $port_budget $gclk_outputs
set_output_delay {*}$gclk_ref -min 0 $gclk_outputs

# CFG_CLK PORTS
set cfg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[95]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[95]}]
set_input_delay {*}$cfg_ref -max $port_budget $cfg_inputs
set_input_delay {*}$cfg_ref -min 0 $cfg_inputs
set_output_delay {*}$cfg_ref -max $port_budget $cfg_outputs
set_output_delay {*}$cfg_ref -min 0 $cfg_outputs

# ASYNCHRONOUS PORTS
set async_inputs [get_ports {rst_n cfg_rst_n pwr_off_req}]
set async_outputs [get_ports pwr_off_ack]
set async_bound 888.9

# These ports have no clock outside the block. A zero delay on the clock that
# synchronises each one keeps it timed, and the bounds below replace a budget.
set_input_delay {*}$gclk_ref 0 [get_ports {rst_n pwr_off_req}]
set_input_delay {*}$cfg_ref 0 [get_ports cfg_rst_n]
set_output_delay {*}$gclk_ref 0 $async_outputs

# The resets and the power request stay asynchronous in test. They are bound to
# one functional gclk period, as in functional mode, and get no port budget.
set_max_delay -ignore_clock_latency $async_bound -from $async_inputs
# pwr_off_ack is read by the power controller on a clock of its own.
set_max_delay -ignore_clock_latency $async_bound -to $async_outputs
# No hold relation exists to a clock that the block does not share.
set_false_path -hold -from $async_inputs
# The same holds for the acknowledge at the power controller.
set_false_path -hold -to $async_outputs

# CLOCK CROSSINGS
# The two test clocks stay asynchronous and no chain crosses between them. The
# functional crossings keep their bound of one functional gclk period.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks gclk] -to [get_clocks cfg_clk]
# Bound of the opposite direction, for the same reason.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks cfg_clk] -to [get_clocks gclk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks gclk] -to [get_clocks cfg_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks gclk]
