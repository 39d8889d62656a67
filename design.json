{
  "top": "issue_unit",
  "files": [
    "rtl/issue_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x21.sv",
    "rtl/fetch.sv",
    "rtl/issue_register.sv",
    "rtl/byte_interlock.sv",
    "rtl/read_crossbar.sv",
    "rtl/write_crossbar.sv",
    "rtl/compare_slot.sv",
    "rtl/modify_slot.sv",
    "rtl/mask_table.sv",
    "rtl/output_path.sv",
    "rtl/header_buffer.sv",
    "rtl/metadata.sv",
    "rtl/config_port.sv",
    "rtl/issue_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "issue_unit_tb",
    "files": [
      "model/issue_model.sv",
      "tb/issue_tb_pkg.sv",
      "tb/issue_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=interlock +seed=1",
      "+test=redirect +seed=1",
      "+test=backpressure +seed=1",
      "+test=port +seed=1",
      "+test=reset +seed=1",
      "+test=run +seed=1",
      "+test=invalid +seed=1",
      "+test=metadata +seed=1",
      "+test=bytes +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/issue_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/issue_unit.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}