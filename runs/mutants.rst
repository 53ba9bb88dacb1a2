Mutants on the first passing bench
==================================

``signoff run --only mutants`` on the tree of commit 4eb93d0 (712 s on 6 cores) passed the bars with 26 of 30 mutants caught over all modules and 16 of 20 in control logic::

    PASS  mutants      2 of 2 items passed, 712 s
    note: survivor 3 (all): rtl/onu_us_report.sv:154: u_us_bqm.u_report.event_q[2] inverted
    note: survivor 4 (all): rtl/onu_ds_mac.sv:384: 'align_left == '0' stuck at 1
    note: survivor 9 (all): rtl/onu_us_bqm.sv:79: 'idle_q != 7'(IDLE_LIMIT)' stuck at 1
    note: survivor 16 (all): rtl/onu_mpcp_registration.sv:221: request_overflow stuck at 0
    note: survivor 96 (control): rtl/onu_us_bqm.sv:402: commit stuck at 1, in the logic of head_next_q
    note: survivor 98 (control): rtl/onu_us_framer.sv:324: 'high_equal_q[index]' inverted
    note: survivor 101 (control): rtl/onu_ds_sink.sv:94: word_mpcp stuck at 1
    note: survivor 110 (control): rtl/onu_ds_frame.sv:301: queue_last[slot] stuck at 1

Five got a directed check in the bench (commit 6ac92e9):

.. list-table::
   :header-rows: 1

   * - Survivor
     - New stimulus and check
     - Run that now fails on it
   * - 4
     - the exact words of frames that the decoder still delivers after the line drops FEC
     - fec_switch
   * - 9
     - uni_us_ready low from the 66th edge after uni_us_valid was last high, and after a core reset until traffic returns
     - every run
   * - 16
     - a discovery GATE whose window cannot hold the request gets no burst
     - registration
   * - 98
     - a queue-4 frame that just fits beside the REPORT
     - grants
   * - 101
     - the discarded-MPCP counter reads 0 after OAM traffic
     - registration

A sweep of all 50 drawn mutants against the new bench, on the check's own mutated netlist, caught 29 of 30 and 18 of 20. Of the survivors, two were already proved equivalent by the check. The other three change no output, by reading the logic, but the check's proof did not finish on them:

* 3: the inverted bit of event_q toggles every cycle through the hold path, and its only reader samples it an even number of cycles after the pick, so the inversions cancel.
* 96: head_next_q takes a wrong value only when one frame is left and head_next_ok_q is 0; the commit that makes the count two rewrites it before any read.
* 110: in the netlist the mutant only removes the reset of slot 5 of the word queue; the same reset clears the queue count, and a slot at or above the count is overwritten before it is read.

The bench grew by about 7 us of simulated time; the ten runs still take under 40 s.

Proofs of the three survivors
-----------------------------

We found no case in which these three change an output, so we set out to prove them equal instead. The check's own proof works on the whole chip and stops after about a minute, so we proved them on their own units with ``make prove-mutants`` (scripts/prove_mutants.py and tests/mutants/prove.tcl).

Yosys reads the unit with read_slang, proc and flatten, as the check does, and its mutate command applies the drawn change to a copy. A miter compares every output of the two copies in every cycle, from a start of zeros, with every input free and reset included. Out-of-range array reads are tied to zero in both copies, as in the check's own proof. ABC merges the registers that the two copies share, by induction over a few cycles (signal correspondence), and proves what is left with dprove. Where a register pair holds different values that nothing reads, we bind a view into the unit that shows the register only where it is read. The miter compares the views like outputs, so the induction has the right pairs to work with. A unit that is equal to its mutant for every input sequence can take its place in the chip, because the rest of the chip then sees the same values. For each unit the script also applies a control mutant that does change an output, and it fails unless ABC finds that difference within 16 cycles.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Unit of the proof
     - Result
     - Control mutant
     - Control result
     - ABC seconds (survivor, control)
   * - 3
     - onu_us_report
     - equal
     - event_q[2] stuck at 0
     - different
     - 89, 0
   * - 96
     - onu_us_bqm with its REPORT unit, macros cut out, under one assumption on the framer
     - equal
     - the same commit term stuck at 0
     - different
     - 358, 12
   * - 110
     - onu_ds_frame, with word_last compared only while word_valid is high
     - equal
     - write of slot 0 disabled
     - different
     - 13, 0

The controls differ 6, 9 and 5 cycles after a start of zeros. The whole target takes about ten minutes on one thread, most of it on the queue manager.

Survivor 3. The raw event_q of the two copies differs in half of the cycles, so the view in tests/mutants/report_view.sv shows the event only in phase C, where the trackers are written. The induction then needs six cycles, from the pick of an event to its write. The REPORT unit runs on the queue manager's clock alone, so a closed clock gate stops both copies alike. The cancellation does not depend on the bit. We first tried event_q[0] inverted as the control, and it was proved equal as well.

Survivor 110. The reading above was not quite right. After a reset in the middle of a frame, the unreset last flag of slot 5 moves down one slot each time a word leaves, and it can reach slot 0 while the queue is empty. word_last then differs while word_valid is low, and ABC finds such a case 10 cycles after a start of zeros on the bare unit. Every reader of word_last is qualified by word_valid (the write, end_overflow and the dropping update in onu_ds_elastic, take and emit in onu_ds_sink), and onu_ds_mac sends word_last nowhere else. The proof therefore compares word_last && word_valid, through a wrapper in tests/mutants/frame_view.sv. A first attempt on the whole of onu_ds_mac was still undecided after 12 minutes.

Survivor 96. The queue manager with its REPORT unit is the smallest unit that holds every reader of head_next_q. Its 18 macros are cut out. Their outputs become inputs that both copies share and their pins are compared like outputs, so equal pins keep equal contents. The flops on the gated clock get an enable from a free input, so the proof covers every pattern of the gate beside clk_core. Two additions were needed.

* The proof assumes that the framer asserts rd_start only for a queue that holds a frame. By reading, the unit can differ without it, because a take from an empty queue copies head_next_q into head_first_q. A bounded search without the assumption reached only 9 cycles in 1000 s, too few to show such a case. The framer reads head_valid only through its own registers (head_seen_q and the fresh flags of onu_us_fit) and waits two cycles after a take before it looks at the queues again (SEL_TAKEN and SEL_SETTLE). The queue manager's own assertion checks takes from a queue of two frames or more in every bench run. The empty case is checked by a separate build of the bench (see The framer assumption in simulation, below), and the assumption is now proved on the framer, the queue manager and the grant list together, under one assumption on the frame counts (see Proof of the take guard, below).
* When a take empties queue 1, the mutant's stale head_next_q goes to the REPORT unit as take_next and ends in the pointer of a closed tracker (all_q set), which nothing reads. The views in tests/mutants/queue_views.sv show each such register only where it is read: head_next_q[1] while two frames or more are queued, a pointer while its tracker is open, take_next_q and next_q unless the take emptied the queue, and look_page_q while the tracker looked at is open. With these views and the assumption, an induction over two cycles closes.

Checks on this commit
---------------------

The bench is unchanged, and the mutant check gives the same figures and the same three survivors, since it knows nothing of these proofs::

    PASS  mutants      2 of 2 items passed, 1348 s
    all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    PASS  bench        17 of 17 items passed, 86 s

The eleven bench runs take 15.1 s of simulation together on an idle machine and 21.8 s beside the proofs (limit 40 s). Survivor 96 was then proved only under the framer assumption above, which Proof of the take guard, below, discharges.

The framer assumption in simulation
-----------------------------------

The assumption of survivor 96 is now checked in simulation. tb/queue_take_check.sv is bound into onu_us_bqm and reads rd_start, rd_queue and the frame counts count_q on every falling edge of clk_core. A cycle with rd_start high on a queue whose count is 0 is an error, which goes through the bench's own fail(), so the run prints an ERROR line and ends in BENCH FAIL. This is the condition that take_guard assumes, !(rd_start && queue_empty[rd_queue]), and like the assumption it holds in every cycle, also while the queue manager's clock is stopped or the core is in reset. Only the cycles before the first core reset are left out, because the flops may start anywhere.

We first listed the checker among the bench files of design.json, so that sign-off's bench would run it. Sign-off's design check then failed on it::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/queue_take_check.sv:36 bind onu_us_bqm

Sign-off runs the same bench on netlists in its gate-level and mutant checks, where there is no queue manager to look into, and the rule holds for every run. The checker therefore stays out of design.json. ``make check-queue-takes`` builds the bench with it and repeats every run of design.json, and ``make ci`` runs it after the latency check. Each run prints how many cycles of rd_start it checked and how many of them took the last frame of a queue, the case next to the empty one. On this commit every run passes:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Cycles of rd_start
     - On a last frame
     - Seconds
   * - workload
     - BENCH PASS
     - 54
     - 27
     - 11.5
   * - fec
     - BENCH PASS
     - 0
     - 0
     - 3.9
   * - bypass
     - BENCH PASS
     - 0
     - 0
     - 1.0
   * - fec_switch
     - BENCH PASS
     - 0
     - 0
     - 3.1
   * - registration
     - BENCH PASS
     - 5
     - 3
     - 4.1
   * - grants
     - BENCH PASS
     - 28
     - 11
     - 2.3
   * - us1g
     - BENCH PASS
     - 17
     - 6
     - 1.2
   * - resets
     - BENCH PASS
     - 5
     - 5
     - 7.2
   * - lock
     - BENCH PASS
     - 0
     - 0
     - 1.2
   * - regs
     - BENCH PASS
     - 0
     - 0
     - 0.5
   * - oam_tx
     - BENCH PASS
     - 14
     - 9
     - 1.3

The eleven runs took 37.3 s together, on a machine with a load of about ten, and the build about a minute at two threads. The checker adds one process on the falling edge of clk_core. Repeats of the same case with and without it differ less than repeats of one build do:

.. list-table::
   :header-rows: 1

   * - Run
     - Without the checker (s)
     - With the checker (s)
   * - workload
     - 10.2, 12.4
     - 10.7, 12.1
   * - resets
     - 6.2, 7.3
     - 7.3, 7.2
   * - fec
     - 3.3, 3.6
     - 3.6, 3.9

Sign-off's design and bench checks pass on this commit with the checker out of the bench, 14 of 14 and 17 of 17 items, with 19.8 s of simulation (rtl_simulation_s) for the eleven runs. A second run of check-queue-takes gave the same counts and 38.4 s.

To see the checker fail, ``make check-empty-take-bad`` runs the grants case under tests/whitebox/empty_take_tb.sv. From core cycle 400 on, it waits for a cycle in which the queue manager's clock runs and rd_start is low, and then forces rd_start high for one cycle on the highest queue that holds no frame. The target requires the checker's error to be the first error of the run and the run to end in BENCH FAIL::

    EMPTY_TAKE rd_start forced high for queue 7, core cycle 5205
    ERROR at 4899346000 fs, rx cycle 1578: the framer takes from queue 7, whose frame count is 0
    EMPTY_TAKE frame count of queue 7 after the take: 1023
    [9215689200] %Error: onu_us_bqm.sv:627: Assertion failed in empty_take_tb.u_bench.dut.u_us_bqm: 'assert' failed.
    ...
    ERROR at 97501919843 fs, rx cycle 31421: grant 1 (start 573) got no burst
    ...
    Queue manager: 48 cycles of rd_start checked, 0 of them on a queue's last frame
    15 errors
    BENCH FAIL

The take wraps the count of queue 7 to 1023, and the upstream side never recovers. The checker reports it at the edge of the take. The queue manager's own assertion on page moves (next_ok_q) fires about 4,600 cycles later, and the bench's grant checks find the lost bursts only at the end of the run. That assertion would stop the run, so the target passes +verilator+error+limit+1000 to let the run reach its verdict.

Our first version of the demonstration forced the take at core cycle 401, while the queue manager's clock was stopped. The count stayed at 0 and nothing else in the run failed, but the checker still gave its error, because it judges every clk_core cycle as the proof's assumption does.

What this shows is that no take from an empty queue occurs in the eleven bench cases, 123 cycles of rd_start in all and 61 of them on a queue's last frame. It is not a proof, and it covers only the stimulus that the cases give. Sign-off's bench, gate-level and mutant runs do not carry the checker, and a netlist has no onu_us_bqm to bind into anyway. A proof of the assumption needs the framer and the queue manager together. The first attempt below did not close, and the second one did.

An attempt to prove the framer assumption
-----------------------------------------

We connected onu_us_bqm and onu_us_framer as the top connects them, cut out the 18 macros with their read data free, gave the flops of each unit's gated clock an enable flop of their own, and asserted the guard !(rd_start && queue_empty[rd_queue]) from the first clk_core edge on which the reset is high and both gates are open. Every flop without an initial value started free. The model was not committed, since it proved nothing.

Reading the logic showed three cases in which the guard is false for this pair alone, so the proof had to assume what the rest of the chip provides:

* The two gates are free. If the framer's gate closes while rd_start is held and the queue manager's stays open, the manager takes in every cycle and empties a queue of one frame. In the chip, grant_soon and the framer's busy state keep its gate open through a take. We assumed that rd_start implies an open framer gate.
* A reset of one edge can clear the queue manager without the framer. In the chip reset_sync holds the core reset for two edges or more, and tx_force opens both gates for the second. We modelled tx_force as onu_clk_rst does and assumed the two-edge reset.
* With the descriptor RAMs cut out, the free list can hand out pages without end, and a queue's frame count can wrap from 1023 to 0 while its head is still valid. In the chip 512 pages bound it. We assumed that no count reaches 1023.

With those assumptions the searches stayed undecided, on one thread each:

.. list-table::
   :header-rows: 1

   * - Engine and model
     - Result
   * - bmc3, whole pair (3,767 latches, 50k AND gates)
     - no failure in 25 cycles, stopped at 600 s
   * - pdr, whole pair
     - frame 13, stopped at 324 s
   * - pdr, pair with the fit sizes, generator, CRC, RS encoder, ingress, free list and REPORT unit cut to free inputs (2,799 latches)
     - frame 20, undecided at 1,260 s

The control (the framer sees each head_valid one cycle late, so its two-cycle wait after a take is a cycle short) found no failure in 24 and 38 cycles on the two models. By reading, its shortest failure takes about 45 cycles: a reset, a commit, a grant, a first take and two evaluation takes of eight steps each. The control was therefore never seen to fail, and the setup is not validated either.

Even a closed proof would only have moved the open item from the guard to the first and third assumptions. A smaller model of the scheduler alone (its select, scan and evaluation state, the take request, the seen and fresh flags, and the queue manager's head and count registers), with strengthening invariants such as a valid head implying a nonzero count, is the next step. This attempt left the guard unproved. The next section closes it with such a model.

Proof of the take guard
-----------------------

The guard !(rd_start && queue_empty[rd_queue]) is now proved on the framer, the queue manager and the grant list together, in every cycle after the first edge on which a reset reaches both units. The one assumption left is that no queue holds 1023 frames. ``make prove-take-guard`` runs the proof, its controls and its reach checks through scripts/prove_take_guard.py, and it fails on any result other than the expected one, an undecided run included. The whole target takes about three minutes at two processes and under 200 MB.

Model
~~~~~

tests/mutants/take_guard.sv connects onu_us_bqm, onu_us_framer and onu_mpcp_grants as the top and onu_mpcp do, with the framer's flush on tx_force and rd_abort back to the queue manager. tests/mutants/take_guard.tcl reads it with read_slang and gives every flop of the framer and of the queue manager, memories included, the enable of its gate before moving it to clk_core. The grant list runs on clk_core, as in the chip. The enable flops follow onu_clk_rst. The framer's gate takes grant_soon, the framer's own busy output, tx_force and a free term for mpcp_tx_pending and the register wake. The queue manager's gate takes tx_force and a free term for the rest. tx_force is core_rst or a free term for the crossing reset and the forced-open window. Every other input of the three units is free in every cycle, and so is every value that the RTL leaves undefined. Flops without a reset start anywhere.

We then cut the datapaths to free inputs. Cutting a net only adds behaviour, so a guard proved on the cut model holds on the units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Nets cut to free inputs
     - What stays
   * - onu_us_bqm
     - commit_valid and commit_queue of the ingress, the descriptor responses and request pages, the other requesters of the descriptor arbiter, abort_q, the eight eligibility terms of head_valid
     - frame counts, head_ok_q, refresh_q and the refresh handshake, the arbiter, so a refresh read is granted only while it is asked for
   * - onu_us_framer
     - the fit test (eval_fits, scan_fits_room), eval_step_q, the grant compares, stamp_valid, quiet, oam_done, the emitter's write, consume and tail terms, the job count
     - select, scan and take state, grant_q, active_q, busy_q, emit_q, so a burst still ends only in SEL_DONE
   * - onu_us_fit
     - the slot and valid of the pipeline's last stage
     - fresh_q, which is still cleared when its head goes away
   * - onu_mpcp_grants
     - nothing
     - the whole unit

With eval_step_q free, an evaluation may end after any number of steps, which keeps the failures of the controls short. The model has 491 latches and 19,108 AND gates in ABC, 307 latches of them in the grant list, against 3,767 latches and 50k gates for the pair of the earlier attempt.

Assumptions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Assumption
     - Reason in the RTL
     - How it is checked
   * - no queue reaches 1023 frames
     - every queued frame holds at least one of the 512 pages, and the count would wrap to 0 at 1024
     - not checked

Two of the three assumptions of the earlier attempt are gone, and the frame count is the third. The RTL itself keeps the framer's gate open during a take. A first take is decided from grant_q, one cycle after grant_start, and onu_mpcp_grants keeps grant_soon high in the cycle of a match and in the next, through head_near_kept even for a grant of length zero. A later take comes from SEL_EVAL, where busy_q has been high since SEL_SPLIT. The two-edge reset is not needed, because only an idle framer can miss an edge, so a reset that reaches the queue manager alone finds no view of the heads in use. The checks still begin only at the first edge on which a reset reaches both units, which reset_sync's two edges give on the first reset after power-up.

Invariants
~~~~~~~~~~

pdr proves the guard alone in about 30 s. For a check that does not rest on a single engine, tests/mutants/take_invariants.sv states 55 invariants, and the guard with them is proved by induction over three steps. The grant list needs the three steps, since the invariants say nothing of its inside. The framer and queue manager alone, with the two grant_soon facts assumed, were inductive in one. We found the invariants from the counterexamples to induction that yosys-smtbmc gave. One was a state with head_ok_q and refresh_q both set, which no run reaches, and in which a take on the edge of a refresh response leaves a valid head on an empty queue.

.. list-table::
   :header-rows: 1

   * - Group
     - Invariants
     - Count
   * - Framer's gate
     - the gate is open in every cycle of rd_start and in the cycle after grant_start, grant_q follows a grant_start without a reset, busy_q is set after SEL_START and the gate is open after SEL_SPLIT
     - 6
   * - Queue manager
     - head_ok_q and refresh_q each imply a nonzero count and exclude each other, refresh_wait_q implies refresh_busy_q, and refresh_busy_q implies refresh_q of its queue
     - 26
   * - Scheduler
     - select_q holds a valid code, active_q is set outside SEL_IDLE, take_q only in SEL_START, EM_FILL only in SEL_DONE, rd_start only in SEL_START and SEL_TAKEN
     - 5
   * - Heads acted on
     - the queue of rd_start, the queue evaluated in SEL_EVAL, every head_seen_q bit in SEL_DATA and every fresh flag in SEL_IDLE with grant_q have head_ok_q set
     - 18

Results
~~~~~~~

The last run of the target printed::

    guard        pdr        proved     proved                    29.8  guard alone
    invariants   induction  proved     proved     k = 3           0.6  guard and invariants
    kept         bmc        failed     failed     step 8          0.9  control: head_near_kept left out of grant_soon
    prove_take_guard: PASS the guard and its invariants are proved, and every control fails

.. list-table::
   :header-rows: 1

   * - Model
     - Engine
     - Result
     - Seconds
   * - guard alone
     - ABC pdr
     - proved
     - 29.8
   * - guard and invariants
     - ABC pdr
     - proved
     - 1.4
   * - guard and invariants
     - yosys-smtbmc with yices, induction over 3 steps and a base case of 4
     - proved
     - 0.6

Controls and reach checks
~~~~~~~~~~~~~~~~~~~~~~~~~

Each control is a wrong design change, and each reach check asks for a case the guard is about. All are expected to fail, the controls with pdr, the engine of the proof, and with a bounded search of 20 steps.

.. list-table::
   :header-rows: 1

   * - Check
     - Change or goal
     - pdr
     - Bounded search
   * - late
     - the framer sees head_valid one cycle late, through an extra stage that steps with its gate
     - fails in frame 25, 118.4 s
     - fails at step 15, 53.7 s
   * - settle
     - SEL_TAKEN goes straight to SEL_DATA, in an edited copy of onu_us_framer.sv
     - fails in frame 42, 8.5 s
     - fails at step 14, 26.7 s
   * - kept
     - head_near_kept left out of grant_soon, in an edited copy of onu_mpcp_grants.sv
     - fails in frame 15, 2.1 s
     - fails at step 8, 0.9 s
   * - last, later
     - a take of a queue's last frame, as the first take and as a later one
     - not run
     - reached at steps 7 and 11
   * - zero
     - a grant start of length zero
     - not run
     - reached at step 5

The traces of late and settle show the hazard the two-cycle wait exists for. The framer takes the last frame of queue 7 from SEL_EVAL, its next SEL_DATA still sees head_seen_q[7] from before the take, and the next evaluation takes from the empty queue. The kept trace is the gate hazard of the earlier attempt. With head_near_kept gone, nothing holds grant_soon in the cycle after the match of a grant of length zero, since burst_left is 0. The framer's gate closes with rd_start high, and the queue manager takes in every cycle until the queue is empty.

We first proved the guard on the framer and queue manager alone, with grant_start and grant_soon free under two assumptions, and proved those on onu_mpcp_grants by itself. The combined model does without the assumptions, and the separate proof was dropped. Our first version of late failed at step 3, because its extra stage had no reset and still held a head from before it. With the framer's reset it failed at step 6 through a reset edge that reached the queue manager but not the closed framer gate, while the stage kept an old head_valid. The stage now clears on every reset, so the control fails on the wait alone. A first control for the grant list left match out of grant_soon and did not fail in 20 steps. By reading, head_near is already high in the cycle of a match.

What stays open
~~~~~~~~~~~~~~~

The frame count assumption is not checked. Closing it needs the page accounting of the ingress, the free list and the reader, which the model cuts. Without it, a queue of 1023 frames and one more commit would read as empty with a valid head. pdr on the model without the grant list and without the assumption reached frame 18 in 431 s and was stopped, far short of the 1024 commits such a case needs. The gate model takes onu_clk_rst's word that the gate passes an edge when its enable flop was set on the edge before, and it covers functional mode only, with scan_en and test_mode low. ``make ci`` does not run the target, as it does not run prove-mutants. The proof of survivor 96 on its unit is unchanged and still states the guard as an assumption, which this proof now backs. ``make prove-mutants`` on this branch still gives the expected results, with survivor 96 equal in 230 s and its control different in 7 s.

Survivors of the draw on the burst-keeping queue manager
---------------------------------------------------------

Since the queue manager keeps a burst's frames until the burst has left (rd_commit, the restore after rd_abort with its descriptor walk, and the release of page chains), sign-off's draw leaves three survivors, numbered as in that draw:

* 6 (all): rtl/onu_us_report.sv:169, event_q[2] inverted at the flop output. Bit 2 now also marks EVENT_RESTORE.
* 96 (control): rtl/onu_us_bqm.sv:450, the commit term of queue 1 stuck at 1 where it enables the write of commit_first into head_next_q. head_next_ok_q keeps its own enable.
* 107 (control): rtl/onu_us_bqm.sv:505, restore_queues[refresh_queue_q] stuck at 1, so every restore during a head refresh marks the read stale and the head is read again.

``make prove-mutants`` now sets up these three. The proof of the earlier draw's survivor 110 on onu_ds_frame is no longer part of the target, since that mutant is not drawn. Results on this commit, one ABC process each:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Unit and assumptions
     - Result
     - Control
     - Control result
   * - 6
     - onu_us_report, view of event_q in phase C
     - equal, 54 s
     - event_q[2] stuck at 0
     - different, 0 s
   * - 96
     - onu_us_bqm with its REPORT unit, macros cut out, framer starts a read only on a valid head
     - undecided, stopped at 1,260 s
     - the same term stuck at 0
     - different, 25 s
   * - 107
     - onu_us_bqm with its REPORT unit, macros cut out, framer takes only from a queue with a frame
     - not decided, see below
     - the same term stuck at 0
     - not run

Survivor 96. The earlier assumption, no take from an empty queue, is no longer enough. A restore can raise the count of queue 1 from one frame to several while head_next_q still holds what the mutant wrote, until the refresh reads the next frame back. A take in that window would copy it into head_first_q. The framer never takes a head that is not valid, so the assumption is now that rd_start names a queue with head_ok_q set, and the view shows head_next_q[1] only while head_next_ok_q[1] is set, which is where it is read. scorr ran 6 frames without a failing output, and dprove was still open when stopped.

Survivor 107. By reading, the mutant only delays a refresh: the head is read again, and head_ok_q, head_length_q and refresh_q of that queue follow four cycles or more later, after any lower queue whose refresh the same restore asked for. The queue manager's outputs then differ. head_pending stays high longer at once, and head_valid rises later if the delay outlasts abort_q and the walk of that queue. A bounded search on the unit, with narrowed inputs (one-word frames, no rd_next, no freeze), found no difference in 11 cycles after 418 s and was stopped. A difference needs two commits, a take, a burst start, a commit of that burst and a restore, about 25 cycles. Whether the chip can show it depends on the flush length (tx_force lasts at least nine cycles) and on how soon a burst can leave after its last take, which the unit leaves free. It is neither proved equal nor shown different.

Take guard on the current framer and queue manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tests/mutants/take_guard.sv now connects rd_commit from the framer's transmit FIFO, and abort_q is no longer cut, because it starts the restore. On the model otherwise unchanged, a bounded search found the guard false in 8 steps. A grant list entry started by a timestamp correction matches without a fresh difference, so head_near_kept is stale. With a grant of length zero burst_left is 0, grant_soon falls in the cycle after the match, and the framer's gate closes while rd_start is high. The framer then took queue 7 twice. The fit compares are cut in the model, which let a data frame fit a grant of length zero. onu_us_fit never needs less than 12 quanta for a frame, so the model now assumes that no data frame fits a grant of length zero. The flush is modelled as onu_clk_rst makes it, its source and eight cycles more, because the restore two cycles into the flush relies on the framer being held.

The guard now also requires head_ok_q of the queue read, which survivor 96 assumes. Results:

.. list-table::
   :header-rows: 1

   * - Model
     - Engine
     - Result
   * - guard, before the two changes
     - yosys-smtbmc, 20 steps
     - fails at step 8, as above
   * - guard (empty queue only), with the changes
     - ABC pdr
     - undecided, frame 20 after about 560 s, stopped
   * - guard with head_ok_q, with the changes
     - ABC pdr
     - undecided, frame 20 at 1,500 s
   * - 55 invariants, with the changes
     - yosys-smtbmc, base case of 12 steps
     - pass, 18 s
   * - 55 invariants, before the flush window
     - yosys-smtbmc, induction over 3 steps
     - fails on refresh_busy_q implying refresh_q of its queue, from a state with a restore outside a flush

The invariants hold for 12 steps from the start, but the set is not inductive on the new queue manager. It needs facts on the restore, the walk and the stale refresh, and the induction was not repeated with the flush window. The controls late, settle and kept were not run on the new model. kept relied on a grant of length zero, which the new assumption excludes, so it must be replaced, for instance by burst_left left out of grant_soon. So the guard on the current RTL is unproved, and with it the assumption of survivor 96.
