r07: scan ports after stitching
===============================

The shift simulation of the stitched database (scripts/check_scan.py) stopped
because the written netlist drove ``scan_out[0]`` twice. Synthesis maps every
constant 0 to one tie cell, and names that net after the first port it drove,
``scan_out[0]``. Stitching moved the port onto the last flop of chain 0 but left
the constant net with the port's name, so the netlist writer emitted two drivers
for one name. The same look at the database showed that the scan ports had no
buffer of their own: ``scan_in[k]`` drove the first flop's SI directly, and
``scan_out[k]`` sat on a flop output that also feeds functional logic.

flow/scan.tcl now gives every scan input and output its own BUFx2 beside the
chain's end flop, renames a net left with a port's name (``scan_out_0_released``),
and removes ties and buffers that lose their last load. scripts/check_floorplan.py
traces the chains through those buffers.

.. list-table::
   :header-rows: 1

   * - Port (r07, 3_global.odb)
     - Before
     - After
   * - scan_in[0]
     - net drives u_ds_mac.u_elastic.storage[2][18]_reg/SI
     - net drives scan_in_0_buffer/A
   * - scan_out[3]
     - on the QN net of u_ds_mac.u_oam_mailbox.upper[2][6]_reg
     - driven by scan_out_3_buffer/Y
   * - check_floorplan, chains
     - 16 stitched
     - 16 stitched, 24 of 24 checks pass

The shift simulation has not been repeated on the new database yet.
