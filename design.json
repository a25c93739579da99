{
  "top": "redm",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/grid_bank.v",
    "rtl/rob_ram.v",
    "rtl/fft_fifo.v",
    "rtl/cfg_decoder.v",
    "rtl/re_classifier.v",
    "rtl/pdsch_compactor.v",
    "rtl/cand_gen.v",
    "rtl/grid_writer.v",
    "rtl/gather_engine.v",
    "rtl/bank_arbiter.v",
    "rtl/bank_port.v",
    "rtl/read_xbar.v",
    "rtl/reorder_buffer.v",
    "rtl/redm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "fft_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fft_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "redm_tb",
    "files": [
      "tb/redm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes +seed=1",
      "+test=overlap",
      "+test=credit",
      "+test=big_coreset",
      "+test=pdsch_stall",
      "+test=reset_fft",
      "+test=reset_core",
      "+test=reset_both",
      "+test=slots",
      "+test=config"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/redm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/redm_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
