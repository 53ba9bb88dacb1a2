{
  "top": "fossano_onu",
  "files": [
    "rtl/onu_pkg.sv",
    "rtl/onu_ds_pkg.sv",
    "rtl/onu_fec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fossano_onu.sv",
    "rtl/onu_clk_rst.sv",
    "rtl/onu_ds_classify.sv",
    "rtl/onu_ds_crc32.sv",
    "rtl/onu_ds_descrambler.sv",
    "rtl/onu_ds_elastic.sv",
    "rtl/onu_ds_frame.sv",
    "rtl/onu_ds_mac.sv",
    "rtl/onu_ds_oam_mailbox.sv",
    "rtl/onu_ds_sink.sv",
    "rtl/onu_fec_chien.sv",
    "rtl/onu_fec_dec.sv",
    "rtl/onu_fec_gf_inv.sv",
    "rtl/onu_fec_ribm.sv",
    "rtl/onu_fec_syndrome.sv",
    "rtl/onu_mpcp.sv",
    "rtl/onu_mpcp_add.sv",
    "rtl/onu_mpcp_grants.sv",
    "rtl/onu_mpcp_increment.sv",
    "rtl/onu_mpcp_parser.sv",
    "rtl/onu_mpcp_registration.sv",
    "rtl/onu_mpcp_time.sv",
    "rtl/onu_reg_access.sv",
    "rtl/onu_reg_bridge.sv",
    "rtl/onu_reg_file.sv",
    "rtl/onu_reg_port.sv",
    "rtl/onu_rx_pcs.sv",
    "rtl/onu_tx_pcs.sv",
    "rtl/onu_tx_pcs_enc8b10b.sv",
    "rtl/onu_us_bqm.sv",
    "rtl/onu_us_crc32.sv",
    "rtl/onu_us_fit.sv",
    "rtl/onu_us_framer.sv",
    "rtl/onu_us_freelist.sv",
    "rtl/onu_us_ingress.sv",
    "rtl/onu_us_mpcp_gen.sv",
    "rtl/onu_us_report.sv",
    "rtl/onu_us_rs_enc.sv",
    "rtl/onu_us_txfifo.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_cw.sv",
    "rtl/sram_desc.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "clk_rx",
      "period_ns": 3.1031,
      "target_ns": 3.1031
    },
    {
      "port": "clk_tx",
      "period_ns": 3.1031,
      "target_ns": 3.1031
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fossano_onu_tb",
    "files": [
      "tb/onu_tb_pkg.sv",
      "tb/olt_burst_receiver.sv",
      "tb/fossano_onu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=fec",
      "+test=bypass",
      "+test=fec_switch",
      "+test=registration",
      "+test=grants",
      "+test=us1g",
      "+test=resets",
      "+test=lock",
      "+test=regs",
      "+test=oam_tx",
      "+test=bursts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fossano_onu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_us_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}