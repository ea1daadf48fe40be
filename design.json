{
  "top": "honiton_noc",
  "files": [
    "rtl/noc_pkg.sv",
    "rtl/noc_sync.sv",
    "rtl/noc_reset_sync.sv",
    "rtl/noc_clock_gate.sv",
    "rtl/noc_sram_64x64.sv",
    "rtl/noc_req_port.sv",
    "rtl/noc_link_queue.sv",
    "rtl/noc_backbone.sv",
    "rtl/noc_satellite.sv",
    "rtl/noc_root.sv",
    "rtl/noc_rsp_dist.sv",
    "rtl/noc_cfg_cdc.sv",
    "rtl/noc_regs.sv",
    "rtl/honiton_noc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "honiton_noc_tb",
    "files": ["tb/noc_tb_pkg.sv", "model/noc_reference.sv", "tb/honiton_noc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stream9",
      "+test=fabric_reset",
      "+test=config_reset",
      "+test=tokens",
      "+test=evict_release",
      "+test=reclaim",
      "+test=order",
      "+test=drain",
      "+test=config",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/noc_reference.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Quality-of-Service for Network-on-Chip-based Smartphone/Tablet Systems-on-Chip"]}
}
