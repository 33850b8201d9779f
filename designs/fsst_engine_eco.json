{
  "top": "fsst_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x28.sv",
    "rtl/ingest_unit.sv",
    "rtl/page_buffer.sv",
    "rtl/offset_buffer.sv",
    "rtl/code_fetch.sv",
    "rtl/symbol_lane.sv",
    "rtl/expansion.sv",
    "rtl/byte_window.sv",
    "rtl/compare_array.sv",
    "rtl/flag_packer.sv",
    "rtl/register_block.sv",
    "rtl/config_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/fsst_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsst_engine_tb",
    "files": [
      "tb/fsst_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=escapes",
      "+test=empties",
      "+test=modes",
      "+test=stalls",
      "+test=reload",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=bad_input"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsst_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fsst_engine.sdc"
    ]
  },
  "goal": {
    "figure": "codes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}