# fossano_onu, functional mode (ps, fF)

# clk_core: datapath, 1.0625 GHz
set period(clk_core) 941.2
create_clock -name clk_core -period $period(clk_core) [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_rx: recovered by the SerDes, 322.27 MHz
set period(clk_rx) 3103.1
create_clock -name clk_rx -period $period(clk_rx) [get_ports clk_rx]
set_clock_uncertainty -setup 93.1 [get_clocks clk_rx]
set_clock_uncertainty -hold 10 [get_clocks clk_rx]

# clk_tx: loop timed, 322.27 MHz in 10G upstream
set period(clk_tx) 3103.1
create_clock -name clk_tx -period $period(clk_tx) [get_ports clk_tx]
set_clock_uncertainty -setup 93.1 [get_clocks clk_tx]
set_clock_uncertainty -hold 10 [get_clocks clk_tx]

# clk_reg: register port, 200 MHz
set period(clk_reg) 5000
create_clock -name clk_reg -period $period(clk_reg) [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# Test inputs
# Functional use holds test_mode and scan_en low, so the reset synchronizers are
# in the reset paths and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/fossano_onu_common.sdc

# UNI, clk_core
set uni_inputs [get_ports {uni_us_data[*] uni_us_valid uni_us_first uni_us_last uni_us_odd uni_us_queue[*] uni_ds_ready}]
set uni_outputs [get_ports {uni_ds_data[*] uni_ds_valid uni_ds_first uni_ds_last uni_ds_odd uni_ds_error uni_ds_link[*] uni_us_ready}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 380 $uni_inputs
set_input_delay {*}$core_outside -min 0 $uni_inputs
set_output_delay {*}$core_outside -max 420 $uni_outputs
set_output_delay {*}$core_outside -min 0 $uni_outputs

# SerDes words, clk_rx in and clk_tx out
set rx_outside [at_mean_arrival clk_rx]
set_input_delay {*}$rx_outside -max 1100 [get_ports {sd_rx_data[*]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {sd_rx_data[*]}]
set tx_outside [at_mean_arrival clk_tx]
set_output_delay {*}$tx_outside -max 1100 [get_ports {sd_tx_data[*] sd_tx_burst_en}]
set_output_delay {*}$tx_outside -min 0 [get_ports {sd_tx_data[*] sd_tx_burst_en}]

# Register port, clk_reg
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max 2500 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2500 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
