// Register bridge: the clk_reg port, the handshake into clk_core and the register map.
module onu_reg_bridge
  import onu_pkg::*;
(
  input  logic        clk_reg,
  input  logic        clk_core,
  input  logic        reg_rst,
  input  logic        core_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic [3:0]  region_clock_on,
  output logic [3:0]  reg_wake,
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

  // Register clock side
  logic        request;
  logic        request_we;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_irq;

  onu_reg_port u_port (
    .clk          (clk_reg),
    .rst          (reg_rst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .request      (request),
    .request_we   (request_we),
    .request_addr (request_addr),
    .request_wdata(request_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_irq     (core_irq)
  );

  // Core clock side
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  onu_reg_access u_access (
    .clk            (clk_core),
    .rst            (core_rst),
    .request        (request),
    .request_we     (request_we),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .region_clock_on(region_clock_on),
    .reg_wake       (reg_wake),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

  onu_reg_file u_file (
    .clk                  (clk_core),
    .rst                  (core_rst),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .read_data            (read_data),
    .irq                  (core_irq),
    .rx_lock_core         (rx_lock_core),
    .fec_aligned          (fec_aligned),
    .registered           (registered),
    .assigned_llid        (assigned_llid),
    .local_time           (local_time),
    .llid_table           (llid_table),
    .cfg_fec_enable       (cfg_fec_enable),
    .cfg_us_1g            (cfg_us_1g),
    .cfg_mac_base         (cfg_mac_base),
    .cfg_drift_threshold  (cfg_drift_threshold),
    .cfg_time_offset      (cfg_time_offset),
    .cfg_sync_blocks      (cfg_sync_blocks),
    .cfg_reg_timeout      (cfg_reg_timeout),
    .cfg_discovery_enable (cfg_discovery_enable),
    .cfg_deregister       (cfg_deregister),
    .cfg_report_sets      (cfg_report_sets),
    .cfg_report_thresholds(cfg_report_thresholds),
    .llid_wr_en           (llid_wr_en),
    .llid_wr_index        (llid_wr_index),
    .llid_wr_data         (llid_wr_data),
    .oam_rx_rd_addr       (oam_rx_rd_addr),
    .oam_rx_rd_data       (oam_rx_rd_data),
    .oam_rx_full          (oam_rx_full),
    .oam_rx_length        (oam_rx_length),
    .oam_rx_release       (oam_rx_release),
    .oam_tx_wr_en         (oam_tx_wr_en),
    .oam_tx_wr_addr       (oam_tx_wr_addr),
    .oam_tx_wr_data       (oam_tx_wr_data),
    .oam_tx_send          (oam_tx_send),
    .oam_tx_length        (oam_tx_length),
    .oam_tx_busy          (oam_tx_busy),
    .ds_counters          (ds_counters),
    .fec_counters         (fec_counters),
    .mpcp_counters        (mpcp_counters),
    .us_counters          (us_counters),
    .ev_lock_lost         (ev_lock_lost),
    .ev_fec_uncorrectable (ev_fec_uncorrectable),
    .ev_oam_rx            (ev_oam_rx),
    .ev_drift             (ev_drift),
    .ev_registered        (ev_registered),
    .ev_deregistered      (ev_deregistered),
    .ev_grant_dropped     (ev_grant_dropped),
    .ev_grant_late        (ev_grant_late),
    .ev_oam_tx_done       (ev_oam_tx_done)
  );

endmodule
