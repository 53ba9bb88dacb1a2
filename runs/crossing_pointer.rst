r03: a Gray pointer bit under another name
==========================================

The first global placement met clk_rx, clk_reg and clk_core's crossings, but
clk_tx failed by 208 ps on one path::

   Startpoint: u_us_framer.u_fifo.wptr_q[4]_reg (clocked by clk_core)
   Endpoint: u_tx_pcs.u_wptr_sync.sync_q1[4]_reg (clocked by clk_tx)
   -208.2   slack (VIOLATED)

The transmit FIFO's write pointer has a binary and a Gray counter whose top bits
are equal, and synthesis kept one register for both, named after the binary
counter. The SDC bounded only ``wptr_gray_q*``, so this bit was timed as a
synchronous path between unrelated periods. The exceptions now name each
pointer together with its binary twin (``u_us_framer.u_fifo.wptr_*`` and the
like), and the [[crossing]] entries list the merged register. After the fix
clk_tx had a worst setup slack of +630 ps at placement.

The same run's early sign-off failed the sdc check::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 10 more: no [[timing.port]] gives input_ns

The scan ports carry 40% of their chain's clock period in both modes, and the
limits give that budget only in shift. signoff/fossano_onu.toml adds a
[[timing.port]] entry for ``scan_*`` in func with the same 40%; the next early
run passed sdc, constrained and exceptions.
