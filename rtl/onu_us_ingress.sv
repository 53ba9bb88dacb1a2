// UNI ingress of the queue manager: packs words into bank words and stages the writes.
// A frame takes a free page at every 64-octet boundary, links the pages through their
// descriptors and is committed to its queue only after its last bank word and its
// descriptors are written. A frame that finds no free page, or runs past 2000 octets,
// is still accepted to its end, and its pages then go back to the free list.
module onu_us_ingress (
  input  logic        clk,
  input  logic        rst,

  // Accepted UNI word
  input  logic        word_valid,
  input  logic [15:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_odd,
  input  logic [2:0]  word_queue,

  // Free pages
  input  logic        page_valid,
  input  logic [8:0]  page_id,
  output logic        page_take,

  // Staged bank writes
  output logic        stage_valid,
  output logic [3:0]  stage_bank,
  output logic [7:0]  stage_addr,
  output logic [63:0] stage_data,
  input  logic        stage_pop,
  output logic [3:0]  stage_count,

  // Descriptor writes
  output logic        desc_req,
  output logic [8:0]  desc_page,
  output logic [31:0] desc_data,
  input  logic        desc_grant,

  // Frame commit
  output logic        commit_valid,
  output logic [2:0]  commit_queue,
  output logic [8:0]  commit_first,
  output logic [8:0]  commit_second,
  output logic [8:0]  commit_last,
  output logic [10:0] commit_length,
  input  logic        commit_ready,

  // Pages of a dropped frame
  output logic        chain_valid,
  output logic [8:0]  chain_first,
  output logic [8:0]  chain_last,
  output logic [5:0]  chain_pages,
  input  logic        chain_ready,

  output logic        drop_event,
  output logic        busy
);

  localparam int STAGE_DEPTH = 8;
  localparam int MAX_OCTETS = 2000;

  // Input register
  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic        in_first_q;
  logic        in_last_q;
  logic        in_odd_q;
  logic [2:0]  in_queue_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
      in_first_q <= 1'b0;
      in_last_q <= 1'b0;
      in_odd_q <= 1'b0;
      in_queue_q <= '0;
    end else begin
      in_valid_q <= word_valid;
      if (word_valid) begin
        in_data_q <= word_data;
        in_first_q <= word_first;
        in_last_q <= word_last;
        in_odd_q <= word_odd;
        in_queue_q <= word_queue;
      end
    end
  end

  // Frame state
  logic        dropping_q;
  logic [2:0]  queue_q;
  logic [11:0] octets_q;
  logic        octets_long_q;
  logic        octets_page_q;
  logic [8:0]  page_cur_q;
  logic [8:0]  page_first_q;
  logic [8:0]  page_second_q;
  logic [5:0]  pages_q;
  logic [63:0] pack_q;

  // Word decode
  logic [11:0] offset;
  logic        page_start;
  logic        dropped_before;
  logic        too_long;
  logic        page_needed;
  logic        dropping_now;
  logic [8:0]  page_now;
  logic [8:0]  first_now;
  logic [8:0]  second_now;
  logic [5:0]  pages_now;
  logic [2:0]  queue_now;
  logic [2:0]  octet_pos;
  logic [63:0] pack_next;
  logic [11:0] octets_next;
  logic        bank_word_done;
  logic        stage_push;
  logic        link_push;
  logic        head_push;
  logic        commit_push;
  logic        chain_push;

  assign offset = in_first_q ? 12'd0 : octets_q;
  assign page_start = in_first_q || octets_page_q;
  assign dropped_before = !in_first_q && dropping_q;
  // The page and length tests are registered with the octet count, so page_take starts
  // from flops.
  assign too_long = !in_first_q && octets_long_q;
  assign page_needed = in_valid_q && page_start && !dropped_before && !too_long;
  assign page_take = page_needed && page_valid;
  assign dropping_now = dropped_before || too_long || (page_needed && !page_valid);
  assign page_now = page_take ? page_id : page_cur_q;
  assign first_now = (in_first_q && page_take) ? page_id : page_first_q;
  assign second_now = in_first_q ? 9'd0 : ((page_take && (offset[11:6] == 6'd1)) ? page_id : page_second_q);
  assign pages_now = in_first_q ? {5'd0, page_take} : (pages_q + {5'd0, page_take});
  assign queue_now = in_first_q ? in_queue_q : queue_q;
  assign octet_pos = offset[2:0];
  assign octets_next = offset + ((in_last_q && in_odd_q) ? 12'd1 : 12'd2);

  // Octet k of a bank word is bits 8k+7:8k, and the first octet of a UNI word is bits 15:8.
  // Lanes are picked by compare, not by a part-select at a variable offset, because Yosys
  // writes such a select back with a negative offset that Verilator does not honour.
  always_comb begin
    pack_next = (octet_pos == 3'd0) ? 64'd0 : pack_q;
    for (int octet = 0; octet < 8; octet++) begin
      if (octet_pos == 3'(octet))
        pack_next[8 * octet +: 8] = in_data_q[15:8];
      if ((octet != 0) && (octet_pos == 3'(octet - 1)))
        pack_next[8 * octet +: 8] = (in_last_q && in_odd_q) ? 8'd0 : in_data_q[7:0];
    end
  end

  assign bank_word_done = (octet_pos == 3'd6) || in_last_q;
  assign stage_push = in_valid_q && bank_word_done && !dropping_now;
  assign link_push = page_take && !in_first_q;
  assign head_push = in_valid_q && in_last_q && !dropping_now;
  assign commit_push = head_push;
  assign chain_push = in_valid_q && in_last_q && dropping_now && (pages_now != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping_q <= 1'b0;
      queue_q <= '0;
      octets_q <= '0;
      octets_long_q <= 1'b0;
      octets_page_q <= 1'b1;
      page_cur_q <= '0;
      page_first_q <= '0;
      page_second_q <= '0;
      pages_q <= '0;
      pack_q <= '0;
    end else if (in_valid_q) begin
      dropping_q <= dropping_now;
      queue_q <= queue_now;
      octets_q <= octets_next;
      octets_long_q <= (octets_next >= 12'(MAX_OCTETS));
      octets_page_q <= (octets_next[5:0] == 6'd0);
      page_cur_q <= page_now;
      page_first_q <= first_now;
      page_second_q <= second_now;
      pages_q <= pages_now;
      pack_q <= pack_next;
    end
  end

  assign drop_event = in_valid_q && in_last_q && dropping_now;

  // Staging buffer
  // Burst reads own a bank in any cycle they need it, so a write waits here for a
  // cycle in which its bank is free.
  logic [76:0] stage_mem [STAGE_DEPTH];
  logic [2:0]  stage_rd_q;
  logic [2:0]  stage_wr_q;
  logic [3:0]  stage_count_q;
  logic [76:0] stage_head;

  assign stage_head = stage_mem[stage_rd_q];

  // Both counts are formed ahead of the bank arbiter's pop, which only selects one.
  logic [3:0] stage_count_more;
  logic [3:0] stage_count_less;

  assign stage_count_more = stage_count_q + {3'd0, stage_push};
  assign stage_count_less = stage_count_more - 4'd1;

  // Bank of the head entry, kept in its own flops
  // The arbiter compares the head's bank before it pops, so the bank comes from a flop
  // and not through the entry select. Both possible heads of the next cycle are formed,
  // each with the entry being written, and the pop picks one.
  logic [3:0] stage_head_bank_q;
  logic [2:0] stage_rd_after;
  logic [3:0] stage_bank_stay;
  logic [3:0] stage_bank_move;

  assign stage_rd_after = stage_rd_q + 3'd1;
  assign stage_bank_stay = (stage_push && (stage_wr_q == stage_rd_q)) ? page_now[3:0] : stage_mem[stage_rd_q][75:72];
  assign stage_bank_move = (stage_push && (stage_wr_q == stage_rd_after)) ? page_now[3:0] : stage_mem[stage_rd_after][75:72];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < STAGE_DEPTH; entry++)
        stage_mem[entry] <= '0;
      stage_rd_q <= '0;
      stage_wr_q <= '0;
      stage_count_q <= '0;
      stage_head_bank_q <= '0;
    end else begin
      if (stage_push) begin
        stage_mem[stage_wr_q] <= {in_last_q, page_now[3:0], page_now[8:4], offset[5:3], pack_next};
        stage_wr_q <= stage_wr_q + 3'd1;
      end
      if (stage_pop)
        stage_rd_q <= stage_rd_q + 3'd1;
      stage_count_q <= stage_pop ? stage_count_less : stage_count_more;
      stage_head_bank_q <= stage_pop ? stage_bank_move : stage_bank_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (stage_head_bank_q == stage_head[75:72]);
  end

  assign stage_valid = (stage_count_q != 4'd0);
  assign stage_bank = stage_head_bank_q;
  assign stage_addr = stage_head[71:64];
  assign stage_data = stage_head[63:0];
  assign stage_count = stage_count_q;

  // Descriptor write queue
  // A last word that opens a new page pushes both the page link and the first page.
  logic [40:0] desc_mem [4];
  logic [1:0]  desc_rd_q;
  logic [1:0]  desc_wr_q;
  logic [2:0]  desc_count_q;
  logic [40:0] link_entry;
  logic [40:0] head_entry;
  logic [10:0] frame_length;

  assign frame_length = octets_next[10:0];
  assign link_entry = {page_cur_q, queue_now, 9'd0, 11'd0, page_id};
  assign head_entry = {first_now, queue_now, 9'd0, frame_length, second_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < 4; entry++)
        desc_mem[entry] <= '0;
      desc_rd_q <= '0;
      desc_wr_q <= '0;
      desc_count_q <= '0;
    end else begin
      if (link_push && head_push) begin
        desc_mem[desc_wr_q] <= link_entry;
        desc_mem[desc_wr_q + 2'd1] <= head_entry;
      end else if (link_push) begin
        desc_mem[desc_wr_q] <= link_entry;
      end else if (head_push) begin
        desc_mem[desc_wr_q] <= head_entry;
      end
      desc_wr_q <= desc_wr_q + {1'b0, link_push} + {1'b0, head_push};
      if (desc_grant)
        desc_rd_q <= desc_rd_q + 2'd1;
      desc_count_q <= desc_count_q + {2'd0, link_push} + {2'd0, head_push} - {2'd0, desc_grant};
    end
  end

  assign desc_req = (desc_count_q != 3'd0);
  assign desc_page = desc_mem[desc_rd_q][40:32];
  assign desc_data = desc_mem[desc_rd_q][31:0];

  // Commit records
  // A record is released when the staged word that ends its frame reaches the bank,
  // and it commits once the descriptor writes in front of it are done too.
  logic [41:0] commit_mem [2];
  logic        commit_rd_q;
  logic        commit_wr_q;
  logic [1:0]  commit_count_q;
  logic [1:0]  commit_written_q;
  logic        commit_done;
  logic        tag_retired;

  assign tag_retired = stage_pop && stage_head[76];
  assign commit_done = commit_valid && commit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_mem[0] <= '0;
      commit_mem[1] <= '0;
      commit_rd_q <= 1'b0;
      commit_wr_q <= 1'b0;
      commit_count_q <= '0;
      commit_written_q <= '0;
    end else begin
      if (commit_push) begin
        commit_mem[commit_wr_q] <= {page_now, queue_now, first_now, second_now, octets_next};
        commit_wr_q <= !commit_wr_q;
      end
      if (commit_done)
        commit_rd_q <= !commit_rd_q;
      commit_count_q <= commit_count_q + {1'b0, commit_push} - {1'b0, commit_done};
      commit_written_q <= commit_written_q + {1'b0, tag_retired} - {1'b0, commit_done};
    end
  end

  assign commit_valid = (commit_written_q != 2'd0) && (desc_count_q == 3'd0);
  assign commit_queue = commit_mem[commit_rd_q][32:30];
  assign commit_first = commit_mem[commit_rd_q][29:21];
  assign commit_second = commit_mem[commit_rd_q][20:12];
  assign commit_length = commit_mem[commit_rd_q][10:0];
  assign commit_last = commit_mem[commit_rd_q][41:33];

  // Dropped frame chain
  logic       chain_valid_q;
  logic [8:0] chain_first_q;
  logic [8:0] chain_last_q;
  logic [5:0] chain_pages_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid_q <= 1'b0;
      chain_first_q <= '0;
      chain_last_q <= '0;
      chain_pages_q <= '0;
    end else begin
      if (chain_push) begin
        chain_valid_q <= 1'b1;
        chain_first_q <= first_now;
        chain_last_q <= page_cur_q;
        chain_pages_q <= pages_now;
      end else if (chain_ready) begin
        chain_valid_q <= 1'b0;
      end
    end
  end

  assign chain_valid = chain_valid_q;
  assign chain_first = chain_first_q;
  assign chain_last = chain_last_q;
  assign chain_pages = chain_pages_q;

  assign busy = in_valid_q || (stage_count_q != 4'd0) || (desc_count_q != 3'd0)
                || (commit_count_q != 2'd0) || chain_valid_q;

endmodule
