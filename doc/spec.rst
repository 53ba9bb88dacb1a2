Fossano-ONU specification
=========================

Fossano-ONU is the 10G/1G EPON ONU MAC of the fiber access SoC. It sits between the SerDes on its east edge and the packet switch on its west edge, runs its datapath on clk_core at 1.0625 GHz and holds 19 SRAM macros. Downstream it receives 10.3125 Gb/s 64b/66b blocks with optional RS(255,223) FEC and delivers data frames on a 16-bit UNI stream. Upstream it buffers frames from the switch in a 32 KB buffer and sends them in bursts at the times that the OLT grants through MPCP, at 10 Gb/s with FEC or at 1 Gb/s with 8b/10b coding. Ports and registers are in interface.rst.

Units and clock regions
-----------------------

The block is built from nine units. The core units run on clk_core at 941.18 ps; the two PCS units run on the SerDes clocks, and the register bridge straddles clk_reg and clk_core.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - onu_rx_pcs
     - 32-to-66 gearbox, block lock, write side of the receive crossing (eight entries of scrambled blocks)
     - clk_rx
   * - onu_ds_mac
     - read side of the receive crossing, FEC bypass, descrambler, block decode, preamble and LLID check, CRC-32 check, steering, UNI output with a 32-word elastic buffer, OAM receive mailbox
     - clk_core, region dsmac
   * - onu_fec_dec
     - RS(255,223) decoder: syndromes, RiBM key-equation solver at one iteration a cycle, Chien search and Forney, correction from the codeword buffer (fakeregfile_128x64)
     - clk_core, region fec
   * - onu_mpcp
     - local time, the four-deep grant list and comparator, discovery and registration with their timeouts, LLID table, MPCPDU parser (parser in region dsmac)
     - clk_core, ungated
   * - onu_us_bqm
     - UNI ingress, 32 KB buffer in 16 banks (fakeram_256x64), page descriptors in two fakeram7_256x32, free list and eight queues, REPORT trackers
     - clk_core, region bqm (uni_us_ready ungated)
   * - onu_us_framer
     - frame selection for a grant, MPCPDU and OAM frame assembly, 64b/66b coding, scrambler, RS parity, 8b/10b code groups for 1G, write side of the transmit crossing (16 entries)
     - clk_core, region usfr
   * - onu_tx_pcs
     - read side of the transmit crossing, synchronization pattern and delimiters, 66-to-32 gearbox (10G) or 8b/10b with a 40-to-32 gearbox (1G), sd_tx_burst_en
     - clk_tx
   * - onu_reg_bridge
     - register port, four-phase crossing to clk_core, register file, interrupt
     - clk_reg and clk_core, ungated
   * - onu_clk_rst
     - the four regional clock gates and their enable flops, reset synchronizers, lock synchronizer
     - all

Kit cells appear only in six wrappers: sram_bank, sram_desc and sram_cw for the memories, clock_gate for the ICG, sync_cell for two-flop synchronizers and reset_sync for the reset synchronizers.

Clock gating
~~~~~~~~~~~~

clk_core enters at the middle of the north edge and feeds four regional gates (fec, bqm, dsmac, usfr) and the ungated branch. Each gate's enable is the output of one flop in onu_clk_rst, next to the gate, and every term of it is a registered signal of its region, so no enable path needs a timing exception. The enables are:

* dsmac: block lock held, or the downstream pipeline not empty, or a register access to the region.
* fec: block lock held with FEC on, or a codeword in flight, or a register access.
* bqm: uni_us_valid in the last 64 cycles, a non-empty queue or staging buffer, a grant within 64 quanta or within its length after its start, or a register access.
* usfr: a grant within 64 quanta or within its length after its start, a burst in progress, a pending MPCPDU, or a register access.

Every gate is forced on while the core reset or its crossing's flush is asserted and for 8 cycles after, so that a sleeping region is cleared by its synchronous reset before the crossing and its ports are released. The test enable of every gate is scan_en. At the first placement 88% of the clk_core flops sit behind the four gates (the target is at least 70%).

Clock trunk
~~~~~~~~~~~

The clk_core trunk is built by script after placement (flow/cts.tcl), not by the tree builder. A BUFx24 root stands 4 um inside the core below the clk_core pin and drives the four gates and the head buffer of the ungated branch, which stand on a 6 um circle around it, so every gate clock pin sees the same short wire. In the layout each gate is an SLVT ICGx5 (ICGx5_ASAP7_75t_SL) in place of the ICGx2 that the RTL names, because it drives several trunks. The gate enable flops stand next to their gates but are clocked from the ungated tree, so their edge comes one tree insertion after the gate's. The enable still has the rest of the cycle to reach the gate, and the flop stays within the skew of the other clk_core flops.

Each branch (the four regions and the ungated branch) is divided into groups of about 700 sinks by position. Each group has a trunk from the branch head across the north band and then south to the middle of the group, with one BUFx24 stage for every 140 um of the longest trunk, the first beside the gate and the others evenly spaced, so that every trunk has the same depth. The trunk nets are routed on M4 to M7 with double spacing on M5 to M7 at each layer's own width, because the kit's deck refuses a width that is an even multiple of the minimum on those layers. The gate thus drives only short wires. A stage that would fall on a macro moves to the macro's edge, so a trunk to the south band crosses the bank array without a buffer on it. Each group is cut again into parts of about 350 sinks, and each part gets a BUFx16f tap at its middle. The tree builder then builds the leaves on the tap nets alone, and clk_rx, clk_tx and clk_reg get plain trees from their ports. Finally the taps are balanced. The script measures the mean clock arrival below each tap and puts BUFx4 delay cells in front of the early taps until they come within 10 ps of a target 6 ps under the latest one, but a tap that drives macro clock pins stops taking delay cells once its latest sink (flop or macro clock pin) would pass 340 ps.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Each domain has its own port reset, asserted asynchronously and released by reset_sync after two edges of its clock; the flops behind it use a synchronous reset. A crossing is flushed on both sides while either side's port reset is low. The crossings are:

* the receive FIFO (clk_rx to clk_core), with Gray pointers through sync_cell and storage clocked by clk_rx,
* the transmit FIFO (clk_core to clk_tx), with Gray pointers and storage clocked by clk_core,
* the register handshake (clk_reg to clk_core and back), four-phase with the request's fields held,
* block lock, through sync_cell into clk_core,
* the configuration of onu_tx_pcs (US_1G and SYNC_LENGTH), which changes only while no burst is pending.

Each crossing is bounded in both SDC files by set_max_delay -ignore_clock_latency with set_false_path -hold. There are no clock groups and no blanket false paths.

Downstream latency
~~~~~~~~~~~~~~~~~~

The crossing event of a block is the second clk_core edge after clk_rx writes it into the receive crossing, and the downstream MAC's read strobe for the block is high in the cycle that starts at that edge. The latency is counted from the crossing event of the block that holds a frame's first DA octet to the clk_core edge that takes the frame's first word from the UNI. It is 8 cycles in bypass and 280 cycles with FEC on, for every frame, as long as uni_ds_ready stays high. The decoder is a delay line of exactly 272 cycles (16 quanta), long enough for the last parity block of a codeword to arrive at the slowest line rate (210 cycles), for the syndromes and the 32 solver iterations (39 cycles) and for the first block's search and correction (12 cycles), with 11 cycles of margin.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Region
   * - Upstream buffer, 512 pages of 64 octets, page p in bank p mod 16
     - fakeram_256x64
     - 16
     - bqm
   * - Page descriptors (next page, frame length, queue)
     - fakeram7_256x32
     - 2
     - bqm
   * - Codeword buffer, one 64-bit block payload per entry
     - fakeregfile_128x64
     - 1
     - fec

All three masters have a typical view only, so sign-off derates them by 10% and every figure that rests on them is an estimate. Their pins are on the left edge on M4.

Floorplan
~~~~~~~~~

The outline is a 1.6:1 rectangle, long axis east-west, sized for 54% utilization of the synthesized netlist plus 12,219 um2 of macros. The banks stand in the middle in two rows of eight, as mirrored pairs that face 10 um north-south pin channels; the upper row is unflipped and the lower row is mirrored about x, so all bank clock pins lie on the array's north and south edges. The descriptor RAMs form a column at the west end of the array and the codeword RAM stands at its east end. The north band holds the clock root and gates, the register bridge and the MPCP engine in the centre, the decoder in the east beside the codeword RAM and the receive PCS, and the downstream MAC in the west toward the UNI. The south band holds the queue manager in the west and the framer in the east, with the transmit PCS at the east edge. The band heights are set by the floorplan script from the synthesized area of the units in each band. Data flows straight from edge to edge: downstream from east to west through the north band, upstream from west to east through the banks and the south band.

Signals route on M1 to M7. The power grid has M1 rails with M2 followpins, M5 and M6 straps over cells and across the macros (which join the macros' M4 rails), and an M8 and M9 mesh whose M9 straps are the block's supply pins. Static IR drop must stay within 2% per rail at the typical corner, with 3 mW for each bank, 2 mW for each descriptor RAM and 3 mW for the codeword RAM.

Test
~~~~

The design has full scan with 16 chains: 13 on clk_core and one each on clk_rx, clk_tx and clk_reg, none mixing clock domains and none ending on a synchronizer's first stage. Flops are swapped for SDFH scan flops after synthesis and stitched in placement order. test_mode bypasses the reset synchronizers, whose asynchronous flops are the only non-scan flops. The func mode holds test_mode and scan_en at 0 and the shift mode holds both at 1.

Line formats
------------

The formats follow IEEE 802.3, clauses 49 (64b/66b coding), 65 (1G EPON preamble), 76 (10G-EPON PCS and FEC) and 77 (10G-EPON multipoint control), as summarized in the reference documents "Design, implementation and system simulation of a 10G EPON OLT MAC sublayer" (chapters on the RS sublayer and frame delineation) and "Research and implementation of an ONU-side MAC control chip and ONU system in EPON" (chapters on MPCP and frame classification). Where this block makes its own choice, the choice is written here and the reference model (model/) implements exactly this text.

Bit and octet order
~~~~~~~~~~~~~~~~~~~

Bit 0 of sd_rx_data and sd_tx_data is the first bit on the line. A 66-bit block is sent as its two sync-header bits and then its 64 payload bits. In the RTL a block is ``header[1:0]`` and ``payload[63:0]``, with ``header[0]`` and ``payload[0]`` first on the line. Octet k of a payload is ``payload[8k+7:8k]`` and its bit 0 is sent first. A data block has header[0] = 0 and header[1] = 1 (``header == 2'b10``), a control block ``2'b01``. Blocks are packed into the 32-bit words with no gaps, so 33 words carry 16 blocks.

64b/66b blocks
~~~~~~~~~~~~~~

Frames use the clause 49 block types that an EPON link needs: a start block (type 0x78, start in lane 0), data blocks, terminate blocks (types 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF for 0 to 7 data octets) and idle blocks (type 0x1E with eight 7-bit idle codes 0x00). The block type is octet 0 of a control block's payload. A frame's start block carries the seven preamble octets after the type octet: 0x55, 0xD5 (SLD), 0x55, 0x55, LLID[15:8], LLID[7:0] and CRC-8. The DA starts in the next block. Any other control block type ends a frame in progress as an error.

Scrambler
~~~~~~~~~

The payload of every data and control block is scrambled with the self-synchronizing scrambler x^58 + x^39 + 1 of clause 49: ``out[i] = in[i] ^ out[i-39] ^ out[i-58]`` over the payload bits in line order. Parity blocks are neither scrambled nor descrambled, and they do not advance the scrambler state. The upstream scrambler is loaded with all ones at the start of every burst. The downstream descrambler synchronizes itself within one block.

FEC
~~~

RS(255,223) over GF(2^8) with field polynomial x^8 + x^4 + x^3 + x^2 + 1 and generator g(x) = (x - a^0)(x - a^1)...(x - a^31), a = 0x02. Each codeword is shortened to 248 octets: 216 data octets and 32 parity octets, and the 7 leading octets are zero. The first data octet is the coefficient of x^247 and the last parity octet that of x^0. A codeword on the line is 27 data blocks followed by 4 parity blocks. Its data octets are the eight scrambled payload octets of each data block in order; sync headers are not covered. The parity octets are the payloads of the four parity blocks, whose sync headers are 00, 11, 11 and 00 in that order. The receiver finds the codeword boundary from this header pattern.

Because the code is computed over scrambled payloads, a wrong line bit is one wrong symbol at the decoder, and 16 symbol errors a codeword are corrected. Upstream, the framer scrambles first and then computes parity. An upstream burst always ends with a whole codeword: after the last frame, idle blocks fill the codeword to 27 data blocks before its parity.

Block lock
~~~~~~~~~~

The receive PCS hunts for block lock by testing the sync header at each of the 66 bit offsets. While hunting, a header of 00 or 11 moves the offset by one bit, and 24 good headers (01 or 10) in a row give lock. A slip makes the next candidate header start 67 bits after the bad one. Lock is declared with the 24th good header, and the next block starts the first window. Locked, each window of 64 blocks is checked, and lock is lost at the 16th bad header of a window. Hunting then goes on 67 bits after that header. With FEC on, a window holds about 8 parity headers, which therefore never lose lock. The scrambled payload passes through the receive crossing unchanged.

CRC-8 and CRC-32
~~~~~~~~~~~~~~~~

The preamble CRC-8 uses x^8 + x^2 + x + 1 over the five octets from the SLD to LLID[7:0], processed bit 0 first: start at 0x00, and for each octet XOR it into the register and then shift right eight times, XORing 0xE0 after each shift that drops a 1. The result is sent as one octet. The frame check sequence is the Ethernet CRC-32 (reflected polynomial 0xEDB88320, start 0xFFFFFFFF, final inversion) over DA to the end of the payload, sent least significant octet first.

Upstream bursts
~~~~~~~~~~~~~~~

A 10G burst on the line is SYNC_LENGTH synchronization blocks, one burst delimiter, the burst's codewords, and one end delimiter; sd_tx_burst_en is high from the first synchronization block to the last bit of the end delimiter. These three patterns are control blocks (header 2'b01) with the fixed payloads below. They are chosen for this block and are not scrambled.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Payload (hex, octet 0 in the low bits)
   * - Synchronization
     - 64'h4BEB_6F14_6AA3_0DF5
   * - Burst delimiter
     - 64'hD3A6_0E9C_27B1_5F48
   * - End delimiter
     - 64'h2C59_F163_D84E_A0B7

Inside a burst each frame is a start block, its data blocks and a terminate block, followed by one idle block. A 1G burst is SYNC_LENGTH groups of four idle codes (K28.5 D16.2 K28.5 D16.2), then the frames in 8b/10b with /S/ (K27.7) in place of the first preamble octet, /T/ (K29.7) /R/ (K23.7) after the FCS and idle code pairs between frames, then /T/ /R/ /R/ /R/ as the end of burst. Running disparity starts negative at each burst.

MPCP frames
~~~~~~~~~~~

MPCPDUs are 64-octet frames to or from the MAC Control group address 01-80-C2-00-00-01 (or, for REGISTER and unicast GATEs, the ONU's own address), with EtherType 0x8808, a two-octet opcode, a four-octet timestamp in time quanta and the fields below, padded with zeros to 60 octets before the FCS. Multi-octet fields are sent most significant octet first.

.. list-table::
   :header-rows: 1

   * - MPCPDU
     - Opcode
     - Fields after the timestamp
   * - GATE
     - 0x0002
     - flags (bits 2:0 number of grants, 0 to 4; bit 3 discovery; bits 7:4 force report for grants 1 to 4), then for each grant start (4) and length (2), then for a discovery GATE sync time (2) and discovery information (2)
   * - REPORT
     - 0x0003
     - number of queue sets (1), then for each set a bitmap of the reported queues (1) and a 2-octet report for each set bit, queue 0 first
   * - REGISTER_REQ
     - 0x0004
     - flags (1, 1 = register), pending grants (1, always 4), discovery information (2, value 0x0011), laser on time (1), laser off time (1), both 0
   * - REGISTER
     - 0x0005
     - assigned port (2, the LLID), flags (1: 1 success, 2 deregister, 3 reregister, 4 nack), sync time (2), echoed pending grants (1)
   * - REGISTER_ACK
     - 0x0006
     - flags (1, 1 = success), echoed assigned port (2), echoed sync time (2)

A discovery GATE leads to a REGISTER_REQ only when the GATE's sync time plus 40 quanta for the request fits in the discovery window; otherwise, including when that 16-bit sum overflows, the ONU lets the window pass. The REGISTER_REQ starts a random whole number of quanta after the window's start, at most the window length minus the sync time minus 40, and its timestamp follows that start. While unregistered, the ONU answers every discovery GATE that fits, whether or not an earlier request was answered.

Grant lengths and starts are in time quanta (16 ns). Local time advances by one every 17 clk_core cycles. The timestamp of an upstream MPCPDU is the local time, in time quanta and rounded down, at which the first bit of the frame's start block leaves on sd_tx_data, taking the burst as starting on the line exactly at the grant's start time. The framer computes it from the grant start, the synchronization length and the frame's position in the burst, parity blocks included (10G: 6.4 ns a block; 1G: 8 ns a code).

Local time
~~~~~~~~~~

The engine accepts every GATE with a right CRC-32, length, opcode and grant count, registered or not. Each one counts in 0x04A and sets local time, and a normal GATE's grants are listed only while the ONU is registered and when the GATE came through LLID entry 0. Every GATE and REGISTER that the MPCP engine accepts sets local time from its timestamp. The reference point is the crossing event of the frame's load block, the third block after the start block, which holds octets 16 to 23 counted from the DA. A block whose last bit is on sd_rx_data in clk_rx cycle n is written into the receive crossing at the clk_rx edge that starts cycle n + 3, and its crossing event is the second clk_core rising edge after that write. At the crossing event of the load block local time is the timestamp plus TIME_OFFSET plus 3 quanta, and a new quantum starts at that edge, so 17 m edges later local time is the timestamp plus TIME_OFFSET plus 3 + m.

The 3 quanta stand for the line time of the four blocks up to the end of the load block (25.6 ns), the receive PCS and the synchronizer (about 11 ns) and the rounding of the timestamp (half a quantum on average). The rule is the same with FEC on and in bypass, because the decoder path is exactly 272 clk_core cycles (16 quanta) longer than the bypass path and the downstream MAC adds those 16 quanta to the timestamp before the MPCP engine takes it.

The new value is applied in the cycle in which the engine commits the frame after its CRC-32 check, about 50 cycles after the crossing event in bypass and 330 with FEC on, and local time runs on until then. The drift alarm compares the new value with the one that local time would have had in that cycle, and the drift check runs only while the ONU is registered. A grant therefore matches at the clk_core edge 17 (S - T - TIME_OFFSET - 3) after the crossing event of the load block of the latest accepted timestamp T, for a grant start S.

Grant start timing
~~~~~~~~~~~~~~~~~~

The grant comparator starts a burst in the first clk_core cycle in which local time equals the grant's start. A start that a timestamp correction within DRIFT_THRESHOLD reaches or passes matches three clk_core cycles after the engine commits that timestamp, and the burst's MPCPDU timestamps count from local time at that match. A start that had passed before the correction is discarded and counted in 0x04C. The framer writes the burst's first entry into the transmit crossing at the fifth clk_core edge after that cycle in 10G (the start block) and at the fourth in 1G (the first preamble entry), so the entry that holds the first frame's DA is written at the sixth edge (K = 6) for every queue and frame kind.

The transmit PCS starts a burst from its first-of-burst entry alone and does not wait for the entries behind it. sd_tx_burst_en rises at the fourth clk_tx edge after the edge at which the synchronized write pointer shows that entry, and that edge is the second clk_tx edge after the write. The delay from the grant match to the first line bit is therefore the same for every burst of a mode, apart from the one clk_tx cycle by which the crossing's sampling can vary. sd_tx_burst_en stays low for at least three clk_tx cycles between two bursts, so a burst whose first word would come sooner starts that much later, with its timestamps still counted from its grant start.

FEC alignment and decoding
~~~~~~~~~~~~~~~~~~~~~~~~~~

With FEC on, the decoder is aligned once it sees four consecutive headers 00, 11, 11 and 00, and the block after the fourth starts a codeword. Aligned, it expects the pattern again after every 27 blocks. A codeword whose parity headers do not show the pattern is still decoded and delivered, because the sync headers are not covered by the code and one wrong header bit must not cost a codeword. Alignment is lost after four such codewords in a row, and a frame in progress then ends with uni_ds_error. Blocks that arrive while the decoder is not aligned are dropped. When block lock is lost, the codewords that arrived whole are still decoded and delivered and the partial codeword is dropped. In both cases the frame in progress ends with uni_ds_error after the last delivered codeword.

The decoder corrects up to 16 symbol errors. A codeword is uncorrectable when the error locator has a degree above 16, or when fewer of its roots fall on the 248 positions of the shortened codeword than its degree. With a degree above 16 the codeword leaves the decoder as it arrived. A shortfall of roots is known only after the last position has been searched, when the first blocks have already left, so those blocks carry the corrections found at the roots that were on the codeword. Either way the codeword is counted as uncorrectable and the frames in it are left to the CRC-32 check. The locator and its degree are those of the reformulated inversionless Berlekamp-Massey algorithm, whose length counter gives the degree. The corrected-symbols counter adds the number of corrected positions of every correctable codeword, parity positions included.

Downstream frames and steering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the decoder (or straight from the crossing with FEC off), the payloads are descrambled over every block that is not a parity block. A frame begins with a start block whose first four preamble octets are 0x55, 0xD5, 0x55 and 0x55 and whose CRC-8 is right. Its LLID is then looked up in the LLID entries. An entry matches when VALID is set and its 16-bit value equals the LLID, and with several matches the lowest entry wins and gives uni_ds_link. BROADCAST does not change the match. A start block with a bad preamble or CRC-8, or with no matching entry, is dropped with its frame and counted as a preamble or LLID drop.

The frame runs over the following data blocks to a terminate block, whose data octets end it, and the last four octets are the FCS. Any other control block, or a block with header 00 or 11, ends the frame with uni_ds_error. Blocks outside a frame are ignored. A frame that ends early, before its 16th octet, may be dropped without appearing on the UNI.

Frames are steered by their destination address:

* The MAC Control group address 01-80-C2-00-00-01 and the own addresses go to the MPCP engine when the EtherType is 0x8808.
* The Slow Protocols group address 01-80-C2-00-00-02 goes to the OAM mailbox when the EtherType is 0x8809 and the subtype (octet 14) is 0x03.
* Every other frame goes to the UNI, including a frame to one of these addresses whose EtherType or subtype does not match.

The own addresses are the MAC base address with its low three bits replaced by an LLID entry number (0 to 7). Because the UNI latency must not wait for the EtherType, a frame to one of these addresses may start on the UNI. When its EtherType then confirms MPCP or OAM, the UNI copy is ended with uni_ds_error and the frame goes to its sink only. The MPCP engine and the OAM mailbox take a frame only when its CRC-32 is right. The mailbox holds a frame of at most 128 octets from DA to the end of the payload.

Upstream burst content
~~~~~~~~~~~~~~~~~~~~~~

A burst carries, in this order:

#. a pending REGISTER_ACK,
#. data frames by strict priority, queue 7 first, each queue in arrival order,
#. a pending OAM frame,
#. the REPORT, when the grant has its force-report flag.

The REGISTER_ACK and the data frames are those pending at the grant start. A frame is taken when the burst with it, with the frames already taken and with the REPORT of a force-report grant still fits the grant length. When the head of a queue does not fit, the framer goes on with the next lower queue. A frame whose last word was accepted at least 24 clk_core cycles before the grant start is a candidate, and one accepted later may wait for the next grant. A grant in which nothing is taken sends no burst. A discovery grant carries only the REGISTER_REQ.

A 10G burst of ``B`` blocks fits when ``2 B <= 5 L`` for a grant length of ``L`` time quanta. Each frame takes ``floor(N / 8) + 3`` blocks, where ``N`` is the number of octets from DA to FCS (start block, data blocks, terminate block and the idle block after it), and ``B`` is SYNC_LENGTH plus the two delimiters plus 31 blocks for each codeword, with as many codewords as hold the frames' blocks at 27 a codeword. A 1G burst of ``C`` codes fits when ``C <= 2 L``.

Upstream MPCPDUs are sent to the MAC Control group address with the source address of LLID entry 0 (the MAC base address with its low three bits cleared). REGISTER_REQ carries the broadcast LLID 0x7FFE in its preamble, and every other upstream frame carries the LLID of entry 0. A REGISTER changes neither SYNC_LENGTH nor the other registers, and the REGISTER_ACK echoes its assigned port and sync time. The timestamp of an upstream MPCPDU is the grant start plus ``floor(2 b / 5)`` for a 10G frame whose start block is block ``b`` of the burst (the first synchronization block is block 0), or plus ``floor(c / 2)`` for a 1G frame whose /S/ is code ``c``.

On sd_tx_data the first bit of a burst is bit 0 of the first word in which sd_tx_burst_en is high, and sd_tx_burst_en falls after the word that holds the last bit of the burst. The remaining bits of that word are 0.

1G burst layout
~~~~~~~~~~~~~~~

Codes are counted from the first synchronization code (code 0). Each frame starts at a code whose number is a multiple of four with /S/, the seven octets 0x55, 0xD5, 0x55, 0x55, LLID[15:8], LLID[7:0] and CRC-8, and then the octets from DA to FCS. A frame that is followed by another ends with /T/ and /R/, one more /R/ if the next code number is odd, and idle pairs until at least 12 codes follow the FCS and the next code number is a multiple of four. The first idle pair is /I1/ (K28.5 D5.6) when the running disparity before its K28.5 is positive and /I2/ (K28.5 D16.2) otherwise, and the others are /I2/. The last frame of a burst ends with /T/ and at least three /R/, with as many /R/ as make the burst a multiple of four codes. Code bit a is sent first.

REPORT values
~~~~~~~~~~~~~

A REPORT has REPORT_CTRL + 1 queue sets, and every set reports all eight queues (bitmap 0xFF). With one or two sets it is padded to 60 octets before the FCS, and with three or four sets it is longer (72 or 89 octets before the FCS). Set ``s`` below the last gives, for each queue, the frames from its head whose running cost stays within THRESHOLD q, s. The last set gives the whole queue. The cost of a frame is its octets from DA to the end of the payload plus 24 (FCS, preamble and inter-frame gap). A set's value is the sum of the costs of its frames divided by 20 octets for 10G or by 2 octets for 1G, rounded up, and at most 0xFFFF. The REPORT counts the candidates that the burst does not carry. It may also count a frame accepted in the 24 cycles before the grant start that the burst leaves for the next grant.
