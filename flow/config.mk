# Settings of the fossano_onu flow, by stage

# Common
DESIGN    := fossano_onu
PLATFORM  := asap7
# Threads per stage. A full run has the machine (15 cores, 47 GB) to itself.
# The placement, tree and global-route stages gain little past eight threads.
# The detailed router's memory is set by the group of clips that it holds at
# once, not by its thread count (runs/router_memory.rst), so routing takes 14
# threads and leaves one core to the system: on r21's global-routed database the
# first iteration took 44.8 min on 14 threads against 59.0 on 8, with the same
# 28,816 markers and 44.0 GB against 42.4 (runs/r22.rst). Results repeat
# exactly only at the same thread counts.
NUM_CORES ?= 8
ROUTE_CORES ?= 14
FLOW_HOME ?= /opt/orfs/flow

# Synthesis
# Empty keeps the RTL's default of FEC_SYMBOLS. Trial runs set 2, 3 or 4.
FEC_SYMBOLS ?=

# Scan
# Chains 0 to 12 on clk_core, 13 on clk_rx, 14 on clk_tx and 15 on clk_reg; the
# SDC gives the scan ports the same clocks.
SCAN_CHAINS := clk_core:13 clk_rx:1 clk_tx:1 clk_reg:1

# Final views
# The database that the final views come from: the one after the hold round on
# the ECO-routed database (6_hold), the first ECO round's (6_eco), or the routed
# one (5_route) to judge the router's result alone.
FINAL_FROM ?= 6_hold
