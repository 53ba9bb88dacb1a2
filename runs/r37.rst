Run r37: the repaired RTL from synthesis to sign-off
====================================================

Run r37 is ``make signoff RUN=r37`` at commit f7f9285, the first layout of
the repaired RTL: a burst's frames kept until the burst has left, the REPORT
word rate, the ACK fit test, the late-grant comparator, the 64-octet MPCP
length, the memory check derate and the clock report with macro clock pins.
Synthesis to global placement came from the build of r36 (commit 7e370c3,
whose inputs to those stages are the same); placement and every later stage
ran at f7f9285. **SIGNOFF FAIL**: 26 checks pass, slack and routing fail.

Runs before it
--------------

* r34 (c0b403c) was stopped in the tree stage. Its first queue-manager mend
  gave 132,426 cells and a tap balance target of 353.4 ps.
* r35 (0ebaf49, the leaner queue manager) starts at 55.67% utilization in
  the frozen outline (signoff/pending, floorplan_utilization). Its tree stage
  stopped in the second balance round with ``[ERROR EST-0104] inconsistent
  parasitics state``: a swapMaster on a delay buffer left the estimate stale
  for the next insert_buffer. The swaps now wait for the end of the round
  (7e370c3). Its balance target was 343.4 ps, set by bqm_4_tap1 on the
  longest trunk (277.7 um, into the south-west corner), against 332.5 ps on
  r33.
* A trial with four trunk stages (stage_length 100 um) on r35's placement
  read that tap at 344.4 ps, so the stage count stayed.
* r36 (7e370c3) was stopped in the tree stage to aim the balance 6 ps under
  the latest tap (f7f9285), since on r33 the padded taps came out up to
  6.5 ps later at sign-off than the balance target.

What r37 gave
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
   * - tree (flow report after repair)
     - -5.2
     - 6.0
   * - global route (after repair)
     - -41.3 (92 endpoints in u_us_framer.u_gen.assembly_q)
     - 6.4
   * - final (flow extraction)
     - -6.2
     - 9.6
   * - sign-off
     - -6.19 (2 of 40,738 endpoints)
     - +9.61 (FF)

The failing path runs from u_us_framer.u_gen.part_rounded_q[4] through about
twenty levels of the REPORT assembly to assembly_q[0][43], and on global
route its launch clock came 58.7 ps after its capture clock. The ECO's setup
repair reached +7.3 ps on the flow's extraction (6 resizes, 4 pin swaps),
which sign-off's extraction does not confirm. Sign-off's routing check found
one M2 Corner_Spacing marker (llid_table[109] and net16358 at 200.984,
164.025 um) after the two held ECO rounds and the hold round.

The detailed router was killed by the kernel at the end of its first
iteration (anon-rss 48.9 GB on this 48 GB machine). The route was run again
with a 24 GB swap file (/var/cache/swapfile, outside the repository) and
finished with no violation in 61.2 minutes; the stage table reads its peak
as 45.8 GB.

Clock report on sign-off's parasitics (runs/r37/clocks_*.txt), flop and
macro clock pins together:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core insertion (ps)
     - earliest (ps)
     - skew (ps)
     - latest macro pin (ps)
   * - SS
     - 343.3
     - 246.5
     - 96.8 (miss)
     - 296.2
   * - TT
     - 275.3
     - 191.8
     - 83.5 (miss)
     - 237.0
   * - FF
     - 241.8
     - 163.7
     - 78.1
     - 206.5

The earliest sinks are the flops of bqm_7_tap0, which drives 13 bank clock
pins. With the macro pins counted, the ceiling of 340 ps left that tap without
a delay buffer (its macro pins read 324.5 ps against a flop mean of 273.0 ps
on global-route parasitics), so its flops stay about 60 ps ahead of the other
taps. Insertion, gate arrivals (1.1 ps apart), gated share (88.8%), SLVT share
(2.22%), the floorplan check and the IR drop (1.08%) pass.

Not done
--------

No ECO was run on r37's routed database for the two setup endpoints, the M2
marker or the skew; they stand in signoff/pending.
