// Fossano-ONU top: units, regional clocks and crossings
module fossano_onu
  import onu_pkg::*;
#(
  parameter int FEC_SYMBOLS = 2
) (
  // North: clocks, resets, register port, test
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // East: SerDes
  input  logic        clk_rx,
  input  logic        clk_tx,
  input  logic        rst_rx_n,
  input  logic        rst_tx_n,
  input  logic [31:0] sd_rx_data,
  output logic [31:0] sd_tx_data,
  output logic        sd_tx_burst_en,

  // West: UNI downstream
  output logic [15:0] uni_ds_data,
  output logic        uni_ds_valid,
  output logic        uni_ds_first,
  output logic        uni_ds_last,
  output logic        uni_ds_odd,
  output logic        uni_ds_error,
  output logic [2:0]  uni_ds_link,
  input  logic        uni_ds_ready,

  // West: UNI upstream
  input  logic [15:0] uni_us_data,
  input  logic        uni_us_valid,
  input  logic        uni_us_first,
  input  logic        uni_us_last,
  input  logic        uni_us_odd,
  input  logic [2:0]  uni_us_queue,
  output logic        uni_us_ready
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Regional clocks and resets
  logic gclk_fec;
  logic gclk_bqm;
  logic gclk_dsmac;
  logic gclk_usfr;
  logic [3:0] region_clock_on;
  logic core_rst;
  logic rx_rst;
  logic tx_rst;
  logic reg_rst;
  logic rxc_rst_rx;
  logic rxc_rst_core;
  logic txc_rst_core;
  logic txc_rst_tx;
  logic regc_rst_reg;
  logic regc_rst_core;
  logic rx_lock;
  logic rx_lock_core;

  // Wake requests
  logic fec_busy;
  logic dsmac_busy;
  logic bqm_busy;
  logic usfr_busy;
  logic grant_soon;
  logic mpcp_tx_pending;
  logic [3:0] reg_wake;

  // Configuration
  logic        cfg_fec_enable;
  logic        cfg_us_1g;
  logic [47:0] cfg_mac_base;
  logic [15:0] cfg_drift_threshold;
  logic [15:0] cfg_time_offset;
  logic [15:0] cfg_sync_blocks;
  logic [15:0] cfg_reg_timeout;
  logic        cfg_discovery_enable;
  logic        cfg_deregister;
  logic [1:0]  cfg_report_sets;
  logic [QUEUES*3*REPORT_WIDTH-1:0] cfg_report_thresholds;
  logic        llid_wr_en;
  logic [2:0]  llid_wr_index;
  logic [LLID_ENTRY_WIDTH-1:0] llid_wr_data;
  logic [LLID_ENTRIES*LLID_ENTRY_WIDTH-1:0] llid_table;
  logic        registered;
  logic [15:0] assigned_llid;

  // Receive crossing
  logic [3:0]  rxf_wptr_gray;
  logic [3:0]  rxf_rptr_gray;
  logic [2:0]  rxf_raddr;
  logic [RXF_WIDTH-1:0] rxf_rdata;

  // Decoder
  logic        fec_clear;
  logic        fec_in_valid;
  logic [1:0]  fec_in_header;
  logic [63:0] fec_in_payload;
  logic        fec_out_valid;
  logic [1:0]  fec_out_header;
  logic [63:0] fec_out_payload;
  logic        fec_aligned;
  logic        fec_cw_done;
  logic        fec_cw_uncorrectable;
  logic [4:0]  fec_cw_corrected;

  // MPCP receive stream
  logic        mpcp_rx_valid;
  logic [15:0] mpcp_rx_data;
  logic        mpcp_rx_first;
  logic        mpcp_rx_last;
  logic        mpcp_rx_ok;
  logic        mpcp_rx_odd;
  logic [2:0]  mpcp_rx_link;

  // Local time and grants
  logic [31:0] local_time;
  logic        tq_tick;
  logic        grant_start;
  logic [15:0] grant_length;
  logic        grant_force_report;
  logic        grant_discovery;

  // MPCP transmit requests
  logic [1:0]  mpcp_tx_kind;
  logic [15:0] mpcp_tx_llid;
  logic [15:0] mpcp_tx_sync_time;
  logic [7:0]  mpcp_tx_flags;
  logic        mpcp_tx_sent;

  // Transmit crossing
  logic [4:0]  txf_wptr_gray;
  logic [4:0]  txf_rptr_gray;
  logic [3:0]  txf_raddr;
  logic [TXF_WIDTH-1:0] txf_rdata;

  // Queue manager to framer (owned by the upstream units)
  logic [QUEUES-1:0]     bqm_head_valid;
  logic [QUEUES-1:0]     bqm_head_pending;
  logic [QUEUES*11-1:0]  bqm_head_length;
  logic        bqm_burst;
  logic        bqm_freeze;
  logic        bqm_rd_start;
  logic [2:0]  bqm_rd_queue;
  logic        bqm_rd_next;
  logic        bqm_rd_abort;
  logic        bqm_rd_commit;
  logic        bqm_rd_valid;
  logic [63:0] bqm_rd_data;
  logic [QUEUES*QUEUE_SETS*REPORT_WIDTH-1:0] bqm_report_values;
  logic        bqm_report_settled;
  logic [31:0] bqm_drop_count;
  // End of queue manager to framer

  // Mailboxes
  logic [4:0]  oam_rx_rd_addr;
  logic [31:0] oam_rx_rd_data;
  logic        oam_rx_full;
  logic [7:0]  oam_rx_length;
  logic        oam_rx_release;
  logic        oam_tx_wr_en;
  logic [4:0]  oam_tx_wr_addr;
  logic [31:0] oam_tx_wr_data;
  logic        oam_tx_send;
  logic [7:0]  oam_tx_length;
  logic        oam_tx_busy;

  // Counters and events
  logic [8*32-1:0] ds_counters;
  logic [2*32-1:0] fec_counters;
  logic [6*32-1:0] mpcp_counters;
  logic [4*32-1:0] us_counters;
  logic        ev_lock_lost;
  logic        ev_fec_uncorrectable;
  logic        ev_oam_rx;
  logic        ev_drift;
  logic        ev_registered;
  logic        ev_deregistered;
  logic        ev_grant_dropped;
  logic        ev_grant_late;
  logic        ev_oam_tx_done;

  onu_clk_rst u_clk_rst (
    .clk_core             (clk_core),
    .clk_rx               (clk_rx),
    .clk_tx               (clk_tx),
    .clk_reg              (clk_reg),
    .rst_core_n           (rst_core_n),
    .rst_rx_n             (rst_rx_n),
    .rst_tx_n             (rst_tx_n),
    .rst_reg_n            (rst_reg_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .rx_lock              (rx_lock),
    .cfg_fec_enable       (cfg_fec_enable),
    .fec_busy             (fec_busy),
    .dsmac_busy           (dsmac_busy),
    .bqm_busy             (bqm_busy),
    .usfr_busy            (usfr_busy),
    .uni_us_valid         (uni_us_valid),
    .grant_soon           (grant_soon),
    .mpcp_tx_pending      (mpcp_tx_pending),
    .reg_wake             (reg_wake),
    .gclk_fec             (gclk_fec),
    .gclk_bqm             (gclk_bqm),
    .gclk_dsmac           (gclk_dsmac),
    .gclk_usfr            (gclk_usfr),
    .region_clock_on      (region_clock_on),
    .rx_lock_core         (rx_lock_core),
    .core_rst             (core_rst),
    .rx_rst               (rx_rst),
    .tx_rst               (tx_rst),
    .reg_rst              (reg_rst),
    .rxc_rst_rx           (rxc_rst_rx),
    .rxc_rst_core         (rxc_rst_core),
    .txc_rst_core         (txc_rst_core),
    .txc_rst_tx           (txc_rst_tx),
    .regc_rst_reg         (regc_rst_reg),
    .regc_rst_core        (regc_rst_core),
    .ev_lock_lost         (ev_lock_lost)
  );

  onu_rx_pcs u_rx_pcs (
    .clk                  (clk_rx),
    .rst                  (rx_rst),
    .flush                (rxc_rst_rx),
    .sd_rx_data           (sd_rx_data),
    .rx_lock              (rx_lock),
    .fifo_wptr_gray       (rxf_wptr_gray),
    .fifo_rptr_gray       (rxf_rptr_gray),
    .fifo_raddr           (rxf_raddr),
    .fifo_rdata           (rxf_rdata)
  );

  onu_fec_dec #(
    .FEC_SYMBOLS          (FEC_SYMBOLS)
  ) u_fec_dec (
    .clk                  (gclk_fec),
    .rst                  (core_rst),
    .clear                (fec_clear),
    .in_valid             (fec_in_valid),
    .in_header            (fec_in_header),
    .in_payload           (fec_in_payload),
    .out_valid            (fec_out_valid),
    .out_header           (fec_out_header),
    .out_payload          (fec_out_payload),
    .busy                 (fec_busy),
    .aligned              (fec_aligned),
    .cw_done              (fec_cw_done),
    .cw_uncorrectable     (fec_cw_uncorrectable),
    .cw_corrected         (fec_cw_corrected)
  );

  onu_ds_mac u_ds_mac (
    .clk                  (gclk_dsmac),
    .rst                  (core_rst),
    .flush                (rxc_rst_core),
    .rx_lock_core         (rx_lock_core),
    .fifo_wptr_gray       (rxf_wptr_gray),
    .fifo_rptr_gray       (rxf_rptr_gray),
    .fifo_raddr           (rxf_raddr),
    .fifo_rdata           (rxf_rdata),
    .cfg_fec_enable       (cfg_fec_enable),
    .cfg_mac_base         (cfg_mac_base),
    .llid_table           (llid_table),
    .fec_clear            (fec_clear),
    .fec_in_valid         (fec_in_valid),
    .fec_in_header        (fec_in_header),
    .fec_in_payload       (fec_in_payload),
    .fec_out_valid        (fec_out_valid),
    .fec_out_header       (fec_out_header),
    .fec_out_payload      (fec_out_payload),
    .fec_aligned          (fec_aligned),
    .fec_cw_done          (fec_cw_done),
    .fec_cw_uncorrectable (fec_cw_uncorrectable),
    .fec_cw_corrected     (fec_cw_corrected),
    .uni_ds_data          (uni_ds_data),
    .uni_ds_valid         (uni_ds_valid),
    .uni_ds_first         (uni_ds_first),
    .uni_ds_last          (uni_ds_last),
    .uni_ds_odd           (uni_ds_odd),
    .uni_ds_error         (uni_ds_error),
    .uni_ds_link          (uni_ds_link),
    .uni_ds_ready         (uni_ds_ready),
    .mpcp_rx_valid        (mpcp_rx_valid),
    .mpcp_rx_data         (mpcp_rx_data),
    .mpcp_rx_first        (mpcp_rx_first),
    .mpcp_rx_last         (mpcp_rx_last),
    .mpcp_rx_ok           (mpcp_rx_ok),
    .mpcp_rx_odd          (mpcp_rx_odd),
    .mpcp_rx_link         (mpcp_rx_link),
    .oam_rx_rd_addr       (oam_rx_rd_addr),
    .oam_rx_rd_data       (oam_rx_rd_data),
    .oam_rx_full          (oam_rx_full),
    .oam_rx_length        (oam_rx_length),
    .oam_rx_release       (oam_rx_release),
    .busy                 (dsmac_busy),
    .ds_counters          (ds_counters),
    .fec_counters         (fec_counters),
    .ev_oam_rx            (ev_oam_rx),
    .ev_fec_uncorrectable (ev_fec_uncorrectable)
  );

  onu_mpcp u_mpcp (
    .clk                  (clk_core),
    .clk_parse            (gclk_dsmac),
    .rst                  (core_rst),
    .rx_lock_core         (rx_lock_core),
    .mpcp_rx_valid        (mpcp_rx_valid),
    .mpcp_rx_data         (mpcp_rx_data),
    .mpcp_rx_first        (mpcp_rx_first),
    .mpcp_rx_last         (mpcp_rx_last),
    .mpcp_rx_ok           (mpcp_rx_ok),
    .mpcp_rx_odd          (mpcp_rx_odd),
    .mpcp_rx_link         (mpcp_rx_link),
    .cfg_mac_base         (cfg_mac_base),
    .cfg_drift_threshold  (cfg_drift_threshold),
    .cfg_time_offset      (cfg_time_offset),
    .cfg_reg_timeout      (cfg_reg_timeout),
    .cfg_discovery_enable (cfg_discovery_enable),
    .cfg_deregister       (cfg_deregister),
    .llid_wr_en           (llid_wr_en),
    .llid_wr_index        (llid_wr_index),
    .llid_wr_data         (llid_wr_data),
    .llid_table           (llid_table),
    .registered           (registered),
    .assigned_llid        (assigned_llid),
    .local_time           (local_time),
    .tq_tick              (tq_tick),
    .grant_start          (grant_start),
    .grant_length         (grant_length),
    .grant_force_report   (grant_force_report),
    .grant_discovery      (grant_discovery),
    .grant_soon           (grant_soon),
    .mpcp_tx_kind         (mpcp_tx_kind),
    .mpcp_tx_llid         (mpcp_tx_llid),
    .mpcp_tx_sync_time    (mpcp_tx_sync_time),
    .mpcp_tx_flags        (mpcp_tx_flags),
    .mpcp_tx_pending      (mpcp_tx_pending),
    .mpcp_tx_sent         (mpcp_tx_sent),
    .mpcp_counters        (mpcp_counters),
    .ev_drift             (ev_drift),
    .ev_registered        (ev_registered),
    .ev_deregistered      (ev_deregistered),
    .ev_grant_dropped     (ev_grant_dropped),
    .ev_grant_late        (ev_grant_late)
  );

  onu_us_bqm u_us_bqm (
    .clk                  (gclk_bqm),
    .clk_core             (clk_core),
    .rst                  (core_rst),
    .clock_on             (region_clock_on[1]),
    .uni_us_data          (uni_us_data),
    .uni_us_valid         (uni_us_valid),
    .uni_us_first         (uni_us_first),
    .uni_us_last          (uni_us_last),
    .uni_us_odd           (uni_us_odd),
    .uni_us_queue         (uni_us_queue),
    .uni_us_ready         (uni_us_ready),
    .cfg_report_sets      (cfg_report_sets),
    .cfg_report_thresholds (cfg_report_thresholds),
    .burst                (bqm_burst),
    .freeze               (bqm_freeze),
    .head_valid           (bqm_head_valid),
    .head_pending         (bqm_head_pending),
    .head_length          (bqm_head_length),
    .rd_start             (bqm_rd_start),
    .rd_queue             (bqm_rd_queue),
    .rd_next              (bqm_rd_next),
    .rd_abort             (bqm_rd_abort),
    .rd_commit            (bqm_rd_commit),
    .rd_valid             (bqm_rd_valid),
    .rd_data              (bqm_rd_data),
    .report_values        (bqm_report_values),
    .report_settled       (bqm_report_settled),
    .drop_count           (bqm_drop_count),
    .busy                 (bqm_busy)
  );

  onu_us_framer u_us_framer (
    .clk                  (gclk_usfr),
    .rst                  (core_rst),
    .flush                (txc_rst_core),
    .cfg_us_1g            (cfg_us_1g),
    .cfg_sync_blocks      (cfg_sync_blocks),
    .cfg_mac_base         (cfg_mac_base),
    .cfg_report_sets      (cfg_report_sets),
    .assigned_llid        (assigned_llid),
    .local_time           (local_time),
    .grant_start          (grant_start),
    .grant_length         (grant_length),
    .grant_force_report   (grant_force_report),
    .grant_discovery      (grant_discovery),
    .mpcp_tx_kind         (mpcp_tx_kind),
    .mpcp_tx_llid         (mpcp_tx_llid),
    .mpcp_tx_sync_time    (mpcp_tx_sync_time),
    .mpcp_tx_flags        (mpcp_tx_flags),
    .mpcp_tx_sent         (mpcp_tx_sent),
    .head_valid           (bqm_head_valid),
    .head_pending         (bqm_head_pending),
    .head_length          (bqm_head_length),
    .burst                (bqm_burst),
    .freeze               (bqm_freeze),
    .rd_start             (bqm_rd_start),
    .rd_queue             (bqm_rd_queue),
    .rd_next              (bqm_rd_next),
    .rd_abort             (bqm_rd_abort),
    .rd_commit            (bqm_rd_commit),
    .rd_valid             (bqm_rd_valid),
    .rd_data              (bqm_rd_data),
    .report_values        (bqm_report_values),
    .report_settled       (bqm_report_settled),
    .drop_count           (bqm_drop_count),
    .oam_tx_wr_en         (oam_tx_wr_en),
    .oam_tx_wr_addr       (oam_tx_wr_addr),
    .oam_tx_wr_data       (oam_tx_wr_data),
    .oam_tx_send          (oam_tx_send),
    .oam_tx_length        (oam_tx_length),
    .oam_tx_busy          (oam_tx_busy),
    .fifo_wptr_gray       (txf_wptr_gray),
    .fifo_rptr_gray       (txf_rptr_gray),
    .fifo_raddr           (txf_raddr),
    .fifo_rdata           (txf_rdata),
    .busy                 (usfr_busy),
    .us_counters          (us_counters),
    .ev_oam_tx_done       (ev_oam_tx_done)
  );

  onu_tx_pcs u_tx_pcs (
    .clk                  (clk_tx),
    .rst                  (tx_rst),
    .flush                (txc_rst_tx),
    .cfg_us_1g            (cfg_us_1g),
    .cfg_sync_blocks      (cfg_sync_blocks),
    .fifo_wptr_gray       (txf_wptr_gray),
    .fifo_rptr_gray       (txf_rptr_gray),
    .fifo_raddr           (txf_raddr),
    .fifo_rdata           (txf_rdata),
    .sd_tx_data           (sd_tx_data),
    .sd_tx_burst_en       (sd_tx_burst_en)
  );

  onu_reg_bridge u_reg_bridge (
    .clk_reg              (clk_reg),
    .clk_core             (clk_core),
    .reg_rst              (regc_rst_reg),
    .core_rst             (regc_rst_core),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_irq              (reg_irq),
    .region_clock_on      (region_clock_on),
    .reg_wake             (reg_wake),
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
    .cfg_report_thresholds (cfg_report_thresholds),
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
