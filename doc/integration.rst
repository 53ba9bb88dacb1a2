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

The block has one supply pair, VDD and VSS, brought out as straps on M9. The grid inside the block is designed for a static drop of at most 2% per rail at the typical corner, with the memories at 3 mW for each upstream bank, 2 mW for each descriptor RAM and 3 mW for the codeword RAM. On run r33, sign-off's static check read 1.01% (7.10 mV) on the worse rail with the supplies taken as ideal at the block's M9 pins (runs/signoff_r33.csv), so the block takes about 1% of the chip's drop budget. The parent grid must keep its own drop within what is left, because the drops of the two levels add.

Test
----

scan_in[15:0] and scan_out[15:0] serve 16 chains: 0 to 12 on clk_core, 13 on clk_rx, 14 on clk_tx and 15 on clk_reg. With test_mode high the reset synchronizers are bypassed, so the port resets act directly, and scan_en opens every regional clock gate. The SDFH scan flops of the kit have only an inverted output, so a chain may invert its data; the ATPG view must follow the stitched netlist.

Views for the top
-----------------

The top reads the block through the views in build/fossano_onu/views/. Each of them is written from the final database and from the sign-off run on that same database, so the top sees what was signed off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - fossano_onu.gds
     - the stream-out of the final database, as sign-off's DRC and LVS read it
   * - fossano_onu.lef
     - the abstract: 236 signal pins on M4 (west and east edges) and M5 (north edge), VDD and VSS as their 14 M9 straps each, and one obstruction on every occupied layer, which covers the block but for a strip of 1.06 um along the south edge where nothing is drawn
   * - fossano_onu_SS.lib, _TT.lib, _FF.lib
     - timing models of the func mode, libraries fossano_onu_ss, fossano_onu_tt and fossano_onu_ff with one cell, fossano_onu
   * - fossano_onu.v
     - the netlist without taps, decaps and fillers, which is the netlist that sign-off's LVS compares with the GDS
   * - fossano_onu_physical.v
     - the same netlist with every tap, decap and filler, for tools that place or count them
   * - fossano_onu_SS.spef, _TT.spef, _FF.spef
     - sign-off's extraction at each corner (the kit has one set of RC rules, so the three files are equal)
   * - constraints/
     - the SDC of both modes, copied as signed off

The SDC files are read with views/ as the working directory, because the mode files source ``constraints/fossano_onu_common.sdc``. They also source the sign-off command's ``/opt/signoff/sdc.tcl`` and count each port budget from a register inside the block, so they serve flat timing of the block's own netlist. At the top, the budgets in the table above and the Liberty models take their place.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

``make signoff`` ends with ``make views``, so a full run from a clean checkout leaves every view and its checks in the build. On an existing build, ``make views`` needs the final database, the GDS, the synthesized netlist and the sign-off run's parasitics in build/signoff/fossano_onu/parasitics/. If those parasitics are missing, the target stops and says so. Short of the whole run, ``signoff run signoff/fossano_onu.toml --only parasitics,lvs --out build/signoff/views`` writes the parasitics and the LVS report into a folder of their own, and ``make views SIGNOFF_OUT=build/signoff/views`` reads them from there. ``make view-files`` writes the views without checking them. Each Liberty model takes about three minutes in an OpenROAD session that loads its own corner alone. With several corners loaded, the fast model would get the slow clock-to-output and hide hold misses at the top.

The models are written from a run-time copy of the func SDC without ``set_driving_cell``. With the driver in place, write_timing_model counts the clock port's driver into every arc, and the top then counts its own driver a second time.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views`` runs three checks, and each has a target of its own.

``make check-views-lef`` reads the abstract into OpenROAD after the kit's technology and cell LEFs and the three memory LEFs, and fails on any warning or error from that read. It then compares the pins with the ports of the synthesized netlist, bit by bit and with their directions, checks each pin's edge and layer against the floorplan's rule (UNI west and SerDes side east, both on M4, everything else north on M5), the two supply pins on M9, and obstructions over M1 to M7.

``make check-views-timing`` times the block flat at SS and FF (final database, sign-off's SPEF of the corner, func SDC), and times a wrapper that holds the corner's Liberty model under the same port constraints. The func SDC counts each budget from the clock's arrival at one register inside the block, so the wrapper's copy adds that arrival to the budget, the late one to ``-max`` and the early one to ``-min``, as the flat timer takes it. The check compares the worst setup and hold slack of each port group (inputs and outputs, by clock) and allows the two to differ by 45 ps.

The margin comes from the derates. write_timing_model moves the SDC's derates aside while it builds a model, so the model's setup and hold values miss 5% of the clock latency inside the block and 5% of the port path behind the port. For the worst clk_core input at SS that is 5% of about 340 ps of clock latency and 410 ps of port path, or 38 ps, and the drivers and slews of the two sessions add a few ps. For inputs the error always has the same sign, and the model is optimistic by that much. Output setup agrees within 10 ps. Output hold is optimistic by up to 25 ps, because a model keeps only the longest path from its clock to each output. The top should therefore keep about 40 ps of margin at SS, and 25 ps at FF, on paths into the block and on hold at its outputs.

On run r33 the models came within the margin at both corners (runs/r33/views_comparison.txt): the largest difference was +31.8 ps, on clk_core input setup at SS (uni_ds_ready, 46.6 ps flat against 78.4 ps through the model), output hold at SS differed by up to +25.7 ps (scan_out[7]), and output setup by at most 9.5 ps, with the model on the pessimistic side.

``make check-views-netlist`` relies on sign-off's LVS of the same run. It requires that LVS passed in build/signoff/fossano_onu/report.json, that the run read this GDS and this database (by their SHA-256 in the report), and that fossano_onu.v is byte for byte the netlist which that LVS compared.

Each check was seen to fail on a bad input, and these targets repeat that: ``make check-views-lef-bad`` gives the LEF check a copy of the abstract without ``scan_out[15]``, ``make check-views-timing-bad`` times the wrapper at SS with the FF model, and ``make check-views-netlist-bad`` offers the netlist with taps and fillers as the one LVS compared.
