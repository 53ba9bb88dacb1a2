// Write side of the transmit crossing: 16 entries clocked by the framer's region clock.
// The read side in the clk_tx domain reads an entry straight from the storage through
// fifo_raddr and returns its Gray read pointer, which we synchronize here. The read side
// counts the last entry of a burst as read only once the burst has left the line, so sent
// marks the cycle in which the pointer passes the last entry written.
module onu_us_txfifo
  import onu_pkg::*;
(
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 write,
  input  logic [TXF_WIDTH-1:0] write_data,
  output logic                 full,
  output logic                 empty,
  output logic [4:0]           fifo_wptr_gray,
  input  logic [4:0]           fifo_rptr_gray,
  input  logic [3:0]           fifo_raddr,
  output logic [TXF_WIDTH-1:0] fifo_rdata,
  output logic                 sent
);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  logic [TXF_WIDTH-1:0] storage_q [TXF_DEPTH];
  logic [4:0]           wptr_q;
  logic [4:0]           wptr_gray_q;
  logic [4:0]           rptr_gray_sync;
  logic [4:0]           rptr_sync;
  logic [4:0]           rptr_q;
  logic [4:0]           wptr_next;

  sync_cell #(
    .WIDTH(5)
  ) u_rptr_sync (
    .clk(clk),
    .d  (fifo_rptr_gray),
    .q  (rptr_gray_sync)
  );

  assign rptr_sync = gray_to_binary(rptr_gray_sync);
  assign wptr_next = wptr_q + 5'd1;

  // The read pointer is converted a cycle ahead, so full starts from flops. Full then
  // clears one cycle later than it could, which only delays a write.
  always_ff @(posedge clk) begin
    if (clear)
      rptr_q <= '0;
    else
      rptr_q <= rptr_sync;
  end

  assign full = (wptr_q[3:0] == rptr_q[3:0]) && (wptr_q[4] != rptr_q[4]);
  assign empty = (wptr_q == rptr_q);

  // The entry at the write pointer is loaded in every cycle in which the FIFO is not full,
  // and write only moves the pointer. That entry is not yet visible to the read side, and
  // the late write strobe then drives five flops instead of the whole storage.
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int entry = 0; entry < TXF_DEPTH; entry++)
        storage_q[entry] <= '0;
    end else if (!full) begin
      storage_q[wptr_q[3:0]] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wptr_q <= '0;
      wptr_gray_q <= '0;
    end else if (write) begin
      wptr_q <= wptr_next;
      wptr_gray_q <= wptr_next ^ (wptr_next >> 1);
    end
  end

  assign fifo_wptr_gray = wptr_gray_q;

  // End of the burst in the crossing
  // The end is kept in Gray code and compared with the synchronizer's output, so the core
  // learns of the burst's departure without the cycle of the binary conversion. A burst
  // ends long after the one before it has left, so one end is enough.
  localparam int ENTRY_LAST = TXF_WIDTH - 2;

  logic       end_wait_q;
  logic [4:0] end_gray_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      end_wait_q <= 1'b0;
      end_gray_q <= '0;
    end else begin
      if (write && write_data[ENTRY_LAST]) begin
        end_wait_q <= 1'b1;
        end_gray_q <= wptr_next ^ (wptr_next >> 1);
      end else if (sent) begin
        end_wait_q <= 1'b0;
      end
    end
  end

  assign sent = end_wait_q && (rptr_gray_sync == end_gray_q);

  always_ff @(posedge clk) begin
    if (!clear && write && write_data[ENTRY_LAST])
      assert (!end_wait_q || sent);
  end

  // Read mux for the clk_tx domain: fifo_raddr passes straight to fifo_rdata.
  assign fifo_rdata = storage_q[fifo_raddr];

endmodule
