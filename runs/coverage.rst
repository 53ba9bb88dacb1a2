Line and branch coverage of the bench
=====================================

The first ``signoff run --only design,bench,coverage`` on commit ccc03ff already passed both bars, with the ten runs of design.json::

    PASS  coverage     3 of 3 items passed, 99 s
    lines     96.52 % (at least 90), 3467 of 3592 covered
    branches  95.709 % (at least 90), 1472 of 1538 covered

The largest hole was the OAM transmit path. No run wrote OAM_TX_DATA or OAM_TX_CTRL, so the mailbox, the framer's OAM job and OAM_TX_DONE were never exercised. Next came the ingress drop path (no run filled the buffer), the discard branch of the MPCP parser, the three-set REPORT length and the PORT_DONE wait of the register port, which the bench left on the edge after reg_ack.

Added stimulus
--------------

We taught the model to place a pending OAM frame after the data frames and ahead of the REPORT when it fits the grant, and to hold it over to the next grant otherwise. It also now takes an upstream frame that is expected to be dropped for lack of pages out of the queues, and it checks that the queued pages really leave no room for it.

.. list-table::
   :header-rows: 1

   * - Run
     - New scenario and check
   * - oam_tx (new)
     - An OAM frame alone in a report grant, after four data frames and before a REPORT of three queue sets, held over by a grant with room for the data and the REPORT only, and in a grant without a REPORT. OAM_TX_CTRL bit 31, STATUS OAM_TX_BUSY, OAM_TX_DONE and reg_irq are read around each burst, a second send request while a frame waits must not add a frame, and the frame, REPORT and burst counters are read at the end. The run then fills 496 of the 512 pages, offers a frame of 24 pages that must be dropped and counted, and after a pause a small queue-7 frame that must go out with a REPORT that omits the dropped frame.
   * - registration
     - Four MPCPDUs that must be discarded and counted: an unknown opcode, a GATE of five grants, a GATE of 131 octets and a REGISTER with flag 5. The registration must stand and no burst may follow.
   * - every run
     - Every third register access holds reg_req one clk_reg edge after reg_ack, and reg_ack must stay high until reg_req falls.

The oam_tx run fails when the model is made to put the OAM frame ahead of the data frames. It adds about 1 s of simulation, so the eleven runs now take 16.4 s together (limit 40 s). The workload run is the longest at 4.9 s.

Exclusion
---------

A single exclusion is used. The ``test_mode`` arm of reset_sync selects the port reset directly for scan. The functional bench holds test_mode low, as integration requires, and the scan shift check of the placed design runs with it high.

Result
------

.. list-table::
   :header-rows: 1

   * - Commit
     - Lines
     - Branches
     - Runs
     - Simulation
   * - ccc03ff
     - 96.52 % (3467 of 3592)
     - 95.709 % (1472 of 1538)
     - 10
     - 15.1 s
   * - with oam_tx
     - 97.49 %
     - 96.94 %
     - 11
     - 14.2 s
   * - final
     - 98.023 % (3520 of 3591)
     - 97.591 % (1499 of 1536)
     - 11
     - 16.4 s

What stays uncovered (71 lines, 37 branches) falls into these groups:

* The carries of the 32-bit upstream counters into their high halves (frames, bursts and REPORTs sent, ingress drops). Each needs 65,536 events, which is far beyond the time budget.
* The reader abort in the queue manager and the cancel in onu_tx_pcs, which need rst_tx_n inside a burst that carries data frames. The resets run cuts only a REPORT burst, because the model cannot predict which frames survive the cut.
* The REPORT tracker's commit and restart while it is frozen for a grant, which needs an ingress commit in the few cycles of a burst start.
* SYNC_LENGTH 0 (and below 2 in 1G), which no run writes.
* In the decoder, the syndrome unit's back-pressure arms and the short shift of the Chien search. In the downstream MAC, loss of lock with FEC on at a codeword boundary or late in a codeword, and a start block followed directly by a control block.
* A discovery window that closes while the REGISTER_REQ waits, one 1G emission arm of the framer, a descriptor write that waits for its port in the free list, and one branch of the queue head refresh.

Disagreements with the specification
------------------------------------

Two scenarios fail, and each is kept as a case folder that design.json does not list, so the sign-off runs stay clean until the block or the text is settled. Both can be run with ``+test=NAME``.

``ingress_full`` fills the buffer as oam_tx does, but offers the small frame right behind the dropped one. The interface requires that a frame which does not fit in the free pages is dropped and that uni_us_ready is low while no page is free. Here the dropped frame has just returned 16 pages, so the next frame fits and must be queued. The block drops it as well (0x052 reads 2 where 1 is expected, and the grant carries only the REPORT). When the small frame is offered a few clk_rx cycles later, it is kept. From the RTL the likely cause is that the free list counts the returned chain as free pages at once, while its first page reaches the ingress cache only after a descriptor read, so uni_us_ready rises before a page can be handed out.

``oam_tx_busy`` writes OAM_TX_CTRL with bit 31 and a length of 100 while a 60-octet frame waits. The interface says that such a write is ignored. The frame that goes out has 60 octets, as it should, but OAM_TX_CTRL reads back 0x80000064 while the frame waits and 0x00000064 after it, because the register file takes the length on every write. oam_tx masks this field.

Both were fixed in the RTL afterwards, and their checks now run in oam_tx, as the record "Full-buffer ingress and OAM_TX_CTRL while busy" describes.

Mutants
-------

``signoff run --only mutants`` on the final tree passed, with 29 of 30 mutants caught over all modules and 18 of 20 in control logic (780 s on 4 cores)::

    PASS  mutants      2 of 2 items passed, 780 s
    note: survivor 3 (all): rtl/onu_us_report.sv:154: u_us_bqm.u_report.event_q[2] inverted
    note: survivor 96 (control): rtl/onu_us_bqm.sv:402: 'commit && (commit_queue == 3'(q))' stuck at 1
    note: survivor 110 (control): rtl/onu_ds_frame.sv:301: 'queue_last[slot] <= next_last[slot]' stuck at 1

These are the three survivors that the earlier mutant record explains as changing no output.
