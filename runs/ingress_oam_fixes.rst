Full-buffer ingress and OAM_TX_CTRL while busy
==============================================

The coverage work left two scenarios outside design.json because the block disagreed with the interface text. Both are fixed, and their checks now run in oam_tx, so the bench still has eleven runs.

A frame right behind a dropped one
----------------------------------

With 496 of the 512 pages queued, a 24-page frame takes the last 16 pages, runs out and is dropped. A small frame offered right behind it must get the 16 pages that come back, but it was dropped as well (0x052 read 2). A trace of the queue manager around the drop shows the cause, in clk_core cycles from the drop:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Free list
     - uni_us_ready
     - Ingress
   * - 0
     - cache empty
     - low
     - last word of the dropped frame
   * - 2
     - chain pushed, pages counted as free
     - low
     -
   * - 3
     - descriptor written, pop starts
     - high, first word taken
     -
   * - 4
     - pop requested
     - high
     - first word finds no page, frame dropped
   * - 6
     - first page reaches the cache
     - high
     -

The free list counted the returned chain as free as soon as it was pushed onto its stack, while the ingress can only take a page from the three-entry cache that the stack fills through a descriptor read. uni_us_ready now follows the cache (``page_valid``), so it rises in cycle 7 and the frame gets its first page. The free list's ``pages_free`` output is gone. Outside this gap the cache never runs empty while pages remain, because it refills within a few cycles and the ingress takes at most one page per 30 words.

OAM_TX_CTRL while a frame waits
-------------------------------

A write of OAM_TX_CTRL with bit 31 while a 60-octet frame waited changed the length that the register read back to 100 (0x80000064), although the framer ignored the request and sent 60 octets. The register file now keeps the length when bit 31 is written while OAM_TX_BUSY is set. A write without bit 31 still sets the length at any time.

Checks
------

In oam_tx, OAM_TX_CTRL is now read with every bit after the refused request (0x8000003C) and after the burst (0x0000003C). The full buffer offers the small frame right behind the dropped one, then drops a second frame of 19 pages and offers a small frame after a pause. 0x052 must read 2, and both small frames must leave in the REPORT grant. Each check fails with its fix undone:

.. list-table::
   :header-rows: 1

   * - RTL
     - oam_tx
   * - before both fixes
     - OAM_TX_CTRL reads 0x80000064 and 0x00000064, 0x052 reads 3, the REPORT grant differs from its image, 0x050 reads 13
   * - ingress fix only
     - OAM_TX_CTRL reads 0x80000064 and 0x00000064
   * - OAM_TX_CTRL fix only
     - 0x052 reads 3, the REPORT grant differs from its image, 0x050 reads 13
   * - both fixes
     - pass

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - design, bench
     - pass, 11 runs, 16.2 s of simulation
     - pass, 11 runs, 17.5 s (oam_tx 1.3 s)
   * - bench figures
     - bench_cycles 127,248, latencies 8 and 280, grant K 6
     - unchanged
   * - coverage
     - 98.023 % lines, 97.591 % branches
     - 98.023 % lines, 97.591 % branches
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20, the same three survivors

The fixed-latency check, the four-state check, the unit tests of the queue manager and the model tests pass on the fixed tree.
