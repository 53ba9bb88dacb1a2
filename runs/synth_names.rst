Array registers keep their RTL names through synthesis
======================================================

Sign-off's rtl check pairs the final netlist's registers with the RTL's by name
and then compares their next states. On r15 it found 4,278 of 18,285 registers
that differ, with 478 RTL registers and 237 netlist registers left without a
partner. A large part of this came from the names that synthesis gave to the
flops of unpacked arrays.

Cause
-----

read_slang turns an unpacked array into a memory, and memory_map names each
flop after the memory, the word and the bit (``u_ds_mac.ds_count[4][0]_reg``).
The RTL side of the check reads the sources with the same reader and maps
memories the same way, so the two sets of names agree as long as the words keep
the RTL's width. In synth's memory step, memory_share joins ports that reach
neighbouring constant addresses into one wide port, and opt_mem_widen then
rebuilds a memory whose ports are all wide with fewer and wider words. The
counters of u_ds_mac are read and written at constant indices in loops, so
``ds_count`` (8 words of 32 bits) became 2 words of 128 bits. Netlist
``ds_count[1][0]`` was RTL ``ds_count[4][0]``, and the check compared the wrong
registers.

We found 36 arrays (2,297 flops) renamed this way in the r15 netlist. The worst
were the decoder's ``theta`` and ``delta`` (49 words of 8 bits, built as 2 words
of 256 bits) and the queue tails of u_us_bqm.

Fix
---

flow/synth.tcl now writes synth's coarse stage out command by command and runs
the passes of the memory step one at a time, leaving opt_mem_widen out. The wide
ports from memory_share stay, and memory_map builds them from words of the RTL's
width, so the logic is nearly the one we had. The rest of synth (``-run
fine:``) and the later steps are unchanged.

Two other ways keep the names as well and were rejected. ``memory -nomap
-nowiden`` also stops the joined ports and cost 2,258 cells and 325 um2 (1.1%),
mostly in u_us_bqm.u_ingress, u_rx_pcs and u_ds_mac.u_oam_mailbox, whose names
were already right. ``read_slang --no-implicit-memories`` keeps arrays out of
memories altogether but flattens each one into a single vector
(``ds_count[0..255]``), which loses the element.

Results
-------

Flop names of some arrays, as ``[word][bit]`` ranges with the number of flops:

.. list-table::
   :header-rows: 1

   * - Array
     - RTL words x bits
     - r15 netlist
     - New netlist
   * - u_ds_mac.ds_count
     - 8 x 32
     - [0..1][0..127], 256
     - [0..7][0..31], 256
   * - u_ds_mac.u_frame.queue_data
     - 6 x 16
     - [0..0][0..95], 96
     - [0..5][0..15], 96
   * - u_fec_dec.u_solver.theta
     - 49 x 8
     - [0..1][0..255], 385
     - [0..48][0..7], 385
   * - u_fec_dec.u_search.omega
     - 16 x 8
     - [0..1][0..63], 128
     - [0..15][0..7], 128
   * - u_us_bqm.tail_length_q
     - 8 x 11
     - [0..1][0..43], 88
     - [0..7][0..10], 88
   * - u_us_bqm.u_report.sum_minus
     - 4 x 16
     - [0..0][0..63], 64
     - [0..3][0..15], 64
   * - u_us_bqm.u_report.pointer_q
     - 8 x 27
     - [0..7][0..26], 216
     - [0..7][0..26], 216

A two-dimensional array such as ``pointer_q[QUEUES][SETS]`` is one memory whose
word holds the inner dimension, so its bit index runs over all three sets of 9
bits (``pointer_q[0][0..26]``). An array of single bits has one index only
(``u_ds_mac.u_frame.queue_cut[5]_reg``). The RTL side of the check names both
the same way.

To compare names we read the RTL with read_slang, flattened it and mapped its
memories with memory_collect and memory_map, as the check does, and listed the
flops of both sides:

.. list-table::
   :header-rows: 1

   * - Flop names
     - r15 netlist
     - New netlist
   * - RTL flops
     - 18,600
     - 18,600
   * - Netlist flops
     - 18,404
     - 18,404
   * - Names found on both sides
     - 16,456
     - 18,331
   * - Arrays built from wider words than the RTL's
     - 36
     - 0

Synthesis itself changed very little:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - r15
     - New
   * - Cells
     - 126,676
     - 126,647
   * - Area (um2, macros included)
     - 28,256.3
     - 28,265.9
   * - Sequential area (um2)
     - 5,368.0
     - 5,368.0

To show that the function is unchanged, we synthesized the five units that
hold renamed arrays on their own with the old and the new script and compared
the netlists in yosys (equiv_make, equiv_simple and equiv_induct over the cells'
Liberty functions). The flops of the old netlist were first renamed from wide
words to elements, word w and bit b of a word of k elements of W bits becoming
element w*k + b/W, bit b mod W. In four units every output and every matched
flop was proven. Without the renaming, the comparison of onu_ds_mac and
onu_fec_chien fails, as it should. The comparison of onu_us_bqm was stopped
before its induction step because the machine ran short of memory. At that
point 100 points were still open after equiv_simple, 84 of them inputs of the
RAM macros, so that unit is not shown to be equivalent.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops renamed
     - Points proven
     - Unproven without renaming
   * - onu_ds_mac
     - 628
     - 3,771 of 3,771
     - 954
   * - onu_fec_chien
     - 210
     - 705 of 705
     - 48
   * - onu_fec_ribm
     - 392
     - 1,175 of 1,175
     - not run
   * - onu_us_report
     - 196
     - 2,117 of 2,117
     - not run
   * - onu_us_bqm
     - 682
     - not finished
     - not run

Unchecked
---------

The units were synthesized with their own default parameters, and the whole
design was not compared this way. The rtl check itself needs the routed netlist
and was not run, so its effect on the 4,278 points is not known yet. Several
arrays in its list had the same names before and after
(u_us_framer.u_fifo.storage_q, u_us_framer.u_rs.queue_mem,
u_us_bqm.u_report.sum_q and pointer_q, u_us_bqm.head_length_q and
head_second_q, u_us_bqm.u_ingress.desc_mem). They will clear only if they
failed because the registers they load from were misnamed.

gatesim was not run either, because it also simulates the final netlist and
there is no routed database for this synthesis.

The new netlist still has 73 flops without an RTL name, and 269 RTL flops are
missing from it. The first are the 16 reset synchronizer flops that the RTL
instantiates as kit cells, the state registers that the fsm pass rebuilds
(u_reg_bridge.u_access.state, u_tx_pcs.phase_q, u_us_framer.select_q and
eval_step_q, u_us_bqm.u_report.event_q) and 36 flops that keep only a cell name.
The second are flops that synthesis removes as constant or merges with a twin,
for example the page field of ``u_us_bqm.u_ingress.desc_mem`` (bits 32 to 40).
All of them were already there on r15.

Registers that synthesis removed, merged or renamed
---------------------------------------------------

With the arrays fixed, the rtl check ran on the routed r16b netlist and still
failed on 192 of 18,603 registers and 23 of 1,432 macro inputs. The netlist came
from flow/synth.tcl at main, and equivalence and gate simulation of it passed,
so every failure came from registers that synthesis removed, merged or renamed.
The check pairs registers by name, and a register whose next state reads an RTL
register that has no partner in the netlist cannot be compared.

Causes
~~~~~~

We read the synthesis log of main's script and compared its flop names with
those of the RTL, read with read_slang, proc -norom, flatten and memory_map as
the check reads it. Each group of the report has its own cause:

``u_us_bqm.u_ingress.desc_mem[*][20..31]`` and the descriptor macros' ``wd_in[20..31]``
   Both halves of a descriptor write nine zero bits (20 to 28), so opt_mem
   removed those lanes from the memory ("removing const-0 lane 20" and so on).
   memory_map then numbered the remaining 32 bits from 0, and netlist
   ``desc_mem[0][20..31]`` held RTL bits 29 to 40. The check paired the wrong
   bits, and the macros' write data, read from the same words, differed with
   them.

``u_us_framer.u_fifo.storage_q[*][9,11,13,16,27,29,31,34]``, 20 bits of ``u_us_framer.fcs_q``, ``gate5098`` to ``gate5104``
   proc turned the case statement of ``disparity_flip`` into ROMs. Their
   address is ``fcs_q[4:0]`` of each FCS byte, so memory_dff took those 20
   flops into the read ports ("merged address FF to cell"), and memory_map built
   registers on the ROM outputs instead. Their output wires are private, so
   they kept gate names, as did the registers that memory_dff took into other
   read ports (36 flops in all). The FIFO bits that load the 1G tail codes read
   ``fcs_q`` in the RTL and these registers in the netlist, so they could not
   be paired.

``u_fec_dec.u_search`` (``corrected``, ``r2_root``, ``root_count``, ``uncorrectable``)
   With the default of two symbols, every word of ``r1_position`` is loaded
   with 1 and never reset. opt_mem removed the memory as a constant ("removing
   const-1 lane 0"), while the RTL keeps two registers of unknown start value,
   so nothing that reads ``r1_root`` could be compared.

``region_clock_on[0]`` and other constant or equal registers
   opt_dff tied 87 flop bits to constants ("Setting constant" in the log).
   With -sat, which ``opt -full`` adds, it also merges flops that it proves
   equal, and opt_merge merges registers with the same inputs. Neither merge
   is logged. ``region_clock_on[0]`` was lost in one of these ways. fsm also
   recoded seven state registers (``event_q``, ``phase_q``, ``select_q`` and
   others) with bits of their own.

``need_report_q[9][*]``, ``high_above_q[19]``, ``high_equal_q[19]``, ``low_enough_q[19]``
   The fit test never selects index 19 (slot 9 always compares its own
   entry), so after mapping nothing reads these flops and opt_clean removes
   them. The RTL reading keeps them because it does not simplify the index.

Fix
~~~

flow/synth.tcl now writes out synth's fine stage as well and protects the
registers through both stages:

* proc runs with -norom, so case statements stay logic and no register is taken
  into a ROM.
* Every flop is marked keep after the first opt_clean, and again after
  memory_map. opt_merge leaves marked cells alone.
* opt runs with -noff, and opt_dff on its own with -keepdc. opt_dff does not
  look at the keep mark, but with -keepdc it counts the unknown power-up value
  as a state, so it ties no register to a constant and merges none.
* wreduce leaves the flops alone, so that no flop bit is cut away.
* opt_mem, memory_dff and fsm are left out.
* The marks are removed after abc, and opt_clean -purge then drops the flops
  that nothing reads, as the RTL reading's own opt_clean does.

Results
~~~~~~~

Flop names against the RTL as the check reads it (18,614 flops, kit cells
included):

.. list-table::
   :header-rows: 1

   * - Flop names
     - main
     - New
   * - Netlist flops
     - 18,408
     - 18,599
   * - Names found on both sides
     - 18,347
     - 18,593
   * - RTL flops missing from the netlist
     - 267
     - 21
   * - Netlist flops with a gate name
     - 36
     - 0

Synthesis got slightly smaller, because the ROMs, the recoded state machines and
the merged read registers cost more logic than the flops they saved:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - main
     - New
   * - Cells
     - 126,647
     - 125,384
   * - Area (um2, macros included)
     - 28,265.9
     - 28,255.5
   * - Sequential area (um2)
     - 5,368.0
     - 5,423.7
   * - Run time
     - 143 s
     - 114 s

The rtl check
~~~~~~~~~~~~~

We built the floorplan from the new netlist (``make floorplan``, which also
swaps in the 18,579 scan flops) and ran ``signoff run --only rtl -j 4`` on a
scratch copy of signoff/fossano_onu.toml whose database was that floorplan. The
check passed in 695 s on four cores, with a peak of 5.4 GB::

   PASS  rtl          7 of 7 items passed, 695 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 2 of 57304 compare points rest on 20000 random cycles (u_us_bqm.u_report.at_pointer[3]_reg, u_us_bqm.u_report.fits[3]_reg)

The r16b run on main's synthesis serves as the failing reference. Its netlist
has the same cell count, area and flop names as main's synthesis today. Only
the numbering of some gates differs, so we did not run the check on it again.

.. list-table::
   :header-rows: 1

   * - rtl check
     - r16b, main's synthesis
     - New synthesis
   * - Registers whose next states differ
     - 48
     - 0
   * - Registers unmatched
     - 144
     - 0
   * - Registers undecided
     - 35
     - 2
   * - Macro inputs that differ
     - 23 of 1,432
     - 0 of 1,432
   * - RTL registers without a partner
     - 42
     - 19
   * - Netlist registers without a partner
     - 4
     - 0
   * - Run time
     - 2,811 s, 8 cores
     - 695 s, 4 cores

The 35 undecided points of r16b (bits of ``u_us_framer.u_crc.state_q``,
``u_us_framer.u_rs.remainder_q`` and ``u_fec_dec.u_search.r1_omega`` among them)
are all proved now.

Open points
~~~~~~~~~~~

The two undecided registers are words that memory_share adds when it joins the
three write ports of ``at_pointer`` and ``fits`` into one port of four words.
The RTL arrays have three words, and ``at_pointer[set_q]`` and ``fits[set_q]``
read the fourth one when ``set_q`` is 3, which the RTL leaves unknown. The
check could not prove these two next states and judged them over 64 random
runs of 20,000 cycles, in which nothing differed. ``memory_share
-nowiden`` removes them, but in a trial on an earlier state of the script it
cost 2,153 cells and 233 um2 (0.8%), so we kept the joined ports.

The 19 RTL registers without a partner are the ``need_report_q[9]`` and index
19 bits described above. Nothing reads them once the logic is mapped, so
synthesis drops them and the check notes them without failing. Our own name
comparison also misses ``part_rounded_q[0]`` and ``scale_rounded_q[0]`` of
u_us_framer.u_gen, whose bit never reaches the quotient, but the check does not
list them. Keeping every
flop until the end kept them too, but it also kept 339 flops that the RTL
reading drops, most of them words that memory_share adds to ``need_alone_q``,
``need_report_q`` and ``delta``, for 854 cells and 144 um2.

We did not run equiv or gatesim on the new netlist, and the design was not
placed or routed with it. The rtl check judged the floorplan database, so the
routed netlist has to be checked again once the flow is rerun.

Trial through global route
--------------------------

The new synthesis went through the stages up to global route in a trial build
beside r18 (six threads, commit a259fc2). Its cells (17,639.2 um2 against
17,635.7) moved the outline that the floorplan derived from the netlist by one
site and one row, to 301.104 x 188.190 um (56,664.8 um2), past the die area
that the specification allows. flow/floorplan.tcl now sets the frozen outline
itself (688 rows of 5,504 sites), and the trial's floorplan then came out at
300.672 x 187.920 um again. On the larger outline the grt stage ended at
-17.7 ps (184 endpoints) against r18's -6.4 ps; that figure is from the wrong
outline and is not a measure of the new synthesis. Equivalence and gate-level
simulation of the new netlist have not been run.
