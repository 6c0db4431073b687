# CLOCKS
set gclk_period 888.9
set cfg_period 4000

create_clock -name gclk -period $gclk_period [get_ports gclk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is idle in functional operation: scan_en, test_mode and scan_in are held
# at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# TILE LANES (gclk)
set tile_inputs [get_ports {tile_valid[*] tile_first[*] tile_data[*]}]
set_input_delay {*}$gclk_ref -max 330 $tile_inputs
set_input_delay {*}$gclk_ref -min 0 $tile_inputs
set_output_delay {*}$gclk_ref -max 330 [get_ports {tile_credit[*]}]
set_output_delay {*}$gclk_ref -min 0 [get_ports {tile_credit[*]}]

# DISPATCH PORTS (gclk)
set dispatch_inputs [get_ports {disp0_ready disp1_ready}]
set dispatch_outputs [get_ports {disp0_valid disp0_data[*] disp1_valid disp1_data[*]}]
set_input_delay {*}$gclk_ref -max 460 $dispatch_inputs
set_input_delay {*}$gclk_ref -min 0 $dispatch_inputs
set_output_delay {*}$gclk_ref -max 460 $dispatch_outputs
set_output_delay {*}$gclk_ref -min 0 $dispatch_outputs

# REGISTER PORT (cfg_clk)
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_ref -max 1800 $register_inputs
set_input_delay {*}$cfg_ref -min 0 $register_inputs
set_output_delay {*}$cfg_ref -max 1800 $register_outputs
set_output_delay {*}$cfg_ref -min 0 $register_outputs

# SCAN OUTPUTS
# Chains 0 to 94 shift on gclk and chain 95 on cfg_clk.
set gclk_chains {}
for {set chain 0} {$chain < 95} {incr chain} {
  lappend gclk_chains $chain
}
# They carry no defined value in this mode and keep the shift mode's 20% budget.
set gclk_scan_outputs [get_ports [lmap chain $gclk_chains {format {scan_out[%d]} $chain}]]
set_output_delay {*}$gclk_ref -max [expr {0.2 * $gclk_period}] $gclk_scan_outputs
set_output_delay {*}$gclk_ref -min 0 $gclk_scan_outputs
set_output_delay {*}$cfg_ref -max [expr {0.2 * $cfg_period}] [get_ports {scan_out[95]}]
set_output_delay {*}$cfg_ref -min 0 [get_ports {scan_out[95]}]


# ASYNCHRONOUS PORTS
set async_inputs [get_ports {rst_n cfg_rst_n pwr_off_req}]
set async_outputs [get_ports pwr_off_ack]

# These ports have no clock outside the block. A zero delay on the clock that
# synchronises each one keeps it timed, and the bounds below replace a budget.
set_input_delay {*}$gclk_ref 0 [get_ports {rst_n pwr_off_req}]
set_input_delay {*}$cfg_ref 0 [get_ports cfg_rst_n]
set_output_delay {*}$gclk_ref 0 $async_outputs

# The resets and the power request are synchronised inside the block and have no
# clock outside it. Bound their wires to one gclk period instead of a port budget.
set_max_delay -ignore_clock_latency $gclk_period -from $async_inputs
# pwr_off_ack is read by the power controller on a clock of its own.
set_max_delay -ignore_clock_latency $gclk_period -to $async_outputs
# No hold relation exists to a clock that the block does not share.
set_false_path -hold -from $async_inputs
# The same holds for the acknowledge at the power controller.
set_false_path -hold -to $async_outputs

# CLOCK CROSSINGS
# gclk and cfg_clk are asynchronous. Every crossing goes through a synchroniser
# or a held word behind a synchronised toggle, so the data path only needs a bound
# of one gclk period.
set_max_delay -ignore_clock_latency $gclk_period -from [get_clocks gclk] -to [get_clocks cfg_clk]
# Bound of the opposite direction, for the same reason.
set_max_delay -ignore_clock_latency $gclk_period -from [get_clocks cfg_clk] -to [get_clocks gclk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks gclk] -to [get_clocks cfg_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks gclk]
