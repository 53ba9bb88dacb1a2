// Clock root of the core: the four regional gates, the reset synchronizers and the lock
// synchronizer. Every reset or crossing flush forces the gates open for its length and 8
// cycles more, and we hold the crossing resets over that window, so a sleeping region is
// cleared before either side of its crossing is released.
module onu_clk_rst (
  input  logic       clk_core,
  input  logic       clk_rx,
  input  logic       clk_tx,
  input  logic       clk_reg,
  input  logic       rst_core_n,
  input  logic       rst_rx_n,
  input  logic       rst_tx_n,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rx_lock,
  input  logic       cfg_fec_enable,
  input  logic       fec_busy,
  input  logic       dsmac_busy,
  input  logic       bqm_busy,
  input  logic       usfr_busy,
  input  logic       uni_us_valid,
  input  logic       grant_soon,
  input  logic       mpcp_tx_pending,
  input  logic [3:0] reg_wake,
  output logic       gclk_fec,
  output logic       gclk_bqm,
  output logic       gclk_dsmac,
  output logic       gclk_usfr,
  output logic [3:0] region_clock_on,
  output logic       rx_lock_core,
  output logic       core_rst,
  output logic       rx_rst,
  output logic       tx_rst,
  output logic       reg_rst,
  output logic       rxc_rst_rx,
  output logic       rxc_rst_core,
  output logic       txc_rst_core,
  output logic       txc_rst_tx,
  output logic       regc_rst_reg,
  output logic       regc_rst_core,
  output logic       ev_lock_lost
);

  localparam int FORCE_CYCLES = 8;

  // Domain resets
  reset_sync u_core_rst_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  reset_sync u_rx_rst_sync (
    .clk      (clk_rx),
    .rst_n    (rst_rx_n),
    .test_mode(test_mode),
    .rst      (rx_rst)
  );

  reset_sync u_tx_rst_sync (
    .clk      (clk_tx),
    .rst_n    (rst_tx_n),
    .test_mode(test_mode),
    .rst      (tx_rst)
  );

  reset_sync u_reg_rst_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .test_mode(test_mode),
    .rst      (reg_rst)
  );

  // Crossing resets, core side
  logic rxc_port_rst_n;
  logic txc_port_rst_n;
  logic rxc_sync_core;
  logic txc_sync_core;

  assign rxc_port_rst_n = rst_rx_n & rst_core_n;
  assign txc_port_rst_n = rst_tx_n & rst_core_n;

  reset_sync u_rxc_core_sync (
    .clk      (clk_core),
    .rst_n    (rxc_port_rst_n),
    .test_mode(test_mode),
    .rst      (rxc_sync_core)
  );

  reset_sync u_txc_core_sync (
    .clk      (clk_core),
    .rst_n    (txc_port_rst_n),
    .test_mode(test_mode),
    .rst      (txc_sync_core)
  );

  // Forced-open windows
  // The receive window covers fec and dsmac, the transmit window bqm and usfr.
  logic       rx_source;
  logic       tx_source;
  logic [3:0] rx_window;
  logic [3:0] tx_window;
  logic       rx_force;
  logic       tx_force;

  assign rx_source = core_rst | rxc_sync_core;
  assign tx_source = core_rst | txc_sync_core;

  always_ff @(posedge clk_core) begin
    if (rx_source) begin
      rx_window <= 4'(FORCE_CYCLES);
    end else if (rx_window != 4'd0) begin
      rx_window <= rx_window - 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (tx_source) begin
      tx_window <= 4'(FORCE_CYCLES);
    end else if (tx_window != 4'd0) begin
      tx_window <= tx_window - 4'd1;
    end
  end

  assign rx_force = rx_source | (rx_window != 4'd0);
  assign tx_force = tx_source | (tx_window != 4'd0);

  assign rxc_rst_core = rx_force;
  assign txc_rst_core = tx_force;

  // Crossing resets, far side
  // The far side stays in reset until the core side window has ended. A flop drives the
  // asynchronous input, so no combinational glitch can reach the synchronizer.
  logic rx_hold;
  logic tx_hold;
  logic rxc_far_rst_n;
  logic txc_far_rst_n;

  always_ff @(posedge clk_core) begin
    rx_hold <= rx_force;
    tx_hold <= tx_force;
  end

  assign rxc_far_rst_n = rxc_port_rst_n & !rx_hold;
  assign txc_far_rst_n = txc_port_rst_n & !tx_hold;

  reset_sync u_rxc_rx_sync (
    .clk      (clk_rx),
    .rst_n    (rxc_far_rst_n),
    .test_mode(test_mode),
    .rst      (rxc_rst_rx)
  );

  reset_sync u_txc_tx_sync (
    .clk      (clk_tx),
    .rst_n    (txc_far_rst_n),
    .test_mode(test_mode),
    .rst      (txc_rst_tx)
  );

  // Register crossing
  // The core side of the register handshake and the configuration it writes follow the
  // core reset alone, so a register-domain reset keeps the configuration.
  logic regc_port_rst_n;

  assign regc_port_rst_n = rst_reg_n & rst_core_n;

  reset_sync u_regc_reg_sync (
    .clk      (clk_reg),
    .rst_n    (regc_port_rst_n),
    .test_mode(test_mode),
    .rst      (regc_rst_reg)
  );

  assign regc_rst_core = core_rst;

  // Block lock
  logic rx_lock_last;

  sync_cell #(
    .WIDTH(1)
  ) u_lock_sync (
    .clk(clk_core),
    .d  (rx_lock),
    .q  (rx_lock_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      rx_lock_last <= 1'b0;
      ev_lock_lost <= 1'b0;
    end else begin
      rx_lock_last <= rx_lock_core;
      ev_lock_lost <= rx_lock_last & !rx_lock_core;
    end
  end

  // Gate enables
  // Each enable flop drives its gate directly, with nothing between them.
  logic enable_fec;
  logic enable_bqm;
  logic enable_dsmac;
  logic enable_usfr;
  logic enable_fec_next;
  logic enable_bqm_next;
  logic enable_dsmac_next;
  logic enable_usfr_next;

  assign enable_fec_next = (rx_lock_core & cfg_fec_enable) | fec_busy | reg_wake[0] | rx_force;
  assign enable_bqm_next = uni_us_valid | bqm_busy | grant_soon | reg_wake[1] | tx_force;
  assign enable_dsmac_next = rx_lock_core | dsmac_busy | reg_wake[2] | rx_force;
  assign enable_usfr_next = grant_soon | usfr_busy | mpcp_tx_pending | reg_wake[3] | tx_force;

  always_ff @(posedge clk_core) begin
    enable_fec <= enable_fec_next;
    enable_bqm <= enable_bqm_next;
    enable_dsmac <= enable_dsmac_next;
    enable_usfr <= enable_usfr_next;
  end

  // Region clock status
  // A bit is set when the gate passed the last edge and passes the next one too.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      region_clock_on <= 4'b0000;
    end else begin
      region_clock_on[0] <= enable_fec_next & enable_fec;
      region_clock_on[1] <= enable_bqm_next & enable_bqm;
      region_clock_on[2] <= enable_dsmac_next & enable_dsmac;
      region_clock_on[3] <= enable_usfr_next & enable_usfr;
    end
  end

  // Regional gates
  clock_gate u_gate_fec (
    .clk        (clk_core),
    .enable     (enable_fec),
    .test_enable(scan_en),
    .gclk       (gclk_fec)
  );

  clock_gate u_gate_bqm (
    .clk        (clk_core),
    .enable     (enable_bqm),
    .test_enable(scan_en),
    .gclk       (gclk_bqm)
  );

  clock_gate u_gate_dsmac (
    .clk        (clk_core),
    .enable     (enable_dsmac),
    .test_enable(scan_en),
    .gclk       (gclk_dsmac)
  );

  clock_gate u_gate_usfr (
    .clk        (clk_core),
    .enable     (enable_usfr),
    .test_enable(scan_en),
    .gclk       (gclk_usfr)
  );

endmodule
