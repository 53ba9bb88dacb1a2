// OAM receive mailbox, 32 words of flops read by the register bridge
module onu_ds_oam_mailbox
  import onu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [15:0] write_data,
  input  logic        commit,
  input  logic [7:0]  commit_length,
  input  logic        release_frame,
  input  logic [4:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        full,
  output logic [7:0]  length
);

  // Halves: write_index bit 0 selects bits 15:0 of the word
  logic [15:0] upper [OAM_WORDS];
  logic [15:0] lower [OAM_WORDS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < OAM_WORDS; entry++) begin
        upper[entry] <= '0;
        lower[entry] <= '0;
      end
    end else if (write) begin
      if (write_index[0])
        lower[write_index[5:1]] <= write_data;
      else
        upper[write_index[5:1]] <= write_data;
    end
  end

  // A commit and a release never meet on a frame: a frame is only written while the
  // mailbox is free, so the commit wins if both come in one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      length <= '0;
    end else if (commit) begin
      full <= 1'b1;
      length <= commit_length;
    end else if (release_frame) begin
      full <= 1'b0;
      length <= '0;
    end
  end

  // Combinational read for the register bridge
  assign rd_data = {upper[rd_addr], lower[rd_addr]};

endmodule
