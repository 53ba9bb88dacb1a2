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
