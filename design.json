{
  "top": "eunice_arq",
  "files": [
    "rtl/arq_pkg.sv",
    "rtl/arq_sync.sv",
    "rtl/arq_reset_sync.sv",
    "rtl/arq_clock_gate.sv",
    "rtl/arq_sram_512x64.sv",
    "rtl/arq_sram_256x32.sv",
    "rtl/arq_crc32.sv",
    "rtl/arq_ingress.sv",
    "rtl/arq_bank.sv",
    "rtl/arq_xbar.sv",
    "rtl/arq_egress.sv",
    "rtl/arq_pick.sv",
    "rtl/arq_ackmerge.sv",
    "rtl/arq_desc.sv",
    "rtl/arq_carrier.sv",
    "rtl/arq_cfg_core.sv",
    "rtl/arq_ring.sv",
    "rtl/eunice_arq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.533, "target_ns": 8.533},
    {"port": "clk_ring", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "eunice_arq_tb",
    "files": ["tb/arq_ref_model.sv", "tb/arq_far_end.sv", "tb/eunice_arq_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency,new_before_resend",
      "+test=wrap,bank_round_robin",
      "+test=giveup,send_time,deep_retry",
      "+test=stall,queue_edge,rate_bits",
      "+test=loss",
      "+test=roundtrip,overwrite",
      "+test=collide,loss_reuse,abort_lanes,base_wrap_4,timeout_carriers",
      "+test=ring,report_meets_timeout,link_bits,base_wrap_1",
      "+test=core_reset,reset_order",
      "+test=ring_reset,timeout_bits,base_wrap_2",
      "+test=joint_reset,config_transfer,held_clock_lanes,base_wrap_3,base_wrap_5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/arq_ref_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
