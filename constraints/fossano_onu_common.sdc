# fossano_onu, constraints shared by the modes (ps, fF)
# The mode file sets period() and creates the clocks before it sources this file.

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take 10% either way. The check
# derate widens their own setup and hold windows, which -cell_delay leaves alone.
foreach memory {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$memory]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$memory]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Scan ports, on the clock of their chain
# Chains 0 to 12 shift on clk_core and 13, 14 and 15 on clk_rx, clk_tx and
# clk_reg. Each port gets 40% of its clock's period, the shift budget.
foreach {first last clock} {0 12 clk_core 13 13 clk_rx 14 14 clk_tx 15 15 clk_reg} {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * $period($clock)}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# Crossings
# Every crossing is bounded from its launching registers into the other clock,
# with no hold check. Gray pointers get the shorter of the two periods, so two
# pointer bits never arrive a whole write apart. Held data, synchronizer inputs
# and configuration get one period of the clock that captures them. A pointer is
# named together with its binary twin, because synthesis merges the top bits of
# the two counters into one register.
set gray_rx [expr {min($period(clk_rx), $period(clk_core))}]
set gray_tx [expr {min($period(clk_tx), $period(clk_core))}]

# Receive crossing, clk_rx to clk_core
set from [get_cells {u_rx_pcs.wptr_*}]
set_max_delay -ignore_clock_latency $gray_rx -from $from -to [get_clocks clk_core] ;# write pointer, Gray coded
set_false_path -hold -from $from -to [get_clocks clk_core] ;# write pointer, no hold across the crossing
set from [get_cells {u_rx_pcs.storage*}]
set_max_delay -ignore_clock_latency $period(clk_core) -from $from -to [get_clocks clk_core] ;# entries, read two core edges after the pointer
set_false_path -hold -from $from -to [get_clocks clk_core] ;# entries, no hold across the crossing
set from [get_cells {u_rx_pcs.lock_q*}]
set_max_delay -ignore_clock_latency $period(clk_core) -from $from -to [get_clocks clk_core] ;# block lock into u_lock_sync
set_false_path -hold -from $from -to [get_clocks clk_core] ;# block lock, no hold across the crossing

# Receive crossing, clk_core to clk_rx
set from [get_cells {u_ds_mac.read_pointer*}]
set_max_delay -ignore_clock_latency $gray_rx -from $from -to [get_clocks clk_rx] ;# read pointer, Gray coded
set_false_path -hold -from $from -to [get_clocks clk_rx] ;# read pointer, no hold across the crossing

# Transmit crossing, clk_core to clk_tx
set from [get_cells {u_us_framer.u_fifo.wptr_*}]
set_max_delay -ignore_clock_latency $gray_tx -from $from -to [get_clocks clk_tx] ;# write pointer, Gray coded
set_false_path -hold -from $from -to [get_clocks clk_tx] ;# write pointer, no hold across the crossing
set from [get_cells {u_us_framer.u_fifo.storage_q*}]
set_max_delay -ignore_clock_latency $period(clk_tx) -from $from -to [get_clocks clk_tx] ;# entries, read two clk_tx edges after the pointer
set_false_path -hold -from $from -to [get_clocks clk_tx] ;# entries, no hold across the crossing

# Transmit crossing, clk_tx to clk_core
set from [get_cells {u_tx_pcs.rptr_*}]
set_max_delay -ignore_clock_latency $gray_tx -from $from -to [get_clocks clk_core] ;# read pointer, Gray coded
set_false_path -hold -from $from -to [get_clocks clk_core] ;# read pointer, no hold across the crossing

# Configuration into clk_tx
set from [get_cells {u_reg_bridge.u_file.cfg_us_1g_reg u_reg_bridge.u_file.cfg_sync_blocks*}]
set_max_delay -ignore_clock_latency $period(clk_tx) -from $from -to [get_clocks clk_tx] ;# changed only while no grant is pending
set_false_path -hold -from $from -to [get_clocks clk_tx] ;# configuration, no hold across the crossing

# Register handshake, clk_reg to clk_core
set from [get_cells {u_reg_bridge.u_port.request*}]
set_max_delay -ignore_clock_latency $period(clk_core) -from $from -to [get_clocks clk_core] ;# request level and the request it holds
set_false_path -hold -from $from -to [get_clocks clk_core] ;# request, no hold across the crossing

# Register handshake, clk_core to clk_reg
set from [get_cells {u_reg_bridge.u_access.core_ack* u_reg_bridge.u_access.core_rdata* u_reg_bridge.u_file.irq_reg}]
set_max_delay -ignore_clock_latency $period(clk_reg) -from $from -to [get_clocks clk_reg] ;# acknowledge level, held read data, interrupt
set_false_path -hold -from $from -to [get_clocks clk_reg] ;# acknowledge and interrupt, no hold across the crossing

# Far-side crossing resets, clk_core to clk_rx and clk_tx
set from [get_cells {u_clk_rst.rx_hold*}]
set_max_delay -ignore_clock_latency $period(clk_rx) -from $from -to [get_clocks clk_rx] ;# holds the receive side in reset, into reset_sync
set_false_path -hold -from $from -to [get_clocks clk_rx] ;# reset hold, no hold check across the crossing
set from [get_cells {u_clk_rst.tx_hold*}]
set_max_delay -ignore_clock_latency $period(clk_tx) -from $from -to [get_clocks clk_tx] ;# holds the transmit side in reset, into reset_sync
set_false_path -hold -from $from -to [get_clocks clk_tx] ;# reset hold, no hold check across the crossing

# Reset ports
# Each port is asserted asynchronously. In functional use it reaches only the
# reset synchronizers, some of them in other domains through the crossing resets,
# so every port gets the core period. In scan it drives its domain's resets directly.
foreach port {rst_core_n rst_rx_n rst_tx_n rst_reg_n} {
  set_max_delay -ignore_clock_latency $period(clk_core) -from [get_ports $port] ;# asynchronous reset port
  set_false_path -hold -from [get_ports $port] ;# asynchronous reset port, no hold
}
