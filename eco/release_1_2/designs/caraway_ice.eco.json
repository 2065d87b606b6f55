{
  "top": "caraway_ice",
  "files": [
    "build/eco/src/rtl/ice_pkg.sv",
    "build/eco/src/rtl/ice_lane_pkg.sv",
    "build/eco/src/rtl/ice_sync.sv",
    "build/eco/src/rtl/ice_clock_gate.sv",
    "build/eco/src/rtl/ice_scan_guard.sv",
    "build/eco/src/rtl/ice_sram_64x256.sv",
    "build/eco/src/rtl/ice_sram_256x128.sv",
    "build/eco/src/rtl/ice_sram_256x32.sv",
    "build/eco/src/rtl/ice_round.sv",
    "build/eco/src/rtl/ice_key_store.sv",
    "build/eco/src/rtl/ice_context_bank.sv",
    "build/eco/src/rtl/ice_context.sv",
    "build/eco/src/rtl/ice_lane_queue.sv",
    "build/eco/src/rtl/ice_lane_entry.sv",
    "build/eco/src/rtl/ice_lane_loop.sv",
    "build/eco/src/rtl/ice_lane_out.sv",
    "build/eco/src/rtl/ice_lane.sv",
    "build/eco/src/rtl/ice_ingress.sv",
    "build/eco/src/rtl/ice_flow_table.sv",
    "build/eco/src/rtl/ice_ccm_format.sv",
    "build/eco/src/rtl/ice_dispatch.sv",
    "build/eco/src/rtl/ice_rob_arbiter.sv",
    "build/eco/src/rtl/ice_rob.sv",
    "build/eco/src/rtl/ice_egress.sv",
    "build/eco/src/rtl/ice_ring_node.sv",
    "build/eco/src/rtl/ice_cfg_cdc.sv",
    "build/eco/src/rtl/ice_cfg.sv",
    "build/eco/src/rtl/caraway_ice.sv"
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
      "build/eco/src/tb/ice_ref_pkg.sv",
      "build/eco/src/tb/ice_vector_pkg.sv",
      "build/eco/src/tb/ice_axis_checker.sv",
      "build/eco/src/tb/caraway_ice_tb.sv"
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
    "config": "flow/caraway_ice/eco_1_2.tcl",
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
