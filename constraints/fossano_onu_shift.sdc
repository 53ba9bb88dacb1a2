# fossano_onu, scan shift mode (ps, fF)

# Clocks
# Every clock shifts at 100 MHz from its own port.
foreach clock {clk_core clk_rx clk_tx clk_reg} {
  set period($clock) 10000
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# Test inputs
# Shift holds test_mode and scan_en high. The resets then come straight from
# their ports, every clock gate is open and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/fossano_onu_common.sdc

# Functional ports, 40% of the shift period on their own clock
set budget [expr {0.4 * $period(clk_core)}]
set uni_inputs [get_ports {uni_us_data[*] uni_us_valid uni_us_first uni_us_last uni_us_odd uni_us_queue[*] uni_ds_ready}]
set uni_outputs [get_ports {uni_ds_data[*] uni_ds_valid uni_ds_first uni_ds_last uni_ds_odd uni_ds_error uni_ds_link[*] uni_us_ready}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max $budget $uni_inputs
set_input_delay {*}$core_outside -min 0 $uni_inputs
set_output_delay {*}$core_outside -max $budget $uni_outputs
set_output_delay {*}$core_outside -min 0 $uni_outputs

set rx_outside [at_mean_arrival clk_rx]
set_input_delay {*}$rx_outside -max $budget [get_ports {sd_rx_data[*]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {sd_rx_data[*]}]
set tx_outside [at_mean_arrival clk_tx]
set_output_delay {*}$tx_outside -max $budget [get_ports {sd_tx_data[*] sd_tx_burst_en}]
set_output_delay {*}$tx_outside -min 0 [get_ports {sd_tx_data[*] sd_tx_burst_en}]

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max $budget $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $budget $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
