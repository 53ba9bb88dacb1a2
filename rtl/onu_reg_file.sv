// Register map of the block in the ungated core domain.
// Writes arrive as one-cycle strobes from the access sequencer, and the strobes to other
// units leave one cycle later from flops. Reads go through two registered steps: a
// selection inside each group of registers, then the choice of group. Region registers
// are read from the regions' own flops, which hold their values while gated.
module onu_reg_file
  import onu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,
  output logic        irq,
  input  logic        rx_lock_core,
  input  logic        fec_aligned,
  input  logic        registered,
  input  logic [15:0] assigned_llid,
  input  logic [31:0] local_time,
  input  logic [LLID_ENTRIES*LLID_ENTRY_WIDTH-1:0] llid_table,
  output logic        cfg_fec_enable,
  output logic        cfg_us_1g,
  output logic [47:0] cfg_mac_base,
  output logic [15:0] cfg_drift_threshold,
  output logic [15:0] cfg_time_offset,
  output logic [15:0] cfg_sync_blocks,
  output logic [15:0] cfg_reg_timeout,
  output logic        cfg_discovery_enable,
  output logic        cfg_deregister,
  output logic [1:0]  cfg_report_sets,
  output logic [QUEUES*3*REPORT_WIDTH-1:0] cfg_report_thresholds,
  output logic        llid_wr_en,
  output logic [2:0]  llid_wr_index,
  output logic [LLID_ENTRY_WIDTH-1:0] llid_wr_data,
  output logic [4:0]  oam_rx_rd_addr,
  input  logic [31:0] oam_rx_rd_data,
  input  logic        oam_rx_full,
  input  logic [7:0]  oam_rx_length,
  output logic        oam_rx_release,
  output logic        oam_tx_wr_en,
  output logic [4:0]  oam_tx_wr_addr,
  output logic [31:0] oam_tx_wr_data,
  output logic        oam_tx_send,
  output logic [7:0]  oam_tx_length,
  input  logic        oam_tx_busy,
  input  logic [8*32-1:0] ds_counters,
  input  logic [2*32-1:0] fec_counters,
  input  logic [6*32-1:0] mpcp_counters,
  input  logic [4*32-1:0] us_counters,
  input  logic        ev_lock_lost,
  input  logic        ev_fec_uncorrectable,
  input  logic        ev_oam_rx,
  input  logic        ev_drift,
  input  logic        ev_registered,
  input  logic        ev_deregistered,
  input  logic        ev_grant_dropped,
  input  logic        ev_grant_late,
  input  logic        ev_oam_tx_done
);

  localparam logic [31:0] BLOCK_ID = 32'h464F_4E55;
  localparam int IRQ_BITS = 9;
  localparam int THRESHOLDS = QUEUES * 3;

  // Address decode
  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_mac_low;
  logic write_mac_high;
  logic write_drift;
  logic write_offset;
  logic write_sync;
  logic write_timeout;
  logic write_report;
  logic write_llid;
  logic write_threshold;
  logic write_oam_release;
  logic write_oam_ctrl;
  logic write_oam_data;

  assign write_ctrl = access_write & (access_addr == 12'h001);
  assign write_irq_status = access_write & (access_addr == 12'h002);
  assign write_irq_enable = access_write & (access_addr == 12'h003);
  assign write_mac_low = access_write & (access_addr == 12'h008);
  assign write_mac_high = access_write & (access_addr == 12'h009);
  assign write_drift = access_write & (access_addr == 12'h00A);
  assign write_offset = access_write & (access_addr == 12'h00B);
  assign write_sync = access_write & (access_addr == 12'h00C);
  assign write_timeout = access_write & (access_addr == 12'h00D);
  assign write_report = access_write & (access_addr == 12'h00E);
  assign write_llid = access_write & (access_addr[11:3] == 9'h002);
  assign write_threshold = access_write & (access_addr[11:5] == 7'h01) & (access_addr[1:0] != 2'd3);
  assign write_oam_release = access_write & (access_addr == 12'h081);
  assign write_oam_ctrl = access_write & (access_addr == 12'h0C0);
  assign write_oam_data = access_write & (access_addr[11:5] == 7'h07);

  // Configuration
  logic [THRESHOLDS-1:0][REPORT_WIDTH-1:0] thresholds;
  logic [4:0] threshold_index;

  assign threshold_index = 5'(access_addr[4:2] * 2'd3 + access_addr[1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_fec_enable <= 1'b0;
      cfg_us_1g <= 1'b0;
      cfg_discovery_enable <= 1'b0;
      cfg_mac_base <= '0;
      cfg_drift_threshold <= 16'd8;
      cfg_time_offset <= '0;
      cfg_sync_blocks <= 16'd64;
      cfg_reg_timeout <= 16'd3052;
      cfg_report_sets <= '0;
      thresholds <= '0;
      oam_tx_length <= '0;
    end else begin
      if (write_ctrl) begin
        cfg_fec_enable <= access_wdata[0];
        cfg_us_1g <= access_wdata[1];
        cfg_discovery_enable <= access_wdata[2];
      end
      if (write_mac_low) begin
        cfg_mac_base[31:0] <= access_wdata;
      end
      if (write_mac_high) begin
        cfg_mac_base[47:32] <= access_wdata[15:0];
      end
      if (write_drift) begin
        cfg_drift_threshold <= access_wdata[15:0];
      end
      if (write_offset) begin
        cfg_time_offset <= access_wdata[15:0];
      end
      if (write_sync) begin
        cfg_sync_blocks <= access_wdata[15:0];
      end
      if (write_timeout) begin
        cfg_reg_timeout <= access_wdata[15:0];
      end
      if (write_report) begin
        cfg_report_sets <= access_wdata[1:0];
      end
      if (write_threshold) begin
        thresholds[threshold_index] <= access_wdata[REPORT_WIDTH-1:0];
      end
      if (write_oam_ctrl && !(access_wdata[31] && oam_tx_busy)) begin
        oam_tx_length <= access_wdata[7:0];
      end
    end
  end

  assign cfg_report_thresholds = thresholds;

  // Strobes to other units
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_deregister <= 1'b0;
      llid_wr_en <= 1'b0;
      llid_wr_index <= '0;
      llid_wr_data <= '0;
      oam_rx_release <= 1'b0;
      oam_tx_wr_en <= 1'b0;
      oam_tx_wr_addr <= '0;
      oam_tx_wr_data <= '0;
      oam_tx_send <= 1'b0;
    end else begin
      cfg_deregister <= write_ctrl & access_wdata[3];
      llid_wr_en <= write_llid;
      oam_rx_release <= write_oam_release;
      oam_tx_wr_en <= write_oam_data;
      oam_tx_send <= write_oam_ctrl & access_wdata[31] & !oam_tx_busy;
      if (write_llid) begin
        llid_wr_index <= access_addr[2:0];
        llid_wr_data <= access_wdata[LLID_ENTRY_WIDTH-1:0];
      end
      if (write_oam_data) begin
        oam_tx_wr_addr <= access_addr[4:0];
        oam_tx_wr_data <= access_wdata;
      end
    end
  end

  // Interrupt status
  // Events are taken on their rising edge, so a pulse that a stopped region leaves high
  // sets its bit only once.
  logic [IRQ_BITS-1:0] events;
  logic [IRQ_BITS-1:0] events_last;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;

  assign events = {ev_oam_tx_done, ev_grant_late, ev_grant_dropped, ev_deregistered,
                   ev_registered, ev_drift, ev_oam_rx, ev_fec_uncorrectable, ev_lock_lost};

  always_ff @(posedge clk) begin
    if (rst) begin
      events_last <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      events_last <= events;
      if (write_irq_status) begin
        irq_status <= (irq_status & ~access_wdata[IRQ_BITS-1:0]) | (events & ~events_last);
      end else begin
        irq_status <= irq_status | (events & ~events_last);
      end
      if (write_irq_enable) begin
        irq_enable <= access_wdata[IRQ_BITS-1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Read, first step: selection inside each group
  logic [31:0] read_control;
  logic [31:0] read_table;
  logic [31:0] read_counter;
  logic [31:0] read_oam;
  logic [1:0]  read_group;
  logic [4:0]  counter_index;
  logic [19:0][31:0] counters;

  assign oam_rx_rd_addr = access_addr[4:0];
  assign counters = {us_counters, mpcp_counters, fec_counters, ds_counters};
  assign counter_index = access_addr[4:0];

  // Thresholds are read by set inside every queue first, then by queue, so the read
  // address needs no multiply. Set 3 reads as zero.
  logic [QUEUES-1:0][REPORT_WIDTH-1:0] threshold_row;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      case (access_addr[1:0])
        2'd0: threshold_row[queue] = thresholds[3 * queue];
        2'd1: threshold_row[queue] = thresholds[3 * queue + 1];
        2'd2: threshold_row[queue] = thresholds[3 * queue + 2];
        default: threshold_row[queue] = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_control <= '0;
      read_table <= '0;
      read_counter <= '0;
      read_oam <= '0;
      read_group <= 2'd0;
    end else begin
      read_control <= '0;
      case (access_addr[4:0])
        5'h00: read_control <= BLOCK_ID;
        5'h01: read_control <= {29'd0, cfg_discovery_enable, cfg_us_1g, cfg_fec_enable};
        5'h02: read_control <= {{(32 - IRQ_BITS){1'b0}}, irq_status};
        5'h03: read_control <= {{(32 - IRQ_BITS){1'b0}}, irq_enable};
        5'h04: read_control <= {assigned_llid, 11'd0, oam_tx_busy, oam_rx_full, registered, fec_aligned, rx_lock_core};
        5'h05: read_control <= local_time;
        5'h08: read_control <= cfg_mac_base[31:0];
        5'h09: read_control <= {16'd0, cfg_mac_base[47:32]};
        5'h0A: read_control <= {16'd0, cfg_drift_threshold};
        5'h0B: read_control <= {16'd0, cfg_time_offset};
        5'h0C: read_control <= {16'd0, cfg_sync_blocks};
        5'h0D: read_control <= {16'd0, cfg_reg_timeout};
        5'h0E: read_control <= {30'd0, cfg_report_sets};
        5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15, 5'h16, 5'h17: begin
          read_control <= {{(32 - LLID_ENTRY_WIDTH){1'b0}}, llid_table[access_addr[2:0] * LLID_ENTRY_WIDTH +: LLID_ENTRY_WIDTH]};
        end
        default: begin
        end
      endcase

      read_table <= {{(32 - REPORT_WIDTH){1'b0}}, threshold_row[access_addr[4:2]]};

      read_counter <= '0;
      if (counter_index < 5'd20) begin
        read_counter <= counters[counter_index];
      end

      read_oam <= '0;
      if (access_addr[7:5] == 3'd5) begin
        read_oam <= oam_rx_rd_data;
      end else if (access_addr[7:0] == 8'h80) begin
        read_oam <= {16'd0, oam_rx_length, 7'd0, oam_rx_full};
      end else if (access_addr[7:0] == 8'hC0) begin
        read_oam <= {oam_tx_busy, 23'd0, oam_tx_length};
      end

      read_group <= 2'd0;
      if (access_addr[11:8] == 4'h0) begin
        case (access_addr[7:5])
          3'd0: read_group <= 2'd1;
          3'd1: read_group <= 2'd2;
          3'd2: read_group <= 2'd3;
          default: read_group <= 2'd0;
        endcase
      end
    end
  end

  // Read, second step: choice of group
  // Group 0 stands for the OAM registers and for every unused address.
  logic read_oam_space;

  assign read_oam_space = access_addr[11:8] == 4'h0 && access_addr[7] == 1'b1;

  always_comb begin
    case (read_group)
      2'd1: read_data = read_control;
      2'd2: read_data = read_table;
      2'd3: read_data = read_counter;
      default: read_data = read_oam_space ? read_oam : 32'd0;
    endcase
  end

endmodule
