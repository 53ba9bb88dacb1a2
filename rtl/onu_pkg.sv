// Shared constants of Fossano-ONU
package onu_pkg;

  // Clock and local time
  localparam int CORE_CYCLES_PER_TQ = 17;

  // Decoder delay line, from a block's read to its corrected copy; equal to 16 time quanta
  localparam int FEC_DELAY = 272;

  // Receive crossing entry: {restart, header[1:0], payload[63:0]}
  localparam int RXF_WIDTH = 67;
  localparam int RXF_DEPTH = 8;

  // Transmit crossing entry: {first, last, header[1:0], payload[63:0]}
  localparam int TXF_WIDTH = 68;
  localparam int TXF_DEPTH = 16;

  // LLID filter
  localparam int LLID_ENTRIES = 8;
  localparam int LLID_ENTRY_WIDTH = 18;

  // Upstream queues and REPORT queue sets
  localparam int QUEUES = 8;
  localparam int QUEUE_SETS = 4;
  localparam int REPORT_WIDTH = 16;

  // OAM mailboxes, in 32-bit words
  localparam int OAM_WORDS = 32;

endpackage
