{
  "top": "vperm",
  "files": [
    "build/metal/src/rtl/vperm_pkg.sv",
    "build/metal/src/rtl/vperm.sv",
    "build/metal/src/rtl/vperm_bank.sv",
    "build/metal/src/rtl/vperm_cfg_front.sv",
    "build/metal/src/rtl/vperm_clock_gate.sv",
    "build/metal/src/rtl/vperm_crossbar_merge.sv",
    "build/metal/src/rtl/vperm_crossbar_pair.sv",
    "build/metal/src/rtl/vperm_group_control.sv",
    "build/metal/src/rtl/vperm_index_input.sv",
    "build/metal/src/rtl/vperm_index_queue.sv",
    "build/metal/src/rtl/vperm_pick.sv",
    "build/metal/src/rtl/vperm_registers.sv",
    "build/metal/src/rtl/vperm_request_decode.sv",
    "build/metal/src/rtl/vperm_reset_sync.sv",
    "build/metal/src/rtl/vperm_revision.sv",
    "build/metal/src/rtl/vperm_result_buffer.sv",
    "build/metal/src/rtl/vperm_result_merge.sv",
    "build/metal/src/rtl/vperm_skid_buffer.sv",
    "build/metal/src/rtl/vperm_slice.sv",
    "build/metal/src/rtl/vperm_source_input.sv",
    "build/metal/src/rtl/vperm_sync.sv",
    "build/metal/src/rtl/vperm_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vperm_tb",
    "files": [
      "build/metal/src/tb/vperm_ref.sv",
      "build/metal/src/tb/vperm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sew +seed=2",
      "+test=conflict +seed=3",
      "+test=tables +seed=4",
      "+test=no_last +seed=5",
      "+test=refused +seed=6",
      "+test=registers +seed=7",
      "+test=reset_clk +seed=8",
      "+test=reset_cfg +seed=9",
      "+test=reset_odd +seed=13",
      "+test=release_replay +seed=14",
      "+test=models +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/tb/vperm_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "vperm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vperm.sdc"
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
