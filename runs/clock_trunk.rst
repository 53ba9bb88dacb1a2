r14: first clock trunk and trees
================================

Run r14 takes the placed RTL of r13 (commit 6ac92e9, placed again with the flow
of bd7a0f1) through the scripted clk_core trunk of flow/cts.tcl, the trees, tap
balancing and repair at SS and FF. It took four attempts, each stopped as soon
as its figures showed the cause.

First attempt: one tap per band
-------------------------------

Each branch was split into a north and a south group about the middle of the
bank array, with one tap per group and four BUFx16f stages spaced along the
trunk. The tree builder then built trees of 900 to 3,600 sinks, five and six
buffers deep, and the mean arrivals below the taps spread from 320 ps (ungated)
to 485 ps (bqm). The clock path of a bqm flop read, at SS on placement
parasitics::

    31.5   root BUFx24
    79.2   gate ICGx2 (RVT), driving two BUFx16f over 60 um
    64.6   trunk stage 1
    45.9   trunk stage 2
    45.2   trunk stage 3
    48.5   tree split of registers and macros
   163.0   five tree levels
   484.6   at the flop

The balancing loop then diverged. It took the latest tap of each round as its
target and a guess of 15 ps for each delay buffer, while a BUFx4 added 25 to
30 ps there, so every round pushed another tap past the others (the target
rose from 484 to 824 ps in four rounds). The run was stopped.

Second attempt: taps by k-means, measured buffer delay
------------------------------------------------------

The branches are now cut into groups of about 700 sinks by k-means on their
positions, with a tap in the middle of each group's extent (26 taps in all),
and every gate is swapped for an LVT ICGx5. The trunks have three BUFx24
stages. The target is fixed at the first measurement, and the delay of one
buffer is taken from what the previous round gained at the same tap. The
first k-means version took minutes, because it rebuilt each member list per
point, and the first macro check recursed forever between two abutting
banks. Both were rewritten before this run.

Balancing then settled in two rounds::

    target 387.3 ps
    round 1  clk_core_dsmac_3_stage3   mean 288.2 ps  early by 99.1 ps  4 buffers of 25.0 ps
    round 2  clk_core_dsmac_3_stage3   mean 395.4 ps  early by -8.1 ps  0 buffers of 26.8 ps

The taps ended between 379 and 418 ps; one buffer forced where the deficit
was below half a buffer overshot by up to 31 ps, which the balance no longer
does. After setup repair and hold repair at both corners (3,956 hold buffers,
10 ps margin), the stage ends at::

    cells 128580, cell area 18240.1 um2, utilization 55.33%
    clock     setup WNS    setup TNS    paths   hold WNS
    clk_core       -7.8         -7.8        1        6.8
    clk_reg       786.1          0.0        0       10.0
    clk_rx        723.6          0.0        0        9.7
    clk_tx        637.5          0.0        0       10.5

The one setup miss is u_clk_rst.enable_bqm_reg/D: uni_us_valid crosses from
the west edge to the gate at mid-north, into a flop that the ungated tree
clocks about 400 ps late.

Insertion is over the 350 ps target. The path now reads root 31.5, gate 54,
then 78.6, 47.4 and 43.9 ps for the trunk stages and about 117 ps for four
tree levels. The first stage is slow because the gate drove the first third
of every trunk of its region. For the next run the first stage stands beside
the gate and the other two split the path, with 140 um between them at most.

What was not measured here
--------------------------

These arrivals come from placement estimates with the clock wire set to M5
(set_wire_rc -clock). scripts/report_clocks.py, which uses the kit's default
clock wire, read 515 ps of insertion and 145 ps of skew on the same database.
Neither is the routed figure. Those come from the extracted parasitics in the
sign-off run.
