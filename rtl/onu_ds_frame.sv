// Frame delineation of the downstream MAC. A state machine follows start, data and
// terminate blocks and turns every block of an accepted frame into 16-bit words in a
// short queue, which hands out one word a cycle. The last word of a data block is held
// back until the next block shows whether it ends the frame, and the last word of a
// terminate block waits for the CRC-32 verdict, so every word leaves with final flags.
module onu_ds_frame
  import onu_ds_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        abort,
  input  logic        in_valid,
  input  logic        in_restart,
  input  logic [63:0] in_payload,
  input  logic        in_data,
  input  logic        in_start,
  input  logic        in_terminate,
  input  logic [2:0]  in_octets,
  input  logic        in_preamble_ok,
  input  logic [2:0]  in_link,
  input  logic        in_da_mpcp,
  input  logic        in_da_oam,
  input  logic        in_ether_mpcp,
  input  logic        in_ether_oam,
  output logic        word_valid,
  output logic [15:0] word_data,
  output logic        word_first,
  output logic        word_last,
  output logic        word_odd,
  output logic        word_error,
  output logic        word_cut,
  output logic [2:0]  word_link,
  output logic        word_mpcp,
  output logic        word_oam,
  output logic        word_confirmed,
  output logic        ev_preamble_drop,
  output logic [1:0]  ev_crc_errors,
  output logic        busy
);

  localparam int QUEUE_DEPTH = 6;

  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_PREAMBLE = 2'd1;
  localparam logic [1:0] FRAME_FIRST = 2'd2;
  localparam logic [1:0] FRAME_BODY = 2'd3;

  logic [1:0] state;
  logic [1:0] next_state;
  logic       frame_open;

  assign frame_open = (state == FRAME_FIRST) || (state == FRAME_BODY);

  // Words of the block
  logic [15:0] data_word [4];
  logic [15:0] end_word [4];
  logic [2:0]  end_words;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      data_word[index] = {in_payload[16*index +: 8], in_payload[16*index + 8 +: 8]};
      end_word[index][15:8] = in_payload[16*index + 8 +: 8];
      end_word[index][7:0] = 8'h00;
      if ((index < 3) && (2*index + 2 <= int'(in_octets)))
        end_word[index][7:0] = in_payload[16*index + 16 +: 8];
    end
  end

  assign end_words = 3'((4'(in_octets) + 4'd1) >> 1);

  // Frame state and commands
  logic       take_start;
  logic       take_first;
  logic       take_body;
  logic       take_end;
  logic       take_runt;
  logic       end_frame;
  logic       drop_start;
  logic       confirm;
  logic [1:0] block_state;

  always_comb begin
    next_state = state;
    take_start = 1'b0;
    take_first = 1'b0;
    take_body = 1'b0;
    take_end = 1'b0;
    take_runt = 1'b0;
    end_frame = 1'b0;
    drop_start = 1'b0;
    block_state = state;

    // A restart mark ends the frame in flight before its own block is looked at.
    if (abort || (in_valid && in_restart)) begin
      end_frame = frame_open;
      next_state = FRAME_IDLE;
      block_state = FRAME_IDLE;
    end

    if (in_valid && !abort) begin
      if (in_start) begin
        end_frame = end_frame || frame_open;
        take_start = in_preamble_ok;
        drop_start = !in_preamble_ok;
        next_state = in_preamble_ok ? FRAME_PREAMBLE : FRAME_IDLE;
      end else begin
        case (block_state)
          FRAME_PREAMBLE: begin
            take_first = in_data;
            take_runt = in_terminate;
            next_state = in_data ? FRAME_FIRST : FRAME_IDLE;
          end
          FRAME_FIRST, FRAME_BODY: begin
            take_body = in_data;
            take_end = in_terminate;
            end_frame = !in_data && !in_terminate;
            next_state = in_data ? FRAME_BODY : FRAME_IDLE;
          end
          default: begin
            next_state = FRAME_IDLE;
          end
        endcase
      end
    end
  end

  // Frame attributes
  // The link is kept from the start block until the first data block, because the
  // previous frame's last words can still be in the queue when the next start arrives.
  logic [2:0] start_link;
  logic [2:0] frame_link;
  logic       frame_mpcp;
  logic       frame_oam;
  logic       frame_confirmed;

  assign confirm = (state == FRAME_FIRST) && ((frame_mpcp && in_ether_mpcp) || (frame_oam && in_ether_oam));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FRAME_IDLE;
      start_link <= 3'd0;
      frame_link <= 3'd0;
      frame_mpcp <= 1'b0;
      frame_oam <= 1'b0;
      frame_confirmed <= 1'b0;
    end else begin
      state <= next_state;
      if (take_start)
        start_link <= in_link;
      if (take_first) begin
        frame_link <= start_link;
        frame_mpcp <= in_da_mpcp;
        frame_oam <= in_da_oam;
        frame_confirmed <= 1'b0;
      end
      if (take_body && confirm)
        frame_confirmed <= 1'b1;
    end
  end

  // Frame check
  logic verdict_ready;
  logic verdict_good;
  logic verdict_take;
  logic crc_busy;

  onu_ds_crc32 u_crc32 (
    .clk          (clk),
    .rst          (rst),
    .block_valid  (take_first || take_body),
    .block_first  (take_first),
    .tail_valid   (take_end),
    .tail_octets  (in_octets),
    .payload      (in_payload),
    .verdict_take (verdict_take),
    .verdict_ready(verdict_ready),
    .verdict_good (verdict_good),
    .busy         (crc_busy)
  );

  // Word queue, head in entry 0
  logic [15:0] queue_data [QUEUE_DEPTH];
  logic        queue_first [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic        queue_odd [QUEUE_DEPTH];
  logic        queue_error [QUEUE_DEPTH];
  logic        queue_hold [QUEUE_DEPTH];
  logic        queue_pend [QUEUE_DEPTH];
  logic        queue_cut [QUEUE_DEPTH];
  logic [3:0]  queue_count;

  logic [15:0] next_data [QUEUE_DEPTH];
  logic        next_first [QUEUE_DEPTH];
  logic        next_last [QUEUE_DEPTH];
  logic        next_odd [QUEUE_DEPTH];
  logic        next_error [QUEUE_DEPTH];
  logic        next_hold [QUEUE_DEPTH];
  logic        next_pend [QUEUE_DEPTH];
  logic        next_cut [QUEUE_DEPTH];
  logic [3:0]  next_count;

  logic       head_ready;
  logic [3:0] tail;
  logic [3:0] push_count;
  logic [3:0] push_base;

  assign head_ready = (queue_count != 4'd0) && !queue_hold[0] && (!queue_pend[0] || verdict_ready);
  assign verdict_take = head_ready && queue_pend[0];
  assign tail = queue_count - 4'd1;

  always_comb begin
    push_count = 4'd0;
    if (take_first || take_body)
      push_count = 4'd4;
    else if (take_end)
      push_count = 4'(end_words);
  end

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      next_data[slot] = queue_data[slot];
      next_first[slot] = queue_first[slot];
      next_last[slot] = queue_last[slot];
      next_odd[slot] = queue_odd[slot];
      next_error[slot] = queue_error[slot];
      next_hold[slot] = queue_hold[slot];
      next_pend[slot] = queue_pend[slot];
      next_cut[slot] = queue_cut[slot];
    end

    // Held word of an open frame
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if ((4'(slot) == tail) && (end_frame || take_body || take_end)) begin
        next_hold[slot] = 1'b0;
        if (end_frame) begin
          next_last[slot] = 1'b1;
          next_error[slot] = 1'b1;
        end
        if (take_end && (in_octets == 3'd0)) begin
          next_last[slot] = 1'b1;
          next_pend[slot] = 1'b1;
        end
        if (take_body && confirm)
          next_cut[slot] = 1'b1;
      end
    end

    // Head leaves
    next_count = queue_count;
    if (head_ready) begin
      for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++) begin
        next_data[slot] = next_data[slot + 1];
        next_first[slot] = next_first[slot + 1];
        next_last[slot] = next_last[slot + 1];
        next_odd[slot] = next_odd[slot + 1];
        next_error[slot] = next_error[slot + 1];
        next_hold[slot] = next_hold[slot + 1];
        next_pend[slot] = next_pend[slot + 1];
        next_cut[slot] = next_cut[slot + 1];
      end
      next_count = queue_count - 4'd1;
    end

    // New words
    push_base = next_count;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      for (int index = 0; index < 4; index++) begin
        if ((4'(index) < push_count) && (4'(slot) == push_base + 4'(index))) begin
          next_data[slot] = take_end ? end_word[index] : data_word[index];
          next_first[slot] = take_first && (index == 0);
          next_last[slot] = take_end && (4'(index) == push_count - 4'd1);
          next_odd[slot] = take_end && (4'(index) == push_count - 4'd1) && in_octets[0];
          next_error[slot] = 1'b0;
          next_hold[slot] = !take_end && (index == 3);
          next_pend[slot] = take_end && (4'(index) == push_count - 4'd1);
          next_cut[slot] = 1'b0;
        end
      end
    end
    next_count = next_count + push_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 4'd0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queue_data[slot] <= '0;
        queue_first[slot] <= 1'b0;
        queue_last[slot] <= 1'b0;
        queue_odd[slot] <= 1'b0;
        queue_error[slot] <= 1'b0;
        queue_hold[slot] <= 1'b0;
        queue_pend[slot] <= 1'b0;
        queue_cut[slot] <= 1'b0;
      end
    end else begin
      queue_count <= next_count;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queue_data[slot] <= next_data[slot];
        queue_first[slot] <= next_first[slot];
        queue_last[slot] <= next_last[slot];
        queue_odd[slot] <= next_odd[slot];
        queue_error[slot] <= next_error[slot];
        queue_hold[slot] <= next_hold[slot];
        queue_pend[slot] <= next_pend[slot];
        queue_cut[slot] <= next_cut[slot];
      end
    end
  end

  // Word out
  assign word_valid = head_ready;
  assign word_data = queue_data[0];
  assign word_first = queue_first[0];
  assign word_last = queue_last[0];
  assign word_odd = queue_odd[0];
  assign word_error = queue_error[0] || (queue_pend[0] && !verdict_good);
  assign word_cut = queue_cut[0];
  assign word_link = frame_link;
  assign word_mpcp = frame_mpcp;
  assign word_oam = frame_oam;
  assign word_confirmed = frame_confirmed;

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_preamble_drop <= 1'b0;
      ev_crc_errors <= 2'd0;
    end else begin
      ev_preamble_drop <= drop_start;
      ev_crc_errors <= 2'(take_runt) + 2'(verdict_take && !verdict_good);
    end
  end

  assign busy = (state != FRAME_IDLE) || (queue_count != 4'd0) || crc_busy || ev_preamble_drop || (ev_crc_errors != 2'd0);

  // Queue schedule checks
  // Blocks reach this stage at least four cycles apart, so a frame's first words
  // always find the queue empty and the queue never holds more than five words.
  always @(posedge clk) begin
    if (!rst && take_first)
      assert (queue_count == 4'd0);
    if (!rst && (end_frame || take_body || take_end))
      assert (queue_count != 4'd0);
    if (!rst)
      assert (next_count <= 4'(QUEUE_DEPTH));
  end

endmodule
