Run r38: the repaired RTL in the outline fixed at 54%
=====================================================

Run r38 is ``make signoff RUN=r38``, started at commit cf08e58 and signed off
at 48c71f9. The stages from synthesis to GDS ran on cf08e58; before the
sign-off step the clone was moved to 48c71f9, whose later commits change
only the bench cases, the model, the interface page and the freeze record,
none of them an input of a layout stage, so the sign-off run's bench,
coverage and mutant checks cover the final cases. **SIGNOFF PASS**: 28
checks pass; frozen, antenna, rebuilt, levels, faults and record do not
apply.

What changed against r37
------------------------

* The outline: a core of 699 rows of 5,592 sites, die 305.424 x 190.890 um
  (58,302.4 um2), 53.94% at the floorplan (runs/freeze.rst).
* The REPORT trackers take the 1024-cycle sweep at their write-back, so a
  tracker that reaches the whole queue in the sweep cycle is not left
  marked for a walk.
* The downstream elastic buffer cuts a frame only when a word would be the
  33rd to wait with none leaving in its cycle.
* The REPORT quotient is formed as two partial products in the scale step
  and their registered sum, so the last step only selects octets. At the
  placement stage clk_core read -5.3 ps at SS with ideal clocks (r37:
  -25.2 ps, all in this assembly).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - detailed placement (ideal clocks)
     - -5.3 (20 endpoints)
     - +23.7
     - 126,489
     - 53.76%
   * - tree (after repair)
     - +0.1
     - +8.4
     - 134,871
     - 55.47%
   * - global route (after repair)
     - -15.4 (306 endpoints, worst in u_us_framer.u_gen.mailbox_q)
     - -4.8
     - 135,370
     - 55.54%
   * - detailed route, flow extraction
     - -3.7 (1 endpoint)
     - -4.8
     -
     -
   * - first ECO round (flow extraction, after repair)
     - +5.2
     - +10.0
     -
     -
   * - final (flow extraction, after the hold round)
     - +5.1
     - +10.0
     -
     -
   * - sign-off
     - +5.11 (func); shift +5,089
     - +5.67 at FF (both modes)
     - 135,798 placed
     - 55.99%

Global route had no overflow (24.7% of the resources in use, M2 at 62.5%).
The detailed router ended with no violation after its stubborn-tiles
iteration. The two held ECO rounds left 20 and then 0 markers, and the hold
round's route 0 (runs/r38/eco_route.txt).

Sign-off
--------

Setup +5.11 ps at SS and hold +5.67 ps at FF in mode func (shift: +5,089 ps
and +5.67 ps); IR drop 1.25% (8.75 mV); power 162.8 mW at TT on the workload,
110.7 mW of it in the macros; 28 checks pass (runs/r38/signoff.txt,
runs/signoff_r38.csv).

Clock report
------------

On sign-off's parasitics (runs/r38/clocks_*.txt), flop and macro clock pins
together:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core insertion (ps)
     - earliest (ps)
     - skew (ps)
     - latest macro pin (ps)
   * - SS
     - 339.3
     - 232.7
     - 106.6 (miss)
     - 299.7
   * - TT
     - 269.6
     - 180.7
     - 88.9 (miss)
     - 235.5
   * - FF
     - 240.5
     - 153.7
     - 86.9 (miss)
     - 201.1

The earliest sinks are in region bqm: the 89 flops of bqm_7_tap0 come at a
mean of 246.5 ps at SS, against 339.3 ps for the latest sink. That tap also
drives bank clock pins, which read 360.5 ps on the tree stage's global-route
parasitics, over the balance's 340 ps ceiling for taps with macros, so it
took none of the three delay buffers that its flop mean asked for
(runs/r38/clock_balance.txt); its bank clock pins then came out at most
299.7 ps at SS. The other four regions stay within 43 ps. Insertion, the gate
arrivals (0.5 ps apart), the gated share (88.8%) and the clock pin slews
(20.7 ps at flops, 43.1 ps at macros, TT) meet their targets.

The skew needs delay on that tap's flop subtree alone, apart from its bank
clock pins; this run has no such step, and the miss stands in
signoff/pending.

Run time and memory
-------------------

The stages to GDS and the sign-off run are in runs/r38/stage_times.txt. The
detailed router ran 64.0 minutes and peaked at 50.1 GB (GB of 10^9 bytes), past the machine's
48 GB, and finished only with a 24 GB swap file outside the repository.

Own checks in the same make run
-------------------------------

The floorplan check (26 of 26, 53.94%), the SLVT share (2.21% of 135,798
logic cells), the scan shift (16 chains, 19,706 flops, 1,493 shift cycles),
the four-state reset check and the views (LEF, netlist against LVS, Liberty
within 34.9 ps of flat port slack at SS against a 45 ps margin,
runs/r38/views_comparison.txt) passed. The clock report failed on skew, as
above. The white-box latency check failed on the grants run: the case's
rst_core_n before its sweep series flushes the receive crossing, and the
check paired the writes after it with the wrong reads (-54 to -51 cycles
on four frames that the bench measured at 8). The white-box bench now leaves
out the frames after a flush and the check counts them; run apart from r38
on its cases, it passes (grants: 8 cycles over 4 frames, 4 frames left out).
scripts/stage_times.py failed on the router's memory.

Weaknesses of the new tests
---------------------------

* The elastic-buffer stalls of the bypass and fec runs are timed on the
  crossing events, and the model holds the downstream pipeline's word
  schedule (groups of four words per block, 8 cycles after the crossing in
  bypass), which the specification does not fix beyond the first word; a
  change of that schedule fails those cases until the model follows it.
* The tracker sweep series of the grants run places its takes by one
  constant measured on this RTL (the queue manager's region counts its sweep
  only while clocked, and the case restarts the count with rst_core_n); the
  16 takes cover 7 cycles before to 6 after the sweep, and exactly one meets
  it. A change that moves the take's write-back by more than that needs the
  constant measured again. On the frozen RTL the case fails with a burst
  that ends inside its first codeword.
