{
  "top": "ska",
  "files": [
    "rtl/ska_pkg.sv",
    "rtl/ska_sync.sv",
    "rtl/ska_clock_gate.sv",
    "rtl/ska_sram_128x64.sv",
    "rtl/ska_sram_256x64.sv",
    "rtl/ska_sram_64x256.sv",
    "rtl/ska_input.sv",
    "rtl/ska_directory_lowest.sv",
    "rtl/ska_directory_free_list.sv",
    "rtl/ska_directory_victim.sv",
    "rtl/ska_directory.sv",
    "rtl/ska_store_queue.sv",
    "rtl/ska_store.sv",
    "rtl/ska_output_fifo.sv",
    "rtl/ska_output.sv",
    "rtl/ska_spill.sv",
    "rtl/ska_refill.sv",
    "rtl/ska_apb.sv",
    "rtl/ska.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ska_tb",
    "files": [
      "tb/ska_l2_model.sv",
      "tb/ska_apb_master.sv",
      "tb/ska_model.sv",
      "tb/ska_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=interleave +seed=1",
      "+test=keysets +seed=1",
      "+test=spill +seed=1",
      "+test=descfull +seed=1",
      "+test=l2w_stall +seed=1",
      "+test=random +seed=1",
      "+test=timeout +seed=1",
      "+test=hazards +seed=1",
      "+test=reset +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=refill_loop +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ska_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ska.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
