r10 and r11: decoder width trials
=================================

The decoder's symbols per cycle were set to 3 and 4 by ``make synth
FEC_SYMBOLS=n``, which passes the top parameter to the SystemVerilog reader, and
compared with the default of 2 from r09. The decoder sources were the same in
all three runs. Areas count the decoder's cells from the flat netlist by their
instance path, the codeword RAM (275 um2) included.

.. list-table::
   :header-rows: 1

   * - FEC_SYMBOLS
     - Decoder cells
     - Decoder area (um2)
     - Design cells
     - Design area with macros (um2)
   * - 2 (r09)
     - 25,420
     - 3,650
     - 128,930
     - 28,588
   * - 3 (r10)
     - 29,186
     - 4,134
     - 132,712
     - 29,076
   * - 4 (r11)
     - 28,281
     - 4,067
     - 131,481
     - 28,990

Three symbols cost 13% more decoder area than two, and four cost slightly less
than three, since four symbols divide the 8-octet block evenly. Other units
changed between the runs, so only the decoder columns compare exactly. Neither
trial was placed.
