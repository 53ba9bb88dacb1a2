Fossano-ONU interface
=====================

Fossano-ONU is seen by the SoC through four groups of ports: the UNI streams toward the packet switch (west), the SerDes words (east), the register port and the test ports (north). This page gives what a user can observe at each of them. Line formats, latencies and the unit structure are in the specification (spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - 1.0625 GHz core clock (941.18 ps)
   * - clk_rx
     - in
     - 1
     -
     - 322.27 MHz receive clock recovered by the SerDes
   * - clk_tx
     - in
     - 1
     -
     - 322.27 MHz transmit clock (39.0625 MHz for 1G upstream)
   * - clk_reg
     - in
     - 1
     -
     - 200 MHz register port clock
   * - rst_core_n, rst_rx_n, rst_tx_n, rst_reg_n
     - in
     - 1 each
     - none
     - Domain resets, low active, asserted asynchronously, released through a synchronizer
   * - sd_rx_data
     - in
     - 32
     - clk_rx
     - Receive word; bit 0 is the first bit on the line
   * - sd_tx_data
     - out
     - 32
     - clk_tx
     - Transmit word; bit 0 is the first bit on the line
   * - sd_tx_burst_en
     - out
     - 1
     - clk_tx
     - Laser enable, high for the whole burst including the synchronization pattern
   * - uni_ds_data, uni_ds_valid, uni_ds_first, uni_ds_last, uni_ds_odd, uni_ds_error, uni_ds_link
     - out
     - 16, 1, 1, 1, 1, 1, 3
     - clk_core
     - Downstream frames from DA to FCS, one word per cycle while uni_ds_ready is high
   * - uni_ds_ready
     - in
     - 1
     - clk_core
     - Switch accepts the word on uni_ds_data
   * - uni_us_data, uni_us_valid, uni_us_first, uni_us_last, uni_us_odd, uni_us_queue
     - in
     - 16, 1, 1, 1, 1, 3
     - clk_core
     - Upstream frames from DA to the end of the payload, queue tag on every word
   * - uni_us_ready
     - out
     - 1
     - clk_core
     - The block takes the word on uni_us_data in this cycle
   * - reg_req, reg_we, reg_addr, reg_wdata
     - in
     - 1, 1, 12, 32
     - clk_reg
     - Register request, four-phase
   * - reg_ack, reg_rdata
     - out
     - 1, 32
     - clk_reg
     - Register acknowledge and read data
   * - reg_irq
     - out
     - 1
     - clk_reg
     - Interrupt, high while any enabled status bit is set
   * - test_mode, scan_en, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 16, 16
     - per chain
     - Scan test; test_mode and scan_en are held low in functional use

UNI streams
-----------

Both streams carry one 16-bit word per clk_core cycle. The first octet of a word is in bits 15:8. A transfer takes place in a cycle in which valid and ready are both high. ``first`` marks the word that holds the first two octets of a frame (the DA), ``last`` marks its final word, and ``odd`` (only with ``last``) says that the final word holds one octet, in bits 15:8.

Downstream frames run from DA to FCS. ``uni_ds_link`` is the index of the LLID filter entry that matched, valid on every word of the frame. ``uni_ds_error`` is valid with ``last`` and marks a frame whose CRC-32 failed or which was ended early (loss of block lock, overflow of the output elastic buffer, a change of the FEC enable, or a frame that turned out to be MPCP or OAM after it had started on the UNI). The block holds no frame buffer on this side. When uni_ds_ready is low, up to 32 words wait in an elastic buffer, the word held on ``uni_ds_data`` included; a frame that would overflow it is cut, ended with uni_ds_error on the word that would have been the 33rd to wait, and the words of the rest of that frame are dropped. A frame whose first word finds the buffer full is dropped whole. The fixed latency holds only while uni_ds_ready stays high.

Upstream frames run from DA to the end of the payload, at least 60 and at most 2000 octets; the block appends the FCS. ``uni_us_queue`` must be the same on every word of a frame. uni_us_ready is low after reset until uni_us_valid first rises, from the 65th cycle of uni_us_valid low until it returns, and while no 64-octet page is free. It rises one clk_core cycle after uni_us_valid returns, or five cycles after it when the queue manager's region has gone to sleep in the meantime. A sleeping region that wakes for another reason (a grant or a burst) in the four cycles before uni_us_valid returns shortens that to two to four cycles. A frame that does not fit in the free pages is still accepted and then dropped and counted, so the switch never needs to resend. The pages of the frames in a burst become free once the burst has left the line, so they still count against the buffer while it is being sent. The pages of a dropped frame become free again a few clk_core cycles after its last word, and uni_us_ready stays low until then, so a frame offered right behind it is kept when those pages hold it.

Register port
-------------

The port is four-phase. The SoC sets reg_we, reg_addr and reg_wdata and then raises reg_req. The block performs the access and raises reg_ack, with reg_rdata valid for a read. The SoC then lowers reg_req and the block lowers reg_ack. The fields must stay stable while reg_req is high. reg_ack stays low while the core domain or the register domain is in reset, so an access in that time waits until both are out of reset. Addresses are word addresses; a read of an unused address returns 0 and a write to it is ignored. Reserved bits read 0.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x464F4E55
     - Block identifier
   * - 0x001
     - CTRL
     - RW
     - 0
     - bit 0 FEC_ENABLE (downstream FEC), bit 1 US_1G (1G upstream with 8b/10b), bit 2 DISCOVERY_ENABLE (take part in discovery), bit 3 DEREGISTER (write 1: send nothing further and return to discovery; reads 0)
   * - 0x002
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 LOCK_LOST, bit 1 FEC_UNCORRECTABLE, bit 2 OAM_RX, bit 3 DRIFT, bit 4 REGISTERED, bit 5 DEREGISTERED, bit 6 GRANT_DROPPED, bit 7 GRANT_LATE, bit 8 OAM_TX_DONE. LOCK_LOST is set whenever block lock falls, rst_rx_n included. DEREGISTERED is set on every deregistration, CTRL.DEREGISTER and the registration timeout included.
   * - 0x003
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits as IRQ_STATUS
   * - 0x004
     - STATUS
     - RO
     -
     - bit 0 BLOCK_LOCK, bit 1 FEC_ALIGNED, bit 2 REGISTERED, bit 3 OAM_RX_FULL, bit 4 OAM_TX_BUSY, bits 31:16 ASSIGNED_LLID
   * - 0x005
     - LOCAL_TIME
     - RO
     -
     - Local time in time quanta
   * - 0x008
     - MAC_LOW
     - RW
     - 0
     - Bits 31:0 of the base MAC address (bits 47:40 are the first octet on the line)
   * - 0x009
     - MAC_HIGH
     - RW
     - 0
     - bits 15:0: bits 47:32 of the base MAC address (bits 47:40 are the first octet on the line)
   * - 0x00A
     - DRIFT_THRESHOLD
     - RW
     - 8
     - bits 15:0: largest timestamp correction in time quanta that raises no DRIFT
   * - 0x00B
     - TIME_OFFSET
     - RW
     - 0
     - bits 15:0: signed correction in time quanta added to every received timestamp
   * - 0x00C
     - SYNC_LENGTH
     - RW
     - 64
     - bits 15:0: length of the burst synchronization pattern, in 66-bit blocks (10G) or 4-code groups (1G); change only while no grant is pending
   * - 0x00D
     - REG_TIMEOUT
     - RW
     - 3052
     - bits 15:0: registration timeout in units of 1024 time quanta (default about 50 ms); no GATE for this long deregisters the ONU
   * - 0x00E
     - REPORT_CTRL
     - RW
     - 0
     - bits 1:0 number of queue sets in a REPORT minus one (the last set is always the whole queue)
   * - 0x010 to 0x017
     - LLID_ENTRY0 to 7
     - RW
     - 0
     - bits 15:0 LLID value, bit 16 VALID, bit 17 BROADCAST (the entry accepts frames for any ONU); entry 0 is written by REGISTER (VALID and the assigned LLID) and cleared by every deregistration
   * - 0x020 to 0x03F
     - THRESHOLD q, s
     - RW
     - 0
     - Address 0x020 + 4q + s for queue q (0 to 7) and set s (0 to 2); bits 15:0 threshold in octets; s = 3 is unused
   * - 0x040 to 0x047
     - DS counters
     - RO
     - 0
     - 0x040 frames that left the UNI without uni_ds_error, 0x041 frames whose CRC-32 check failed, wherever they went, 0x042 preamble or LLID drops, 0x043 MPCP frames with a right CRC-32 that reach the MPCP engine, 0x044 OAM frames taken, 0x045 frames whose EtherType confirmed MPCP or OAM after their UNI copy had started (also when an elastic buffer overflow had already cut that copy), 0x046 elastic buffer overflows (frames cut or dropped whole), 0x047 OAM frames dropped (mailbox full or frame too long)
   * - 0x048 to 0x049
     - FEC counters
     - RO
     - 0
     - 0x048 corrected symbols, 0x049 uncorrectable codewords
   * - 0x04A to 0x04F
     - MPCP counters
     - RO
     - 0
     - 0x04A GATEs accepted, 0x04B grants dropped (list full), 0x04C grants discarded late, 0x04D drift alarms, 0x04E registrations, 0x04F MPCP frames with a right CRC-32 that the engine discards (a length other than 64 octets, another opcode, more than four grants, a discovery GATE without exactly one grant, or REGISTER flags outside 1 to 4). A frame with a bad CRC-32 counts only in 0x041, and an OAM frame that the mailbox drops only in 0x047
   * - 0x050 to 0x053
     - US counters
     - RO
     - 0
     - 0x050 data frames sent (MPCPDUs and OAM frames are not counted), 0x051 bursts sent, 0x052 frames dropped at ingress (no page), 0x053 REPORTs sent
   * - 0x080
     - OAM_RX_STATUS
     - RO
     -
     - bit 0 FULL, bits 15:8 length in octets (0 while the mailbox is free)
   * - 0x081
     - OAM_RX_RELEASE
     - WO
     -
     - Write any value: free the receive mailbox
   * - 0x0A0 to 0x0BF
     - OAM_RX_DATA
     - RO
     -
     - The received OAM frame from DA to the end of the payload (FCS stripped), four octets a word, first octet in bits 31:24
   * - 0x0C0
     - OAM_TX_CTRL
     - RW
     - 0
     - bits 7:0 length in octets (DA to end of payload, 60 to 128); write with bit 31 set to send; bit 31 reads 1 while sending
   * - 0x0E0 to 0x0FF
     - OAM_TX_DATA
     - WO
     -
     - The OAM frame to send, four octets a word, first octet in bits 31:24

The counters are 32 bits wide and wrap; they clear only with a core reset.

Where requests meet
-------------------

* A register write and a hardware update of the same field in one cycle: the LLID entry 0 written by REGISTER and by the register port in the same cycle takes the REGISTER value. IRQ_STATUS bits set by an event in the cycle in which a write clears them stay set.
* A frame that arrives for the OAM receive mailbox while it is full is dropped and counted (0x047). A read of OAM_RX_DATA while a new frame is being written returns the previous frame, because a frame is written only after OAM_RX_RELEASE.
* A GATE that arrives while the grant list holds four grants is dropped and counted, and GRANT_DROPPED is set. A GATE that is written in the cycle in which the comparator retires the head is placed behind the remaining grants.
* A write of OAM_TX_CTRL with bit 31 while bit 31 reads 1 is ignored, length included, so the register keeps the length of the frame that waits or is being sent. An OAM frame that is sent while a burst is being assembled either joins that burst behind its data frames, when it still fits, or waits for the next grant.

Resets
------

Each domain reset is asserted asynchronously and released after two edges of its own clock. A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_core_n
     - Every core register, the grant list, local time, registration and counters return to reset. Both crossings flush on both sides; the receive side waits for the next codeword or block, and a burst in progress ends at once (sd_tx_burst_en falls within 8 clk_tx cycles after the reset reaches clk_tx). uni_ds_valid and uni_us_ready are low during reset. reg_ack is withheld until the core is out of reset. Every regional clock is forced on during reset and for 8 cycles after, so gated regions are cleared too.
   * - rst_rx_n
     - Block lock is lost and the receive crossing flushes on both sides. A frame in flight on the UNI is ended with uni_ds_error. The core keeps its configuration, registration and local time.
   * - rst_tx_n
     - The transmit crossing flushes on both sides and the framer drops its current burst; sd_tx_burst_en is low during the reset. The burst data of the current grant is lost; the frames stay queued.
   * - rst_reg_n
     - The register port's handshake returns to idle, reg_ack and reg_irq are low. Configuration registers are in the core domain and keep their values.
