Fossano-ONU specification
=========================

Fossano-ONU is the 10G/1G EPON ONU MAC of the fiber access SoC. It sits between the SerDes on its east edge and the packet switch on its west edge, runs its datapath on clk_core at 1.0625 GHz and holds 19 SRAM macros. Downstream it receives 10.3125 Gb/s 64b/66b blocks with optional RS(255,223) FEC and delivers data frames on a 16-bit UNI stream. Upstream it buffers frames from the switch in a 32 KB buffer and sends them in bursts at the times that the OLT grants through MPCP, at 10 Gb/s with FEC or at 1 Gb/s with 8b/10b coding. Ports and registers are in interface.rst.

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

The receive PCS hunts for block lock by testing the sync header at each of the 66 bit offsets. While hunting, a header of 00 or 11 moves the offset by one bit, and 24 good headers (01 or 10) in a row give lock. Locked, each window of 64 blocks is checked, and 16 or more bad headers in a window lose lock. With FEC on, a window holds about 8 parity headers, which therefore never lose lock. The scrambled payload passes through the receive crossing unchanged.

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

Grant lengths and starts are in time quanta (16 ns). Local time advances by one every 17 clk_core cycles. The timestamp of an upstream MPCPDU is the local time, in time quanta and rounded down, at which the first bit of the frame's start block leaves on sd_tx_data, taking the burst as starting on the line exactly at the grant's start time. The framer computes it from the grant start, the synchronization length and the frame's position in the burst, parity blocks included (10G: 6.4 ns a block; 1G: 8 ns a code).
