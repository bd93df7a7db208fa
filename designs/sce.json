{
  "top": "sce",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_regport.sv",
    "rtl/sce_regfile.sv",
    "rtl/sce_reciprocal.sv",
    "rtl/sce_live.sv",
    "rtl/sce_ebuf.sv",
    "rtl/sce_ebuf_ram.sv",
    "rtl/sce_coord.sv",
    "rtl/sce_weights.sv",
    "rtl/sce_replay.sv",
    "rtl/sce_spine.sv",
    "rtl/sce_correct.sv",
    "rtl/sce_outq.sv",
    "rtl/sce_sequencer.sv",
    "rtl/sce_part.sv",
    "rtl/sce_splat.sv",
    "rtl/sce_slice.sv",
    "rtl/sce_blur.sv",
    "rtl/sce_line_buffer.sv",
    "rtl/sce_mac_lane.sv",
    "rtl/sce_lane_sum.sv",
    "rtl/sce_csa_tree.sv",
    "rtl/sce_corner_address.sv",
    "rtl/sce_bank_port.sv",
    "rtl/sce_bank_clear.sv",
    "rtl/sce_part_regs.sv",
    "rtl/sce_passthrough.sv",
    "rtl/sce_bank_ram.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/models/fakeram7_128x64.sv",
    "rtl/models/fakeram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sce_tb",
    "files": [
      "model/sce_model_pkg.sv",
      "tb/sce_fsbus_check.sv",
      "tb/sce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=resets +seed=3",
      "+test=reset_all +seed=4",
      "+test=registers +seed=5",
      "+test=grid +seed=6",
      "+test=stall +seed=7",
      "+test=elastic +seed=8",
      "+test=first_swap +seed=9",
      "+test=random +seed=10",
      "+test=register_port +seed=11",
      "+test=cells +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sce_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "sce_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce/config.mk",
    "sdc": [
      "constraints/sce_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
