{
  "top": "caraway_ice",
  "files": [
    "rtl/ice_pkg.sv",
    "rtl/ice_lane_pkg.sv",
    "rtl/ice_sync.sv",
    "rtl/ice_clock_gate.sv",
    "rtl/ice_scan_guard.sv",
    "rtl/ice_sram_64x256.sv",
    "rtl/ice_sram_256x128.sv",
    "rtl/ice_sram_256x32.sv",
    "rtl/ice_round.sv",
    "rtl/ice_key_store.sv",
    "rtl/ice_context_bank.sv",
    "rtl/ice_context.sv",
    "rtl/ice_lane_queue.sv",
    "rtl/ice_lane_entry.sv",
    "rtl/ice_lane_loop.sv",
    "rtl/ice_lane_out.sv",
    "rtl/ice_lane.sv",
    "rtl/ice_ingress.sv",
    "rtl/ice_flow_table.sv",
    "rtl/ice_ccm_format.sv",
    "rtl/ice_dispatch.sv",
    "rtl/ice_rob_arbiter.sv",
    "rtl/ice_rob.sv",
    "rtl/ice_egress.sv",
    "rtl/ice_ring_node.sv",
    "rtl/ice_cfg_cdc.sv",
    "rtl/ice_cfg.sv",
    "rtl/caraway_ice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caraway_ice_tb",
    "files": [
      "tb/ice_ref_pkg.sv",
      "tb/ice_vector_pkg.sv",
      "tb/ice_axis_checker.sv",
      "tb/caraway_ice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=vectors",
      "+test=ccm",
      "+test=mixed",
      "+test=keys",
      "+test=ring",
      "+test=resets",
      "+test=rates",
      "+test=keysize",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ice_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "ice_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/caraway_ice/setup.tcl",
    "sdc": [
      "constraints/caraway_ice.func.sdc",
      "constraints/caraway_ice.entry.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIPS 197",
      "IEEE Std 1619",
      "NIST SP 800-38C"
    ]
  }
}
