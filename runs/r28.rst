r28: one unbalanced trunk group set the tree's target at 350.4 ps
=================================================================

Run r28 was ``make signoff RUN=r28`` from an empty build folder at commit
7114544, with the sorted gate numbers of r27's fix. Its placement reached
120,469 cells at 53.75%, and the tree stage ended without overflow. The tap
balancing then took 350.4 ps on global-route wires as its target, against 334.6
ps on r26 and the 350 ps insertion target. On r25 the final insertion came out
12.7 ps above the balance target, so the run was stopped in detailed routing.

Cause
-----

The trunk stage cuts each regional branch into groups of about 700 sinks by
k-means, which does not balance their sizes. Group 0 of region bqm took 1,211
sinks in the south-west corner, and its last trunk stage drove four taps spread
over about 50 um (runs/r28/clock_trunk.txt). Its four taps were the latest of
clk_core (runs/r28/clock_balance.txt)::

    target 350.4 ps
    round 1  clk_core_bqm_0_tap3                  mean  350.4 ps  early by   0.0 ps  0 buffers of 25.0 ps

A probe on the tree stage's database, on placement estimates, traced the trunk
back from a few taps:

.. list-table::
   :header-rows: 1

   * - Tap
     - Group sinks and taps
     - Trunk length (um)
     - Arrival at the tap input (ps)
     - Last trunk stage to tap output (ps)
   * - bqm_0_tap3
     - 1,211 on 4
     - 235.6
     - 231.4
     - 73.5
   * - bqm_1_tap0
     - 1,123 on 4
     - 177.6
     - 201.4
     - 54.0
   * - bqm_2_tap0
     - 968 on 3
     - 237.2
     - 214.1
     - 52.0
   * - fec_0_tap0
     - 478 on 2
     - 287.1
     - 213.5
     - 48.7

The trunk of bqm group 0 was no longer than others that arrived 15 to 30 ps
earlier. Its last leg, with four taps as load, cost about 20 ps more.

Fix
---

Commit 7eecc39 cuts any group of more than 1,050 sinks (one and a half times
the group size) in two with the same k-means. On r28's placement the two bqm
groups of 1,211 and 1,123 sinks became four of 527 to 626, and the tree stage
balanced its taps to 335.0 ps. Commit 7eecc39 changes only the tree stage, so
run r29 took r28's databases up to placement, whose stamps it shares, and ran
from the tree stage on.
