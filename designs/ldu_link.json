{
  "top": "ldu_link",
  "files": [
    "rtl/ldu_sync2.sv",
    "rtl/ldu_clock_gate.sv",
    "rtl/ldu_ring_node.sv",
    "rtl/ldu_sram_64x64.sv",
    "rtl/ldu_sram_64x256.sv",
    "rtl/ldu_crc32.sv",
    "rtl/ldu_resync.sv",
    "rtl/ldu_crc8.sv",
    "rtl/ldu_lane_rx.sv",
    "rtl/ldu_deskew.sv",
    "rtl/ldu_slot_rx.sv",
    "rtl/ldu_tx_framer.sv",
    "rtl/ldu_credit.sv",
    "rtl/ldu_mbist_collar.sv",
    "rtl/ldu_link.sv"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldu_link_tb",
    "files": [
      "tb/ldu_far_chip.sv",
      "tb/ldu_link_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload +delay=12",
      "+test=errors",
      "+test=reset_traffic",
      "+test=stalls",
      "+test=mbist",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=skew +seed=1",
      "+test=skew +seed=2",
      "+test=skew +seed=3"
    ]
  },
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/ldu_link/config.mk",
    "sdc": [
      "constraints/ldu_link/func.sdc",
      "constraints/ldu_link/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_slots_per_66",
    "claimed": 64.0
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/ldu_ref.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
