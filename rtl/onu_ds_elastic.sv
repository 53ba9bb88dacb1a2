// UNI side of the downstream MAC. Words of the frame pipeline enter a 32-word FIFO and
// leave through the uni_ds output register, one a cycle while uni_ds_ready is high, so
// with ready high every word passes in a fixed two cycles. A frame whose EtherType
// confirmed MPCP or OAM, or that meets a full FIFO, is ended on the word in hand with
// last and error set, and the rest of that frame is dropped.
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
  // The count of the previous cycle is used, so a word leaving in this cycle does not
  // make room yet. That keeps uni_ds_ready out of the admission logic.
  logic dropping;
  logic drop_word;
  logic full;
  logic nearly_full;
  logic write;
  logic write_end;
  logic end_cut;
  logic end_overflow;
  logic drop_overflow;

  assign drop_word = dropping && !word_first;
  assign full = (count == 6'(DEPTH));
  assign nearly_full = (count == 6'(DEPTH - 1));
  assign drop_overflow = word_valid && !drop_word && full;
  assign end_cut = word_valid && !drop_word && !full && word_cut;
  assign end_overflow = word_valid && !drop_word && !full && !word_cut && nearly_full && !word_last;
  assign write = word_valid && !drop_word && !full;
  assign write_end = end_cut || end_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
    end else if (word_valid) begin
      if (write_end || drop_overflow)
        dropping <= !word_last;
      else if (!drop_word)
        dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      for (int entry = 0; entry < DEPTH; entry++)
        storage[entry] <= '0;
    end else if (write) begin
      storage[write_pointer] <= {word_link, word_error || write_end, word_odd && !write_end, word_last || write_end, word_first, word_data};
      write_pointer <= write_pointer + 5'd1;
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
      ev_overflow <= end_overflow || (drop_overflow && word_first);
    end
  end

  assign busy = (count != 6'd0) || uni_ds_valid || ev_frame_done || ev_cut || ev_overflow;

endmodule
