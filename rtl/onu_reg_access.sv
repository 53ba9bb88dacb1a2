// Core side of the register handshake.
// The request level from clk_reg is synchronized, the held request is copied, and the
// access is performed once. A write into a gated region (the OAM receive release and the
// OAM transmit registers) first raises reg_wake for that region and waits for its clock;
// reg_wake then stays up for 8 cycles after the strobe so the region can finish.
module onu_reg_access (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic        request_we,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  input  logic [3:0]  region_clock_on,
  output logic [3:0]  reg_wake,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  localparam logic [3:0] WAKE_HOLD = 4'd8;
  localparam logic [1:0] REGION_DSMAC = 2'd2;
  localparam logic [1:0] REGION_USFR = 2'd3;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_SETUP,
    ACCESS_WAKE,
    ACCESS_DO,
    ACCESS_ACK
  } access_state_t;

  access_state_t state;
  logic          request_sync;
  logic          access_we;

  sync_cell #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // Target region of a write
  logic       gated_target;
  logic [1:0] target_region;

  always_comb begin
    gated_target = 1'b0;
    target_region = REGION_DSMAC;
    if (access_we) begin
      if (access_addr == 12'h081) begin
        gated_target = 1'b1;
        target_region = REGION_DSMAC;
      end else if (access_addr == 12'h0C0 || access_addr[11:5] == 7'h07) begin
        gated_target = 1'b1;
        target_region = REGION_USFR;
      end
    end
  end

  // Access sequence
  logic       wake_on;
  logic [1:0] wake_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ACCESS_IDLE;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_write <= 1'b0;
      core_ack <= 1'b0;
      core_rdata <= '0;
      wake_on <= 1'b0;
      wake_region <= REGION_DSMAC;
    end else begin
      access_write <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (request_sync) begin
            access_we <= request_we;
            access_addr <= request_addr;
            access_wdata <= request_wdata;
            state <= ACCESS_SETUP;
          end
        end
        ACCESS_SETUP: begin
          if (gated_target) begin
            wake_on <= 1'b1;
            wake_region <= target_region;
            state <= ACCESS_WAKE;
          end else begin
            access_write <= access_we;
            state <= ACCESS_DO;
          end
        end
        ACCESS_WAKE: begin
          if (region_clock_on[wake_region]) begin
            access_write <= 1'b1;
            state <= ACCESS_DO;
          end
        end
        ACCESS_DO: begin
          wake_on <= 1'b0;
          core_rdata <= access_we ? 32'd0 : read_data;
          core_ack <= 1'b1;
          state <= ACCESS_ACK;
        end
        default: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Region wake
  logic [3:0][3:0] wake_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_hold <= '0;
    end else begin
      for (int region = 0; region < 4; region++) begin
        if (access_write && wake_on && int'(wake_region) == region) begin
          wake_hold[region] <= WAKE_HOLD;
        end else if (wake_hold[region] != 4'd0) begin
          wake_hold[region] <= wake_hold[region] - 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int region = 0; region < 4; region++) begin
      reg_wake[region] = (wake_on && int'(wake_region) == region) || wake_hold[region] != 4'd0;
    end
  end

endmodule
