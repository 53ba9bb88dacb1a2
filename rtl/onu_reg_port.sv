// Register port on clk_reg: four-phase handshake with the SoC and with the core side.
// A request is held in local flops and offered to the core as a level, and the read data,
// which the core keeps stable while it acknowledges, is taken when the acknowledge arrives.
// After a reset we wait a fixed time before taking a request, so an access that the core
// had already taken is finished first.
module onu_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        request,
  output logic        request_we,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_irq
);

  // Eight clk_reg cycles after a reset cover the longest core access, region wake included,
  // so the acknowledge of an access taken before the reset is seen before a new request.
  localparam logic [3:0] QUIET_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic [3:0]  quiet;
  logic        ack_sync;
  logic        irq_sync;

  sync_cell #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(clk),
    .d  ({core_irq, core_ack}),
    .q  ({irq_sync, ack_sync})
  );

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PORT_IDLE;
      quiet <= QUIET_CYCLES;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (quiet != 4'd0) begin
        quiet <= quiet - 4'd1;
      end
      case (state)
        PORT_IDLE: begin
          if (reg_req && !ack_sync && quiet == 4'd0) begin
            request <= 1'b1;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            state <= PORT_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Held request
  // These flops have no reset. A reset that hits while the core copies them must not
  // change them, and they are loaded before every request is raised.
  always_ff @(posedge clk) begin
    if (state == PORT_IDLE && reg_req && !ack_sync && quiet == 4'd0 && !rst) begin
      request_we <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_sync;
    end
  end

endmodule
