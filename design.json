{
  "top": "tmr",
  "files": [
    "rtl/ahb_regs.v",
    "rtl/cdc_handshake.v",
    "rtl/clock_gate.v",
    "rtl/compensation_unit.v",
    "rtl/cost_engine.v",
    "rtl/cu_sequencer.v",
    "rtl/reset_sync.v",
    "rtl/result_port.v",
    "rtl/row_aligner.v",
    "rtl/sram_64x256.v",
    "rtl/step_controller.v",
    "rtl/stream_ingest.v",
    "rtl/sync_2ff.v",
    "rtl/template_queue.v",
    "rtl/tmr.v",
    "rtl/window_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tmr_tb",
    "files": [
      "tb/tmr_tb.v",
      "tb/stream_source.v",
      "tb/result_sink.v",
      "tb/ahb_master.v",
      "tb/ahb_monitor.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes +seed=1",
      "+test=ic +seed=2",
      "+test=edges +seed=3",
      "+test=stalls +seed=4",
      "+test=regs +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_fabric +seed=7",
      "+test=reset_both +seed=8",
      "+test=commit +seed=9",
      "+test=et_off +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmr_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/tmr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
