Integration notes
=================

Fossano-ONU is one flat hard block. It abuts the packet switch on its west edge and the SerDes on its east edge, and takes its clocks, resets, register port and test ports on its north edge. This page collects what chip integration needs beyond the port list in interface.rst.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and relation
   * - clk_core
     - 1.0625 GHz (941.18 ps)
     - system PLL; enters at the middle of the north edge and drives the block's own trunk
   * - clk_rx
     - 322.27 MHz
     - recovered by the SerDes; asynchronous to every other clock
   * - clk_tx
     - 322.27 MHz, or 39.0625 MHz in 1G upstream
     - loop-timed to clk_rx by the SerDes, but treated as asynchronous for timing
   * - clk_reg
     - 200 MHz
     - SoC configuration bus; asynchronous

In scan shift every clock runs at 100 MHz. The block contains every synchronizer that its crossings need, so no clock relation has to be held outside it. The frequency of clk_tx may change only while rst_tx_n is asserted, and US_1G and SYNC_LENGTH may change only while no grant is pending.

Resets
------

Each of rst_core_n, rst_rx_n, rst_tx_n and rst_reg_n may be asserted at any time and in any order, for at least three cycles of its own clock. interface.rst gives the effect of each one alone. The registers keep their values through rst_reg_n, rst_rx_n and rst_tx_n; only rst_core_n returns them to their reset values.

Timing budgets at the ports
---------------------------

The block is closed against these budgets, measured from the mean arrival of its own clock at its port registers, with a BUFx4 driver and a 4 fF load on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - uni_*
     - clk_core
     - 380 ps
     - 420 ps
   * - sd_rx_data, sd_tx_data, sd_tx_burst_en
     - clk_rx, clk_tx
     - 1.1 ns
     - 1.1 ns
   * - reg_*
     - clk_reg
     - 2.5 ns
     - 2.5 ns

The reset ports are asynchronous inputs. test_mode and scan_en are static in functional use.

Software start-up
-----------------

After the resets, software writes the MAC base address (MAC_LOW, MAC_HIGH), any broadcast or multicast LLID entries (LLID_ENTRY1 to 7), the REPORT thresholds and queue-set count, and CTRL (FEC_ENABLE, US_1G, then DISCOVERY_ENABLE). The ONU then registers on the next discovery GATE and raises REGISTERED. Grants, REPORTs and the time correction run in hardware from then on; software only serves the OAM mailboxes and the interrupts.

Power
-----

The block has one supply pair, VDD and VSS, brought out as straps on M9. The grid inside the block is designed for a static drop of at most 2% per rail at the typical corner, with the memories at 3 mW for each upstream bank, 2 mW for each descriptor RAM and 3 mW for the codeword RAM. The parent grid must add its own drop within the share of the chip's budget left to it, because the drops of the two levels add.

Test
----

scan_in[15:0] and scan_out[15:0] serve 16 chains: 0 to 12 on clk_core, 13 on clk_rx, 14 on clk_tx and 15 on clk_reg. With test_mode high the reset synchronizers are bypassed, so the port resets act directly, and scan_en opens every regional clock gate. The SDFH scan flops of the kit have only an inverted output, so a chain may invert its data; the ATPG view must follow the stitched netlist.
