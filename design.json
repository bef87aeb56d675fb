{
  "top": "rfdac",
  "files": [
    "rtl/bit_synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/clock_forward.v",
    "rtl/rx_passthrough.v",
    "rtl/lane_output.v",
    "rtl/input_align.v",
    "rtl/cfg_port.v",
    "rtl/table_access.v",
    "rtl/sram_droop.v",
    "rtl/sram_cell_error.v",
    "rtl/predistorter.v",
    "rtl/encoder_node.v",
    "rtl/encoder.v",
    "rtl/error_adder.v",
    "rtl/rfdac.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dac",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_rx",
      "period_ns": 1.017,
      "target_ns": 1.017
    },
    {
      "port": "clk_cfg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_dac_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfdac_tb",
    "files": [
      "rtl/models/ICGx1_ASAP7_75t_R.v",
      "rtl/models/fakeram_256x64.v",
      "rtl/models/fakeram7_64x256.v",
      "tb/rfdac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullscale",
      "+test=binary_edges",
      "+test=high_counts",
      "+test=shaping",
      "+test=mute",
      "+test=counters",
      "+test=reset_dac",
      "+test=reset_cfg",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfdac_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rfdac_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
