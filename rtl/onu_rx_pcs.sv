// Receive PCS: 32-to-66 gearbox, block lock and the write side of the receive crossing.
// A block is cut from a 97-bit window of the last three words and one older bit in the
// first cycle in which its last bit has arrived. Its sync header is judged in the next
// cycle, which also writes the block into the crossing when lock is held before and
// after that header, so its Gray write pointer changes at the second clk_rx edge after
// the edge that samples the word holding its last bit. A block that meets a full
// crossing is dropped, and the next block written carries the restart flag, as does the
// first block after lock or a flush.
module onu_rx_pcs
  import onu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,
  input  logic [31:0]          sd_rx_data,
  output logic                 rx_lock,
  output logic [3:0]           fifo_wptr_gray,
  input  logic [3:0]           fifo_rptr_gray,
  input  logic [2:0]           fifo_raddr,
  output logic [RXF_WIDTH-1:0] fifo_rdata
);

  localparam int LOCK_HEADERS = 24;
  localparam int WINDOW_BLOCKS = 64;
  localparam int LOSS_HEADERS = 16;

  // Input words
  logic [31:0] word0_q;
  logic [31:0] word1_q;
  logic [31:0] word2_q;
  logic        oldest_bit_q;
  logic [96:0] window;

  always_ff @(posedge clk) begin
    if (rst) begin
      word0_q <= '0;
      word1_q <= '0;
      word2_q <= '0;
      oldest_bit_q <= 1'b0;
    end else begin
      word0_q <= sd_rx_data;
      word1_q <= word0_q;
      word2_q <= word1_q;
      oldest_bit_q <= word2_q[31];
    end
  end

  assign window = {word0_q, word1_q, word2_q, oldest_bit_q};

  // Block cut
  // block_start_q is the window position of the next block's first bit. It starts at 97
  // so that the first block after reset begins with bit 0 of the first word sampled.
  logic [6:0]  block_start_q;
  logic        block_ready;
  logic        slip;
  logic [6:0]  block_start_next;
  logic [65:0] block_q;
  logic        block_valid_q;

  assign block_ready = (block_start_q < 7'd32);

  always_comb begin
    block_start_next = block_start_q - 7'd32;
    if (block_ready)
      block_start_next = block_start_next + 7'd66;
    if (slip)
      block_start_next = block_start_next + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_start_q <= 7'd97;
      block_q <= '0;
      block_valid_q <= 1'b0;
    end else begin
      block_start_q <= block_start_next;
      block_valid_q <= block_ready;
      if (block_ready)
        block_q <= 66'(window >> block_start_q[4:0]);
    end
  end

  // Block lock
  // A slip is only ever raised in the cycle after a cut, so it never meets a cut.
  logic       lock_q;
  logic [4:0] good_count_q;
  logic [5:0] window_count_q;
  logic [4:0] bad_count_q;
  logic       header_good;
  logic       lock_gained;
  logic       lock_lost;

  assign header_good = block_q[0] ^ block_q[1];
  assign lock_gained = block_valid_q && !lock_q && header_good && (good_count_q == 5'(LOCK_HEADERS - 1));
  assign lock_lost = block_valid_q && lock_q && !header_good && (bad_count_q == 5'(LOSS_HEADERS - 1));
  assign slip = block_valid_q && !header_good && (!lock_q || lock_lost);

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_q <= 1'b0;
      good_count_q <= '0;
      window_count_q <= '0;
      bad_count_q <= '0;
    end else if (block_valid_q) begin
      if (!lock_q) begin
        window_count_q <= '0;
        bad_count_q <= '0;
        if (!header_good || lock_gained)
          good_count_q <= '0;
        else
          good_count_q <= good_count_q + 5'd1;
        if (lock_gained)
          lock_q <= 1'b1;
      end else begin
        good_count_q <= '0;
        window_count_q <= window_count_q + 6'd1;
        if (lock_lost) begin
          lock_q <= 1'b0;
          window_count_q <= '0;
          bad_count_q <= '0;
        end else if (window_count_q == 6'(WINDOW_BLOCKS - 1)) begin
          bad_count_q <= '0;
        end else if (!header_good) begin
          bad_count_q <= bad_count_q + 5'd1;
        end
      end
    end
  end

  assign rx_lock = lock_q;

  // Read pointer from the core
  logic [3:0] rptr_gray_sync;

  sync_cell #(
    .WIDTH(4)
  ) u_rptr_sync (
    .clk(clk),
    .d  (fifo_rptr_gray),
    .q  (rptr_gray_sync)
  );

  // Crossing write
  // The full flag is registered from the pointers after this cycle's write. It may lag a
  // read by one cycle, which only makes it cautious. While it is low the entry at the
  // write pointer is hidden from the reader, so every cut block is stored there and the
  // lock decision only moves the pointer. This keeps the write enables on flops.
  logic [3:0]           wptr_q;
  logic [3:0]           wptr_gray_q;
  logic [3:0]           wptr_next;
  logic [3:0]           wptr_gray_next;
  logic [3:0]           rptr_gray_full;
  logic                 restart_q;
  logic                 full_q;
  logic                 write_block;
  logic                 write_entry;
  logic [RXF_WIDTH-1:0] storage [RXF_DEPTH];

  assign write_block = block_valid_q && lock_q && !lock_lost;
  assign write_entry = write_block && !full_q;
  assign wptr_next = wptr_q + 4'd1;
  assign wptr_gray_next = wptr_next ^ (wptr_next >> 1);
  assign rptr_gray_full = {~rptr_gray_sync[3:2], rptr_gray_sync[1:0]};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      wptr_q <= '0;
      wptr_gray_q <= '0;
      restart_q <= 1'b1;
      full_q <= 1'b0;
      for (int entry = 0; entry < RXF_DEPTH; entry++)
        storage[entry] <= '0;
    end else begin
      full_q <= write_entry ? (wptr_gray_next == rptr_gray_full) : (wptr_gray_q == rptr_gray_full);
      if (lock_gained || (write_block && full_q))
        restart_q <= 1'b1;
      if (block_valid_q && !full_q)
        storage[wptr_q[2:0]] <= {restart_q, block_q[1], block_q[0], block_q[65:2]};
      if (write_entry) begin
        wptr_q <= wptr_next;
        wptr_gray_q <= wptr_gray_next;
        restart_q <= 1'b0;
      end
    end
  end

  assign fifo_wptr_gray = wptr_gray_q;

  // The core registers this mux output, and the Gray protocol keeps the entry stable.
  assign fifo_rdata = storage[fifo_raddr];

endmodule
