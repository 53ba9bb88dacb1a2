// Free pages of the upstream buffer.
// Pages that were never used are handed out from a counter, and pages that come back
// form a stack threaded through their descriptors. They come back as chains, the pages of
// a dropped frame or a sent queue's share of a burst. Up to three pages wait in flops for
// the ingress, so a page is always at hand when a frame crosses a page boundary.
module onu_us_freelist (
  input  logic        clk,
  input  logic        rst,

  // Pages for the ingress
  output logic        page_valid,
  output logic [8:0]  page_id,
  input  logic        page_take,

  // Chains of released pages
  input  logic        chain_valid,
  input  logic [8:0]  chain_first,
  input  logic [8:0]  chain_last,
  input  logic [9:0]  chain_pages,
  output logic        chain_ready,

  // Descriptor port
  output logic        desc_wr_req,
  output logic [8:0]  desc_wr_page,
  output logic [31:0] desc_wr_data,
  input  logic        desc_wr_grant,
  output logic        desc_rd_req,
  output logic [8:0]  desc_rd_page,
  input  logic        desc_rd_grant,
  input  logic        desc_rsp_valid,
  input  logic [8:0]  desc_rsp_next,

  output logic        busy
);

  localparam logic [9:0] PAGES = 10'd512;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_WRITE,
    OP_POP_REQUEST,
    OP_POP_WAIT
  } op_t;

  op_t        op_q;
  logic [9:0] fresh_q;
  logic [8:0] top_q;
  logic [9:0] depth_q;
  logic [9:0] pushed_q;
  logic [8:0] cache_q [3];
  logic [1:0] cache_count_q;
  logic [8:0] write_page_q;
  logic [8:0] write_next_q;

  // Cache moves
  logic       pop_return;
  logic       chain_push;
  logic       pop_start;
  logic       fresh_insert;
  logic       insert;
  logic [8:0] insert_page;
  logic [1:0] count_after_take;

  assign pop_return = (op_q == OP_POP_WAIT) && desc_rsp_valid;
  assign count_after_take = cache_count_q - {1'b0, page_take};

  // The fill decisions count the cache as if no page were taken in this cycle, so
  // page_take only steers the cache.
  assign chain_push = chain_valid && (op_q == OP_IDLE);
  assign pop_start = (op_q == OP_IDLE) && !chain_push && (cache_count_q < 2'd2) && (depth_q != 10'd0);
  assign fresh_insert = (op_q == OP_IDLE) && !chain_push && (cache_count_q < 2'd2) && (depth_q == 10'd0)
                        && (fresh_q != PAGES);
  assign insert = pop_return || fresh_insert;
  assign insert_page = pop_return ? top_q : fresh_q[8:0];
  assign chain_ready = chain_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_q <= OP_IDLE;
      fresh_q <= '0;
      top_q <= '0;
      depth_q <= '0;
      pushed_q <= '0;
      cache_q[0] <= '0;
      cache_q[1] <= '0;
      cache_q[2] <= '0;
      cache_count_q <= '0;
      write_page_q <= '0;
      write_next_q <= '0;
    end else begin
      // Cache: take from slot 0, then append
      if (page_take) begin
        cache_q[0] <= cache_q[1];
        cache_q[1] <= cache_q[2];
      end
      if (insert)
        cache_q[count_after_take] <= insert_page;
      cache_count_q <= count_after_take + {1'b0, insert};

      if (fresh_insert)
        fresh_q <= fresh_q + 10'd1;

      // Pushed pages reach the depth a cycle later, off the page_take path. The stack
      // is then in OP_WRITE, and the depth is read again only in OP_IDLE.
      pushed_q <= '0;
      if (op_q == OP_POP_WAIT && desc_rsp_valid)
        depth_q <= depth_q - 10'd1;
      else
        depth_q <= depth_q + pushed_q;

      // Stack
      case (op_q)
        OP_IDLE: begin
          if (chain_push) begin
            write_page_q <= chain_last;
            write_next_q <= top_q;
            top_q <= chain_first;
            pushed_q <= chain_pages;
            op_q <= OP_WRITE;
          end else if (pop_start) begin
            op_q <= OP_POP_REQUEST;
          end
        end
        OP_WRITE: begin
          if (desc_wr_grant)
            op_q <= OP_IDLE;
        end
        OP_POP_REQUEST: begin
          if (desc_rd_grant)
            op_q <= OP_POP_WAIT;
        end
        default: begin
          if (desc_rsp_valid) begin
            top_q <= desc_rsp_next;
            op_q <= OP_IDLE;
          end
        end
      endcase
    end
  end

  assign page_valid = (cache_count_q != 2'd0);
  assign page_id = cache_q[0];

  assign desc_wr_req = (op_q == OP_WRITE);
  assign desc_wr_page = write_page_q;
  assign desc_wr_data = {23'd0, write_next_q};
  assign desc_rd_req = (op_q == OP_POP_REQUEST);
  assign desc_rd_page = top_q;

  assign busy = (op_q != OP_IDLE);

endmodule
