{
  "top": "narwhal_hst",
  "files": [
    "rtl/nw_sync.sv",
    "rtl/nw_reset_sync.sv",
    "rtl/nw_clock_gate.sv",
    "rtl/nw_sram_512x32.sv",
    "rtl/nw_sram_256x32.sv",
    "rtl/nw_async_fifo.sv",
    "rtl/nw_ingress_lane.sv",
    "rtl/nw_bank_queue.sv",
    "rtl/nw_crossbar.sv",
    "rtl/nw_cand_insert.sv",
    "rtl/nw_cand_zone.sv",
    "rtl/nw_coarse_update.sv",
    "rtl/nw_fine_update.sv",
    "rtl/nw_bank.sv",
    "rtl/nw_frame_ctrl.sv",
    "rtl/nw_beat_slice.sv", "rtl/nw_readout.sv",
    "rtl/nw_cfg_regs.sv",
    "rtl/narwhal_hst.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_cfg", "period_ns": 16.666, "target_ns": 16.666},
    {"port": "clk_tdc", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_tdc_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "narwhal_hst_tb",
    "files": ["tb/narwhal_hst_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=forwarding",
      "+test=windows",
      "+test=shots",
      "+test=masks",
      "+test=reset_tdc",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=random_a",
      "+test=random_b",
      "+test=ties"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nw_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_landed_msps", "claimed": 400},
  "lineage": {"kind": "own", "documents": []}
}
