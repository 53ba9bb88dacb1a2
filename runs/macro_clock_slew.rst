Macro clock pin slew
====================

The requirements hold every flop clock pin and every macro clock pin to at most
60 ps of slew at TT. Sign-off's clocks check judges flop clock pins only, and
until this change the project measured the macro pins in flow/clock_slew.tcl
without failing on them. r18's final views read 106.8 ps at TT on sign-off's
own TT parasitics.

Cause
-----

A trial session on r18's final database with sign-off's TT parasitics listed
each macro clock pin with its driver (one bank per line, slew at TT)::

   u_us_bqm.g_bank[4].u_bank.u_macro/clk   fakeram_256x64  106.8 ps  clkbuf_leaf_0_clk_core_bqm_5_tap0_net BUFx8  fanout 4  28.6 um
   u_us_bqm.g_bank[12].u_bank.u_macro/clk  fakeram_256x64  101.6 ps  clkbuf_leaf_1_clk_core_bqm_5_tap0_net BUFx8  fanout 4  28.4 um
   u_us_bqm.g_bank[1].u_bank.u_macro/clk   fakeram_256x64   73.0 ps  clkbuf_leaf_3_clk_core_bqm_5_tap0_net BUFx8  fanout 3  27.2 um
   u_us_bqm.g_bank[10].u_bank.u_macro/clk  fakeram_256x64   43.3 ps  clkbuf_leaf_2_clk_core_bqm_5_tap0_net BUFx8  fanout 2   5.3 um
   u_us_bqm.g_bank[8].u_bank.u_macro/clk   fakeram_256x64   16.8 ps  clkbuf_1_0__f_clk_core_bqm_3_tap1_net BUFx12f fanout 1  2.2 um

The tap clk_core_bqm_5_tap0 holds fourteen bank clock pins, and the tree
builder gave them BUFx8 leaf buffers with two to four pins each. A bank's
clock pin loads 25 fF (the macro's Liberty), so four of them and up to 28 um
of wire are more than a BUFx8 drives within 60 ps. Every pin with a leaf
buffer of its own reads 16.5 to 23.6 ps.

Fix
---

flow/clock_slew.tcl, which already times the routed block at TT for the ECO,
now also lists each macro clock pin over its 55 ps target, and flow/eco.tcl
places a BUFx12f (SLVT, as the tree's cells) 1 um beside each listed pin, on
the macro's pin edge. The leaf buffer then drives only small inputs and the
long wire is on the new buffer's input.

The new buffers and the split leaf nets have no routed parasitics in the ECO
session, so the timer sees the banks' clock early. In the first trial the hold
repair left u_us_bqm.g_bank[1].u_bank.u_macro/addr_in[3] at -1.0 ps at FF on
the routed wires (30 of 1,367 macro inputs were under 15 ps). During the
repair alone, the buffered pins now take the SDC's clk_core hold uncertainty
plus 10 ps; an uncertainty on a pin replaces the clock's for both checks, so
they take the SDC's setup uncertainty again too (a trial without that read
30 ps more setup slack at the same pin). The sign-off constraints are
untouched.

Trial on r18's routed block
---------------------------

clock_slew, ECO and ECO route on r18's 5_route.odb with flow/eco.tcl of this
change but without the hold guard, then flow/final.tcl (own OpenRCX
parasitics), 5 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 as signed
     - Trial
   * - macro clock pins over 55 ps at TT (flow/clock_slew.tcl)
     - 11
     - 11 buffered
   * - worst macro clock pin slew at TT
     - 106.8 ps
     - 43.3 ps (u_us_bqm.g_bank[10], fanout 2, not listed)
   * - worst flop clock pin slew at TT
     - 56.1 ps
     - 56.4 ps
   * - ECO hold buffers
     - 63
     - 58
   * - ECO route
     - 11.1 min, 16.6 GB, 0 markers
     - 15.3 min (5 threads), 17.1 GB, 0 markers
   * - clk_core setup / hold, own parasitics
     - +7.5 / +5.0 ps
     - +7.5 / -1.0 ps (g_bank[1] addr_in[3], FF)

The buffers landed 1.4 to 3.0 um from their pins. The hold guard was added
after this trial and checked in a timer session on the trial's final views
(the guarded pin reads -11.1 ps of hold with 20 ps of uncertainty, and its
setup slack is unchanged at 477.9 ps); its first whole run is r21.

Check
-----

scripts/report_clocks.py now measures the slew at every flop and macro clock
pin of the four clocks and fails at TT over 60 ps. It failed on r18's final
views with sign-off's TT parasitics::

   flop clock pins      18404    56.1ps  u_us_bqm.rreq_hot_q\[11\]_reg/CLK
   macro clock pins        20   106.8ps  u_us_bqm.g_bank\[4\].u_bank.u_macro/clk
     miss: 11 macro clock pins over 60 ps of slew at TT, worst 106.8 ps at u_us_bqm.g_bank\[4\].u_bank.u_macro/clk
   report_clocks: FAIL gated share 88.1%, 1 misses

``make check-clocks-bad`` gains tests/clocks/macro_pin_load.sdc, which adds
200 fF to each bank's clock net and is timed at TT; on the clock tree
database of r20 (a whole run stopped at global route) the script reported ``18 macro clock pins over 60 ps of slew at TT,
worst 216.7 ps``.
