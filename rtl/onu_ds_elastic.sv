// UNI side of the downstream MAC. Words of the frame pipeline enter a 32-word FIFO and
// leave through the uni_ds output register, one a cycle while uni_ds_ready is high, so
// with ready high every word passes in a fixed two cycles. Up to 32 words of a frame wait
// in the output register and the FIFO. A frame whose EtherType confirmed MPCP or OAM, or
// that meets a full buffer, is ended on the word in hand with last and error set, and the
// rest of that frame is dropped.
module onu_ds_elastic (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [15:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_odd,
  input  logic        word_error,
  input  logic        word_cut,
  input  logic [2:0]  word_link,
  output logic [15:0] uni_ds_data,
  output logic        uni_ds_valid,
  output logic        uni_ds_first,
  output logic        uni_ds_last,
  output logic        uni_ds_odd,
  output logic        uni_ds_error,
  output logic [2:0]  uni_ds_link,
  input  logic        uni_ds_ready,
  output logic        ev_frame_done,
  output logic        ev_cut,
  output logic        ev_overflow,
  output logic        busy
);

  localparam int DEPTH = 32;

  // Entry: {link, error, odd, last, first, data}
  localparam int ENTRY_WIDTH = 23;

  logic [ENTRY_WIDTH-1:0] storage [DEPTH];
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic [5:0]             count;

  // Admission
  // A word is written against the count of the previous cycle. When it becomes the 33rd
  // waiting word because none left in its cycle, we mark it as the cut end in the next
  // cycle. The FIFO's last entry holds that word, and uni_ds_ready reaches only a flop.
  logic dropping;
  logic drop_word;
  logic full;
  logic write;
  logic write_end;
  logic end_cut;
  logic drop_overflow;
  logic overflow;
  logic overflow_q;
  logic overflow_open_q;

  assign drop_word = (dropping || overflow_q) && !word_first;
  assign full = (count == 6'(DEPTH));
  assign drop_overflow = word_valid && !drop_word && full;
  assign end_cut = word_valid && !drop_word && !full && word_cut;
  assign write = word_valid && !drop_word && !full;
  assign write_end = end_cut;
  assign overflow = write && !write_end && (count == 6'(DEPTH - 1)) && uni_ds_valid && !uni_ds_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_q <= 1'b0;
      overflow_open_q <= 1'b0;
    end else begin
      overflow_q <= overflow;
      overflow_open_q <= overflow && !word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      dropping <= 1'b0;
    else if (word_valid && (write_end || drop_overflow))
      dropping <= !word_last;
    else if (word_valid && !drop_word)
      dropping <= 1'b0;
    else if (overflow_q)
      dropping <= overflow_open_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      for (int entry = 0; entry < DEPTH; entry++)
        storage[entry] <= '0;
    end else begin
      if (write) begin
        storage[write_pointer] <= {word_link, word_error || write_end, word_odd && !write_end, word_last || write_end, word_first, word_data};
        write_pointer <= write_pointer + 5'd1;
      end
      if (overflow_q)
        storage[write_pointer - 5'd1][19:17] <= 3'b101;
    end
  end

  // Output register
  logic load;

  assign load = (count != 6'd0) && (!uni_ds_valid || uni_ds_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      uni_ds_valid <= 1'b0;
      uni_ds_data <= '0;
      uni_ds_first <= 1'b0;
      uni_ds_last <= 1'b0;
      uni_ds_odd <= 1'b0;
      uni_ds_error <= 1'b0;
      uni_ds_link <= 3'd0;
    end else if (load) begin
      read_pointer <= read_pointer + 5'd1;
      uni_ds_valid <= 1'b1;
      {uni_ds_link, uni_ds_error, uni_ds_odd, uni_ds_last, uni_ds_first, uni_ds_data} <= storage[read_pointer];
    end else if (uni_ds_ready) begin
      uni_ds_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count + 6'(write) - 6'(load);
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_frame_done <= 1'b0;
      ev_cut <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ev_frame_done <= uni_ds_valid && uni_ds_ready && uni_ds_last && !uni_ds_error;
      ev_cut <= word_valid && word_cut;
      ev_overflow <= overflow_q || (drop_overflow && word_first);
    end
  end

  assign busy = (count != 6'd0) || uni_ds_valid || overflow_q || ev_frame_done || ev_cut || ev_overflow;

endmodule
