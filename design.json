{
  "top": "oamaru_tdi",
  "files": [
    "rtl/tdi_sync.v",
    "rtl/tdi_reset_sync.v",
    "rtl/tdi_clock_gate.v",
    "rtl/tdi_sram.v",
    "rtl/tdi_ingest.v",
    "rtl/tdi_reader.v",
    "rtl/tdi_corner_turn.v",
    "rtl/tdi_carry_save.v",
    "rtl/tdi_round.v",
    "rtl/tdi_multiply.v",
    "rtl/tdi_square.v",
    "rtl/tdi_lane.v",
    "rtl/tdi_average.v",
    "rtl/tdi_cordic_stage.v",
    "rtl/tdi_estimate_line.v",
    "rtl/tdi_estimator.v",
    "rtl/tdi_egress.v",
    "rtl/tdi_regs.v",
    "rtl/oamaru_tdi.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_oamaru_tdi",
    "files": [
      "tb/tb_oamaru_tdi.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=tag_errors",
      "+test=config",
      "+test=registers",
      "+test=protocol",
      "+test=paced_source",
      "+test=unread_tag_error",
      "+test=lost_transmit_0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tdi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles_per_gate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}