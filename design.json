{
  "top": "fossano_onu",
  "files": [
    "rtl/onu_pkg.sv",
    "rtl/fossano_onu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "clk_rx", "period_ns": 3.1031, "target_ns": 3.1031},
    {"port": "clk_tx", "period_ns": 3.1031, "target_ns": 3.1031},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx_n", "active": "low", "sync": false},
    {"port": "rst_tx_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fossano_onu_func.sdc"]},
  "goal": {"figure": "bench_us_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
