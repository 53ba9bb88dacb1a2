Bench on the RTL as Yosys reads it
==================================

The mutant check of ``signoff run --only mutants`` first runs every bench run with no mutant on, on the RTL as Yosys reads it and writes it back. On commit 7a1583f six runs failed there while all ten passed on the RTL itself::

    error run: with no mutant on, run test=workload of fossano_onu_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL, after: ERROR at 10194134886 fs, rx cycle 3284:
    grant 1 frame 2: word 9 is 0000, expected 0273

Two upstream assignments wrote an octet into a 64-bit vector at a variable offset (``pack_next[8 * octet_pos +: 8]`` in the ingress packer and ``assembly_q[8 * part_octet_q +: 8]`` in the REPORT assembly). Yosys reads them correctly as a mask and a shift, but writes the shift back as a part-select with a negative offset, which Verilator 5.046 places at bit 0. Only octet lane 0 survived, so the packed bank words and the REPORT fields read 00. A ten-line module reproduced the difference between Verilator and Icarus on such a select.

Both assignments now pick the lane by comparing the offset with each constant lane. Yosys's equivalence check (equiv_make, equiv_simple -seq 2, equiv_induct) proved both modules equal to the old ones, and the rewritten design has no negative-offset select. With the change all ten runs pass on both readings and the workload figures are unchanged (us_words_per_cycle 1.0000, 127,248 cycles).

.. list-table::
   :header-rows: 1

   * - Reading
     - Runs passing before
     - Runs passing after
   * - RTL in Verilator
     - 10 of 10
     - 10 of 10
   * - RTL as Yosys writes it
     - 4 of 10
     - 10 of 10

The rule kept since: no part-select write at a variable base in the RTL.
