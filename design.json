{
  "top": "l1d_store",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/link_reset.sv",
    "rtl/cdc_handshake.sv",
    "rtl/entry_lane_ram.sv",
    "rtl/data_bank.sv",
    "rtl/sb_event_counters.sv",
    "rtl/ctrl_ahb.sv",
    "rtl/sb_entry_ram.sv",
    "rtl/sb_entry_table.sv",
    "rtl/sb_ingest.sv",
    "rtl/sb_ownership.sv",
    "rtl/sb_drain.sv",
    "rtl/sb_load_pipe.sv",
    "rtl/l1d_bank_arbiter.sv",
    "rtl/l1d_data_array.sv",
    "rtl/l1d_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.071,
      "target_ns": 1.071
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1d_store_tb",
    "files": [
      "tb/l1d_store_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=forward",
      "+test=ownership",
      "+test=drain",
      "+test=array",
      "+test=empty",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=9",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l1d_store_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_store_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
