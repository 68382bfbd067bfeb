{
  "top": "ulc_part",
  "files": [
    "rtl/common/ulc_clamp.v",
    "rtl/common/ulc_clock_gate.v",
    "rtl/common/ulc_mbist.v",
    "rtl/common/ulc_sram_128x64.v",
    "rtl/common/ulc_sram_256x128.v",
    "rtl/common/ulc_sram_256x32.v",
    "rtl/common/ulc_sync.v",
    "rtl/part/ulc_extrap.v",
    "rtl/part/ulc_mac_lane.v",
    "rtl/part/ulc_mult17.v",
    "rtl/part/ulc_part.v",
    "rtl/part/ulc_part_bist.v",
    "rtl/part/ulc_recip_rom.v",
    "rtl/part/ulc_tracker.v",
    "rtl/part/ulc_weight_writer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulc_tb",
    "files": [
      "rtl/top/ulc_axi_regs.v",
      "rtl/top/ulc_clocking.v",
      "rtl/top/ulc_collect.v",
      "rtl/top/ulc_crossbar.v",
      "rtl/top/ulc_power_ctrl.v",
      "rtl/top/ulc_sample_in.v",
      "rtl/top/ulc_sequencer.v",
      "rtl/top/ulc_snapshot_path.v",
      "rtl/top/ulc_top.v",
      "rtl/top/ulc_top_bist.v",
      "tb/ulc_axi_master.sv",
      "tb/ulc_board.sv",
      "tb/ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=straddle",
      "+test=beam",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_min +seed=1",
      "+test=power",
      "+test=bist",
      "+test=axi",
      "+test=gaps",
      "+test=tracker"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ulc_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/models/fakeram7_128x64.v"
    },
    {
      "name": "fakeram7_256x32",
      "model": "rtl/models/fakeram7_256x32.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulc_part/config.mk",
    "sdc": [
      "flow/ulc_part.func.sdc"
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
