{
  "top": "duddon_ldu",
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
    "rtl/ldu_link.sv",
    "rtl/ldu_reset_sync.sv",
    "rtl/ldu_fabric_slice.sv",
    "rtl/ldu_cycle_sync.sv",
    "rtl/ldu_tap.sv",
    "rtl/ldu_mbist_ctrl.sv",
    "rtl/duddon_ldu.sv"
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
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duddon_ldu_tb",
    "files": [
      "tb/ldu_far_chip.sv",
      "tb/duddon_ldu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=core_reset",
      "+test=stall",
      "+test=mbist",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_phases",
      "+test=ring",
      "+test=far_behind +seed=4",
      "+test=budget +seed=1",
      "+test=port_bursts +seed=1"
    ]
  },
  "macros": [
    "ldu_link",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/duddon_ldu/config.mk",
    "sdc": [
      "constraints/duddon_ldu/func.sdc",
      "constraints/duddon_ldu/flow.sdc"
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
