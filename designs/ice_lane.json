{
  "top": "ice_lane",
  "files": [
    "rtl/ice_pkg.sv",
    "rtl/ice_lane_pkg.sv",
    "rtl/ice_clock_gate.sv",
    "rtl/ice_scan_guard.sv",
    "rtl/ice_sram_64x256.sv",
    "rtl/ice_round.sv",
    "rtl/ice_key_store.sv",
    "rtl/ice_context_bank.sv",
    "rtl/ice_context.sv",
    "rtl/ice_lane_queue.sv",
    "rtl/ice_lane_entry.sv",
    "rtl/ice_lane_loop.sv",
    "rtl/ice_lane_out.sv",
    "rtl/ice_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ice_lane_tb",
    "files": [
      "tb/ice_ref_pkg.sv",
      "tests/lane/ice_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fips",
      "+test=keys",
      "+test=rates",
      "+test=ccm",
      "+test=stall",
      "+test=mixed",
      "+test=buffer",
      "+test=collide",
      "+test=busy",
      "+test=resets",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ice_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ice_lane/setup.tcl",
    "sdc": [
      "constraints/ice_lane.func.sdc",
      "constraints/ice_lane.entry.sdc"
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
