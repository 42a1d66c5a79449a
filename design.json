{
  "top": "bahia_roc",
  "files": [
    "rtl/roc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_out_mux.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/load_register.sv",
    "rtl/event_counter.sv",
    "rtl/reset_ctrl.sv",
    "rtl/hit_rx.sv",
    "rtl/col_fifo.sv",
    "rtl/trig_ctrl.sv",
    "rtl/event_entry.sv",
    "rtl/supervisor.sv",
    "rtl/arbiter.sv",
    "rtl/framer.sv",
    "rtl/gearbox.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/roc_core.sv",
    "rtl/bahia_roc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_bunch", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "clk_link", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "spi_cs_n", "active": "high", "sync": false}
  ],
  "bench": {
    "top": "bahia_roc_tb",
    "files": ["tb/bahia_roc_tb_pkg.sv", "tb/bahia_roc_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=bcid,poisson",
      "+test=rst +verilator+rand+reset+2 +verilator+seed+3",
      "+test=soft_reset",
      "+test=clocks",
      "+test=link_stall",
      "+test=records",
      "+test=receiver",
      "+test=lagging",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
