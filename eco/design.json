{
  "top": "eunice_arq",
  "files": [
    "build/eco/rtl/arq_pkg.sv",
    "build/eco/rtl/arq_sync.sv",
    "build/eco/rtl/arq_reset_sync.sv",
    "build/eco/rtl/arq_clock_gate.sv",
    "build/eco/rtl/arq_sram_512x64.sv",
    "build/eco/rtl/arq_sram_256x32.sv",
    "build/eco/rtl/arq_crc32.sv",
    "build/eco/rtl/arq_ingress.sv",
    "build/eco/rtl/arq_bank.sv",
    "build/eco/rtl/arq_xbar.sv",
    "build/eco/rtl/arq_egress.sv",
    "build/eco/rtl/arq_pick.sv",
    "build/eco/rtl/arq_ackmerge.sv",
    "build/eco/rtl/arq_desc.sv",
    "build/eco/rtl/arq_carrier.sv",
    "build/eco/rtl/arq_cfg_core.sv",
    "build/eco/rtl/arq_ring.sv",
    "build/eco/rtl/eunice_arq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.533,
      "target_ns": 8.533
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eunice_arq_tb",
    "files": [
      "build/eco/tb/arq_ref_model.sv",
      "build/eco/tb/arq_far_end.sv",
      "build/eco/tb/eunice_arq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=wrap",
      "+test=giveup,send_time",
      "+test=stall,queue_edge",
      "+test=loss",
      "+test=roundtrip,overwrite",
      "+test=collide,loss_reuse",
      "+test=ring",
      "+test=core_reset,reset_order",
      "+test=ring_reset",
      "+test=joint_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/tb/arq_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
